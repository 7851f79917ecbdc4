// ============================================================================
// sram_control_check.sv
// Unknown values on the control pins of one SRAM port
// ============================================================================

`timescale 1ns/1ps

module sram_control_check (
  input logic mem_enable,
  input logic write_enable,
  input logic read_enable,
  input logic bist_enable,
  input logic bist_mem_enable,
  input logic bist_write_enable,
  input logic bist_read_enable
);

  import reset_check_pkg::*;

  logic [6:0] controls;
  int         unknown;

  assign controls = {mem_enable, write_enable, read_enable, bist_enable,
                     bist_mem_enable, bist_write_enable, bist_read_enable};

  initial sram_ports++;

  always @(sample) begin
    if (checking && $isunknown(controls)) begin
      if (unknown == 0) begin
        $display("%m: control pins %b (MEN WEN REN BIST_EN BIST_MEN BIST_WEN BIST_REN) at %0.3f ns",
                 controls, $realtime);
      end
      unknown++;
      sram_unknown++;
    end
  end

endmodule
