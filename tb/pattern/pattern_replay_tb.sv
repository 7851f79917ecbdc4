// ============================================================================
// pattern_replay_tb.sv
// Tester pattern replayed and compared at the pins
// ============================================================================

`timescale 1ns / 1ps

module pattern_replay_tb;

  import kilsyth_pkg::*;
  import faulty_sram_pkg::*;
  import fault_plan_pkg::*;
  import gate_bist_pkg::*;
  import pattern_pkg::*;

  // The SRAM models are filled with noise on one clock edge in reset.
  localparam int FILL_CYCLE = 3;

  localparam int SHOWN      = 5;
  localparam int FRAME_BITS = 32;
  localparam int MOST_READS = 64;

  logic [0:INPUTS-1] drive;
  wire  [0:OUTPUTS-1] observe;

  pattern_chip u_pins (
    .drive   (drive),
    .observe (observe)
  );

  // ==========================================================================
  // Mismatches
  // ==========================================================================

  int    mismatch_file;
  int    mismatches = 0;
  int    errors     = 0;
  int    pin_count [OUTPUTS];
  int    pin_first [OUTPUTS];
  string pin_seen  [OUTPUTS];

  task automatic compare(input int cycle, input string outputs, input string comment);
    logic value;
    logic wanted;

    for (int i = 0; i < OUTPUTS; i++) begin
      if (outputs[i] == "X") begin
        continue;
      end
      value  = observe[i];
      wanted = (outputs[i] == "H");
      if (value !== wanted) begin
        mismatches++;
        if (pin_count[i] == 0) begin
          pin_first[i] = cycle;
          pin_seen[i]  = $sformatf("%b", value);
        end
        pin_count[i]++;
        $fdisplay(mismatch_file, "%0d %s %s %b", cycle, output_name(i), string'(outputs[i]), value);
        if (pin_count[i] <= SHOWN) begin
          $display("MISMATCH cycle %0d %s expected %s, observed %b, row from cycle %s",
                   cycle, output_name(i), string'(outputs[i]), value, comment);
        end
      end
    end
  endtask

  // ==========================================================================
  // SPI reads
  // ==========================================================================

  // A frame is followed from the driven pins. Bit k of a frame is the
  // spi_mosi level at the k-th rising edge of spi_sck, and spi_miso is
  // taken at the strobe of the cycle before that edge.
  bit          in_frame   = 1'b0;
  logic        sck_before = 1'b0;
  int          frame_bits;
  logic [31:0] mosi_word;
  logic [31:0] miso_seen;
  logic [31:0] miso_wanted;
  logic [31:0] miso_compared;
  logic        last_miso;
  byte         last_code;

  int          reads = 0;
  logic [6:0]  read_address [MOST_READS];
  logic [15:0] read_seen    [MOST_READS];
  logic [15:0] read_wanted  [MOST_READS];
  logic [15:0] read_mask    [MOST_READS];

  task automatic follow_frame(input string inputs);
    logic sck;

    sck = (inputs[SPI_SCK] == "1");
    if (!in_frame && inputs[SPI_CS_N] == "0") begin
      in_frame      = 1'b1;
      frame_bits    = 0;
      mosi_word     = '0;
      miso_seen     = '0;
      miso_wanted   = '0;
      miso_compared = '0;
    end else if (in_frame && inputs[SPI_CS_N] == "0" && sck && !sck_before) begin
      frame_bits++;
      mosi_word     = {mosi_word[30:0], inputs[SPI_MOSI] == "1"};
      miso_seen     = {miso_seen[30:0], last_miso};
      miso_wanted   = {miso_wanted[30:0], last_code == "H"};
      miso_compared = {miso_compared[30:0], last_code != "X"};
    end else if (in_frame && inputs[SPI_CS_N] == "1") begin
      in_frame = 1'b0;
      if (frame_bits == FRAME_BITS && mosi_word[31] && reads < MOST_READS) begin
        read_address[reads] = mosi_word[30:24];
        read_seen[reads]    = miso_seen[15:0];
        read_wanted[reads]  = miso_wanted[15:0];
        read_mask[reads]    = miso_compared[15:0];
        decode(reads);
        reads++;
      end
    end
    sck_before = sck;
  endtask

  // A BIST_RESULT read that differs from its expectation names the memory
  // and its first failing address.
  task automatic decode(input int read);
    logic [15:0] value;
    int          memory;

    value = read_seen[read];
    if ((value & read_mask[read]) === (read_wanted[read] & read_mask[read])) begin
      return;
    end
    if (read_address[read] < 7'h10 || read_address[read] > 7'h19) begin
      return;
    end
    memory = read_address[read] - 7'h10;
    if ($isunknown(value)) begin
      $display("UNKNOWN MEMORY %0d %s: BIST_RESULT_%0d reads %h", memory, memory_name(memory), memory, value);
    end else if (!value[15]) begin
      $display("UNFINISHED MEMORY %0d %s: BIST_RESULT_%0d reads %h, done bit low", memory, memory_name(memory), memory, value);
    end else if (value[14]) begin
      $display("FAILED MEMORY %0d %s (%s) first failing address %0d (0x%02h), BIST_RESULT_%0d reads %h, expected %h",
               memory, memory_name(memory), macro_of(memory), value[7:0], value[7:0], memory, value, read_wanted[read]);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string  pattern_path;
    string  mismatch_path;
    string  inputs;
    string  outputs;
    string  comment;
    string  case_name;
    int     pattern;
    int     line_number;
    int     repeat_count;
    int     cycle;
    fault_t fault;

    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("mismatches=%s", mismatch_path)) begin
      $fatal(1, "pattern_replay_tb: +pattern=FILE and +mismatches=FILE are needed");
    end
    pattern       = $fopen(pattern_path, "r");
    mismatch_file = $fopen(mismatch_path, "w");
    if (pattern == 0 || mismatch_file == 0) begin
      $fatal(1, "pattern_replay_tb: cannot open %s or %s", pattern_path, mismatch_path);
    end

    // Faults in the SRAM models, for the check of what the pattern reports
    case_name = case_of_plusargs();
    if (case_name != "" && !case_known(case_name)) begin
      $fatal(1, "pattern_replay_tb: unknown case '%s'", case_name);
    end
    for (int k = 0; k < MACROS; k++) begin
      fault = case_fault(case_name, k);
      if (fault.kind != FAULT_NONE) begin
        $display("INJECTED MEMORY %0d %s %s first failing address %0d (0x%02h)",
                 k, memory_name(k), fault.kind.name(), first_failing(fault), first_failing(fault));
      end
    end

    // rst_n starts high, so that the first cycle gives the netlist a reset
    // edge rather than a start at low.
    drive        = '0;
    drive[RST_N] = 1'b1;
    #1;

    // Cycles
    cycle       = 0;
    line_number = 0;
    while (next_vector(pattern, pattern_path, line_number, repeat_count, inputs, outputs, comment)) begin
      foreach (outputs[i]) begin
        if (outputs[i] != "L" && outputs[i] != "H" && outputs[i] != "X") begin
          $fatal(1, "%s:%0d: output code %s", pattern_path, line_number, string'(outputs[i]));
        end
      end
      repeat (repeat_count) begin
        cycle++;
        for (int i = 0; i < INPUTS; i++) begin
          drive[i] = (i != CORE_CLK) && (inputs[i] == "1");
        end
        follow_frame(inputs);
        if (cycle == FILL_CYCLE) begin
          armed = 1'b1;
          fill  = 1'b1;
        end
        #(CLOCK_RISE);
        drive[CORE_CLK] = (inputs[CORE_CLK] == "1");
        #(STROBE - CLOCK_RISE);
        fill = 1'b0;
        compare(cycle, outputs, comment);
        last_miso = observe[SPI_MISO];
        last_code = outputs[SPI_MISO];
        #(PERIOD - STROBE);
      end
    end
    $fclose(pattern);
    $fclose(mismatch_file);

    // SRAM models
    for (int k = 0; k < MACROS; k++) begin
      if (claims[k] != 1) begin
        $display("ERROR %s is modelled by %0d SRAM models", memory_name(k), claims[k]);
        errors++;
      end
      if (misuse[k]) begin
        $display("ERROR SRAM pin rule broken at %s", memory_name(k));
        errors++;
      end
    end

    // Reads
    $display("");
    $display("register         address  expected  read  verdict");
    for (int r = 0; r < reads; r++) begin
      $display("%s 0x%02h     %h      %h  %s", padded(register_name(read_address[r]), 16), read_address[r],
               read_wanted[r], read_seen[r],
               ((read_seen[r] & read_mask[r]) === (read_wanted[r] & read_mask[r])) ? "pass" : "FAIL");
    end

    // Mismatches by pin
    $display("");
    if (mismatches != 0) begin
      $display("pin            mismatches  first cycle  observed");
      for (int i = 0; i < OUTPUTS; i++) begin
        if (pin_count[i] > 0) begin
          $display("%s %10d  %11d  %s", padded(output_name(i), 14), pin_count[i], pin_first[i], pin_seen[i]);
        end
      end
      $display("");
    end

    if (mismatches != 0 || errors != 0) begin
      $display("pattern replay: FAIL, %0d cycles, %0d mismatches, %0d errors", cycle, mismatches, errors);
      $fatal(1, "pattern_replay_tb: FAIL");
    end
    $display("pattern replay: PASS, %0d cycles, no mismatch", cycle);
    $finish;
  end

endmodule
