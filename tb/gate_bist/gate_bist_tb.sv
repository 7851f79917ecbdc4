// ============================================================================
// gate_bist_tb.sv
// Chip self-test at the pins with faulty SRAM models
// ============================================================================

`timescale 1ns / 1ps

module gate_bist_tb;

  import kilsyth_pkg::*;
  import faulty_sram_pkg::*;
  import fault_plan_pkg::*;
  import gate_bist_pkg::*;

  localparam realtime CORE_PERIOD = 7.5;
  localparam realtime SPI_HALF    = 25.0;

  // Test length limit, and the edges from the rst_n release to the first
  // counted cycle (two in the reset synchronizer, two in the controller)
  localparam int BUDGET      = 18500;
  localparam int START_EDGES = 4;

  localparam bit [6:0]  REG_ID          = 7'h00;
  localparam bit [6:0]  REG_STATUS      = 7'h01;
  localparam bit [6:0]  REG_BIST_CYCLES = 7'h0F;
  localparam bit [6:0]  REG_BIST_RESULT = 7'h10;
  localparam bit [15:0] CHIP_ID         = 16'h4B42;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic       core_clk     = 1'b0;
  logic       bus_clk      = 1'b0;
  logic       spi_sck      = 1'b0;
  logic       rst_n        = 1'b1;
  logic       bist_mode    = 1'b1;
  logic       scan_mode    = 1'b0;
  logic       scan_en      = 1'b0;
  logic [7:0] cmd_data     = 8'h00;
  logic       cmd_valid    = 1'b0;
  wire        cmd_ready;
  wire  [7:0] res_data;
  wire        res_valid;
  logic       res_ready    = 1'b0;
  logic       spi_cs_n     = 1'b1;
  logic       spi_mosi     = 1'b0;
  wire        spi_miso;
  logic [6:0] servo_pos    = 7'd0;
  logic       servo_strobe = 1'b0;
  wire        bist_done;
  wire        bist_fail;

  kilsyth_top u_chip (
    .core_clk     (core_clk),
    .bus_clk      (bus_clk),
    .spi_sck      (spi_sck),
    .rst_n        (rst_n),
    .bist_mode    (bist_mode),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .cmd_data     (cmd_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .servo_pos    (servo_pos),
    .servo_strobe (servo_strobe),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string case_name;
  int    errors = 0;

  task automatic report(input string message);
    $display("ERROR %s: %s", case_name, message);
    errors++;
  endtask

  function automatic string padded(input string text, input int width);
    string result;

    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // ==========================================================================
  // SPI master, mode 0
  // ==========================================================================

  // The chip drives spi_miso on the falling edge, so it is sampled just
  // before the next rising edge, as a master would.
  task automatic spi_read(input bit [6:0] address, output logic [15:0] value);
    bit [31:0] word;

    word     = {1'b1, address, 24'h00_0000};
    value    = 'x;
    spi_cs_n = 1'b0;
    for (int i = 0; i < 32; i++) begin
      spi_mosi = word[31 - i];
      #(SPI_HALF);
      if (i < 16 && spi_miso !== 1'b0) begin
        report($sformatf("spi_miso is %b in bit %0d, expected low in the first 16", spi_miso, i));
      end
      if (i >= 16) begin
        value = {value[14:0], spi_miso};
      end
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #5;
    if (spi_miso !== 1'b0) begin
      report($sformatf("spi_miso is %b with spi_cs_n high", spi_miso));
    end
    #95;
  endtask

  task automatic expect_register(input bit [6:0] address, input logic [15:0] want, input string name);
    logic [15:0] value;

    spi_read(address, value);
    if (value !== want) begin
      report($sformatf("%s reads %h, expected %h", name, value, want));
    end
  endtask

  // ==========================================================================
  // Outputs during the test
  // ==========================================================================

  bit released         = 1'b0;
  bit expect_fail      = 1'b0;
  bit outputs_reported = 1'b0;

  always @(negedge core_clk) begin
    if (released && !outputs_reported && $isunknown({bist_done, bist_fail})) begin
      report($sformatf("bist_done %b bist_fail %b at %0t", bist_done, bist_fail, $time));
      outputs_reported = 1'b1;
    end
    if (released && !outputs_reported && !expect_fail && bist_fail === 1'b1) begin
      report($sformatf("bist_fail high at %0t with no fault injected", $time));
      outputs_reported = 1'b1;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  fault_t      faults   [MACROS];
  logic [15:0] expected [MACROS];
  logic [15:0] results  [MACROS];

  initial begin
    int          wrong;
    int          cycles;
    logic [15:0] counted;
    logic        fail_at_done;

    // Case and expectations
    case_name = case_of_plusargs();
    if (!case_known(case_name)) begin
      $fatal(1, "gate_bist_tb: unknown case '%s' (+bist_case=NAME)", case_name);
    end
    wrong = -1;
    void'($value$plusargs("wrong_address=%d", wrong));
    for (int k = 0; k < MACROS; k++) begin
      faults[k]   = case_fault(case_name, k);
      expected[k] = 16'h8000;
      if (faults[k].kind != FAULT_NONE) begin
        expected[k] = {2'b11, 6'd0, first_failing(faults[k])};
        expect_fail = 1'b1;
      end
      if (k == wrong) begin
        expected[k] = {2'b11, 6'd0, expected[k][7:0] + 8'd1};
      end
    end

    // Drop rst_n one time unit in, once every process has started, so that
    // the netlist leaves X on a reset edge ahead of the first clock.
    #1;
    rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    armed = 1'b1;
    fill  = 1'b1;
    @(negedge core_clk);
    fill = 1'b0;
    repeat (2) @(negedge core_clk);
    for (int k = 0; k < MACROS; k++) begin
      if (claims[k] != 1) begin
        report($sformatf("%s is modelled by %0d SRAM models", memory_name(k), claims[k]));
      end
    end
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      report($sformatf("bist_done %b bist_fail %b in reset", bist_done, bist_fail));
    end

    // Self-test
    rst_n    = 1'b1;
    released = 1'b1;
    cycles   = 0;
    while (bist_done !== 1'b1 && cycles < BUDGET + 100) begin
      @(negedge core_clk);
      cycles++;
    end
    if (bist_done !== 1'b1) begin
      report($sformatf("bist_done not seen within %0d cycles", cycles));
    end else if (cycles > BUDGET) begin
      report($sformatf("bist_done after %0d cycles, limit %0d", cycles, BUDGET));
    end
    fail_at_done = bist_fail;
    if (bist_fail !== expect_fail) begin
      report($sformatf("bist_fail %b at bist_done, expected %b", bist_fail, expect_fail));
    end

    // Registers, with bist_mode still high
    repeat (8) @(negedge core_clk);
    expect_register(REG_ID, CHIP_ID, "ID");
    expect_register(REG_STATUS, {12'd0, expect_fail, 3'b110}, "STATUS");
    spi_read(REG_BIST_CYCLES, counted);
    if (counted !== 16'(cycles - START_EDGES)) begin
      report($sformatf("BIST_CYCLES reads %h (%0d) against %0d cycles at the pins", counted, counted, cycles));
    end
    for (int k = 0; k < MACROS; k++) begin
      spi_read(REG_BIST_RESULT + 7'(k), results[k]);
      if (results[k] !== expected[k]) begin
        report($sformatf("BIST_RESULT_%0d (%s) reads %h, expected %h", k, memory_name(k), results[k], expected[k]));
      end
    end
    expect_register(REG_BIST_RESULT + 7'(MACROS), 16'h0000, "register after BIST_RESULT_9");
    if (bist_done !== 1'b1 || bist_fail !== fail_at_done) begin
      report("bist_done or bist_fail changed after the test");
    end
    for (int k = 0; k < MACROS; k++) begin
      if (misuse[k]) begin
        report($sformatf("SRAM pin rule broken at %s", memory_name(k)));
      end
    end

    // Table
    $display("case %s: %0d cycles from rst_n release, BIST_CYCLES %0d", case_name, cycles, counted);
    $display("  memory  name      class  fault               site    other   expected  read  verdict");
    for (int k = 0; k < MACROS; k++) begin
      $display("  %6d  %s  %s  %s  %s  %s  %h      %h  %s",
               k, padded(memory_name(k), 8), padded(class_tag(case_class(case_name, k)), 5),
               padded(faults[k].kind.name(), 18),
               padded($sformatf("%0d/%0d", faults[k].address, faults[k].bit_index), 6),
               padded($sformatf("%0d/%0d", faults[k].other_address, faults[k].other_bit), 6),
               expected[k], results[k], (results[k] === expected[k]) ? "pass" : "FAIL");
    end

    if (errors != 0) begin
      $fatal(1, "gate_bist_tb: FAIL, case %s, %0d errors", case_name, errors);
    end
    $display("gate_bist_tb: PASS, case %s", case_name);
    $finish;
  end

endmodule
