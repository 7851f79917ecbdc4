// ============================================================================
// reset_x_tb.sv
// Control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  import reset_check_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam realtime CORE_PERIOD  = 7.5ns;
  localparam realtime BUS_PERIOD   = 20ns;
  localparam int      RESET_CYCLES = 32;
  localparam int      RUN_CYCLES   = 400;
  localparam int      CHECK_FROM   = 0;
  localparam realtime READY_LIMIT  = 270 * CORE_PERIOD + 4 * BUS_PERIOD;
  localparam int      SRAM_PORTS   = 11;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic       core_clk;
  logic       bus_clk;
  logic       spi_sck;
  logic       rst_n;
  logic       bist_mode;
  logic       scan_mode;
  logic       scan_en;
  logic [7:0] cmd_data;
  logic       cmd_valid;
  wire        cmd_ready;
  wire  [7:0] res_data;
  wire        res_valid;
  logic       res_ready;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  logic [6:0] servo_pos;
  logic       servo_strobe;
  wire        bist_done;
  wire        bist_fail;

  kilsyth_top dut (.*);

  // ==========================================================================
  // SRAM control pins
  // ==========================================================================

  bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_control_check u_check_a (
    .mem_enable        (A_MEN),
    .write_enable      (A_WEN),
    .read_enable       (A_REN),
    .bist_enable       (A_BIST_EN),
    .bist_mem_enable   (A_BIST_MEN),
    .bist_write_enable (A_BIST_WEN),
    .bist_read_enable  (A_BIST_REN)
  );

  bind RM_IHPSG13_1P_256x16_c2_bm_bist sram_control_check u_check_a (
    .mem_enable        (A_MEN),
    .write_enable      (A_WEN),
    .read_enable       (A_REN),
    .bist_enable       (A_BIST_EN),
    .bist_mem_enable   (A_BIST_MEN),
    .bist_write_enable (A_BIST_WEN),
    .bist_read_enable  (A_BIST_REN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_control_check u_check_a (
    .mem_enable        (A_MEN),
    .write_enable      (A_WEN),
    .read_enable       (A_REN),
    .bist_enable       (A_BIST_EN),
    .bist_mem_enable   (A_BIST_MEN),
    .bist_write_enable (A_BIST_WEN),
    .bist_read_enable  (A_BIST_REN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_control_check u_check_b (
    .mem_enable        (B_MEN),
    .write_enable      (B_WEN),
    .read_enable       (B_REN),
    .bist_enable       (B_BIST_EN),
    .bist_mem_enable   (B_BIST_MEN),
    .bist_write_enable (B_BIST_WEN),
    .bist_read_enable  (B_BIST_REN)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    bus_clk = 1'b0;
    forever #(BUS_PERIOD / 2) bus_clk = ~bus_clk;
  end

  // ==========================================================================
  // Reset and samples
  // ==========================================================================

  // Control outputs in the order of the result table
  localparam int OUTPUTS = 4;
  localparam string OUTPUT_NAME [OUTPUTS] = '{"cmd_ready", "res_valid", "bist_done", "bist_fail"};

  // One check an output, then spi_miso, the SRAM pins and the cmd_ready rise
  localparam int CHECKS = OUTPUTS + 3;

  int      unknown [OUTPUTS];
  int      high_in_reset [OUTPUTS];
  int      known_from [OUTPUTS] = '{OUTPUTS{-RESET_CYCLES}};
  int      miso_bad;
  int      miso_from = -RESET_CYCLES;
  int      ready_cycle = -1;
  realtime release_time;
  realtime ready_time;

  task automatic check_pins(int cycle);
    logic [OUTPUTS-1:0] controls = {cmd_ready, res_valid, bist_done, bist_fail};

    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(controls[OUTPUTS - 1 - index])) begin
        known_from[index] = cycle + 1;
        unknown[index] += cycle >= CHECK_FROM;
      end
      if (cycle < 0 && controls[OUTPUTS - 1 - index] !== 1'b0) begin
        high_in_reset[index]++;
      end
    end
    if (spi_miso !== 1'b0) begin
      miso_from = cycle + 1;
      miso_bad++;
    end
    if (cycle >= 0 && ready_cycle < 0 && cmd_ready === 1'b1) begin
      ready_cycle = cycle;
      ready_time = $realtime;
    end
  endtask

  // Samples fall a quarter core period after each rising edge, where no
  // core or bus clock edge ever lands, so zero-delay glitches inside a time
  // step are never sampled. The release comes 1 ns after a sample, clear of
  // both clocks. The first sample comes before any clock edge, so an output
  // is low there only through the asynchronous reset of its register.
  initial begin
    spi_sck      = 1'b0;
    spi_cs_n     = 1'b1;
    spi_mosi     = 1'b0;
    cmd_valid    = 1'b0;
    cmd_data     = 8'd0;
    res_ready    = 1'b0;
    servo_pos    = 7'd0;
    servo_strobe = 1'b0;
    bist_mode    = 1'b0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    rst_n        = 1'b0;

    #(CORE_PERIOD / 4);
    for (int cycle = -RESET_CYCLES; cycle < RUN_CYCLES; cycle++) begin
      checking = cycle >= CHECK_FROM;
      ->sample;
      check_pins(cycle);
      if (cycle == -1) begin
        #1ns;
        rst_n = 1'b1;
        release_time = $realtime;
        #(CORE_PERIOD - 1ns);
      end else begin
        #(CORE_PERIOD);
      end
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  function automatic string cycle_text(int cycle);
    return cycle >= RUN_CYCLES ? "never" : $sformatf("%0d", cycle);
  endfunction

  task automatic report();
    int failures = 0;

    $display("Samples once a core cycle from cycle %0d, cycle 0 the first after release", -RESET_CYCLES);
    $display("Outputs low in reset, and known from cycle %0d on", CHECK_FROM);
    $display("    output  not low in reset  known from  unknown  result");
    for (int index = 0; index < OUTPUTS; index++) begin
      bit pass = unknown[index] == 0 && high_in_reset[index] == 0;
      failures += !pass;
      $display("%10s  %16d  %10s  %7d  %s", OUTPUT_NAME[index], high_in_reset[index],
               cycle_text(known_from[index]), unknown[index], pass ? "PASS" : "FAIL");
    end
    failures += miso_bad != 0;
    $display("spi_miso    low from cycle %s, %0d samples not low  %s", cycle_text(miso_from), miso_bad,
             miso_bad == 0 ? "PASS" : "FAIL");

    failures += sram_ports != SRAM_PORTS || sram_unknown != 0;
    $display("SRAM ports  %0d of %0d monitored, %0d unknown samples  %s", sram_ports, SRAM_PORTS, sram_unknown,
             sram_ports == SRAM_PORTS && sram_unknown == 0 ? "PASS" : "FAIL");

    if (ready_cycle < 0) begin
      failures++;
      $display("cmd_ready   never rose  FAIL");
    end else begin
      failures += ready_time - release_time > READY_LIMIT;
      $display("cmd_ready   rose %0.1f ns after release (cycle %0d), limit %0.1f ns  %s",
               ready_time - release_time, ready_cycle, READY_LIMIT,
               ready_time - release_time <= READY_LIMIT ? "PASS" : "FAIL");
    end

    if (failures == 0) begin
      $display("reset x: PASS");
    end else begin
      $display("reset x: FAIL, %0d of %0d checks", failures, CHECKS);
      $error("reset x: %0d of %0d checks failed", failures, CHECKS);
    end
  endtask

endmodule
