// ============================================================================
// reset_check_pkg.sv
// Shared state of the reset testbench and its monitors
// ============================================================================

`timescale 1ns/1ps

package reset_check_pkg;

  event sample;
  bit   checking;
  int   sram_ports;
  int   sram_unknown;

endpackage
