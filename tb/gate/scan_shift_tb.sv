// ============================================================================
// scan_shift_tb.sv
// Flush test of every scan chain at shift speed
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_lengths.svh"

  // ==========================================================================
  // Timing and pattern
  // ==========================================================================

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  localparam realtime PERIOD   = 40ns;
  localparam int      LONGEST  = longest_chain();
  localparam int      PREAMBLE = 64;
  localparam int      WORD     = LONGEST + 64;
  localparam int      CYCLES   = PREAMBLE + WORD + LONGEST + 64;
  localparam int      SEARCH   = CYCLES - PREAMBLE - WORD;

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
  // Stimulus
  // ==========================================================================

  logic [CHAINS-1:0] driven [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // Every chain shifts the same 0011 preamble and tail around a word of its
  // own, so a chain that picks up a neighbour's input cannot match.
  task automatic make_stimulus();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h5EED_0000 + 32'h9E37_79B9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle >= PREAMBLE && cycle < PREAMBLE + WORD) begin
          driven[cycle][chain] = state[0];
          state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
        end else begin
          driven[cycle][chain] = cycle % 4 >= 2;
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change at the start of the 40 ns cycle and the outputs are
  // sampled 5 ns later, ahead of the rising edge at 10 ns. The falling-edge
  // registers at the head of a chain then still give one bit per cycle, and
  // a bit driven in cycle c leaves chain n in cycle c + CHAIN_LENGTH[n].
  initial begin
    make_stimulus();

    // spi_cs_n resets the SPI shift register and bit counter directly, in
    // scan mode as well, so it is held low. High, it stops chain 7.
    spi_cs_n     = 1'b0;
    core_clk     = 1'b0;
    bus_clk      = 1'b0;
    spi_sck      = 1'b0;
    spi_mosi     = 1'b0;
    cmd_valid    = 1'b0;
    cmd_data     = 8'd0;
    res_ready    = 1'b0;
    servo_pos    = 7'd0;
    servo_strobe = 1'b0;
    bist_mode    = 1'b0;
    scan_mode    = 1'b1;
    scan_en      = 1'b1;
    rst_n        = 1'b0;

    // Reset, then shift
    #(4 * PERIOD);
    rst_n = 1'b1;
    #(PERIOD);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      cmd_data = driven[cycle];
      #5ns;
      seen[cycle] = res_data;
      #5ns;
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      #(PERIOD / 2 - 10ns);
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // The measured length is the delay at which the whole word comes out,
  // true or inverted. The word is longer than any chain, so only one delay
  // can match.
  function automatic int measured_length(int chain, output logic inverted);
    for (int delay = 1; delay < SEARCH; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int index;
        for (index = 0; index < WORD; index++) begin
          if (seen[PREAMBLE + index + delay][chain] !== (driven[PREAMBLE + index][chain] ^ polarity[0])) begin
            break;
          end
        end
        if (index == WORD) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  task automatic report();
    int failed_chains = 0;

    $display("chain  listed  measured  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length = CHAIN_LENGTH[chain];
      int    measured;
      int    mismatches = 0;
      int    unknown = 0;
      logic  inverted;
      string shown;
      bit    pass;

      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[cycle][chain])) begin
          unknown++;
        end else if (seen[cycle][chain] !== driven[cycle - length][chain]) begin
          mismatches++;
        end
      end
      measured = measured_length(chain, inverted);
      shown = measured < 0 ? "none" : $sformatf("%0d%s", measured, inverted ? " inv" : "");
      pass = measured == length && !inverted && mismatches == 0 && unknown == 0;
      failed_chains += !pass;
      $display("%5d  %6d  %8s  %10d  %7d  %s", chain, length, shown, mismatches, unknown, pass ? "PASS" : "FAIL");
    end

    if (failed_chains == 0) begin
      $display("scan shift: PASS, %0d chains at %0.0f ns", CHAINS, PERIOD);
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failed_chains, CHAINS);
      $error("scan shift: %0d of %0d chains failed", failed_chains, CHAINS);
    end
  endtask

endmodule
