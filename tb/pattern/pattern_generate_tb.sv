// ============================================================================
// pattern_generate_tb.sv
// Outputs of the chip under a pattern's inputs
// ============================================================================

`timescale 1ns / 1ps

module pattern_generate_tb;

  import kilsyth_pkg::*;
  import gate_bist_pkg::*;
  import pattern_pkg::*;

  // The SRAM models are filled with noise on one clock edge in reset.
  localparam int FILL_CYCLE = 3;

  logic [0:INPUTS-1] drive;
  wire  [0:OUTPUTS-1] observe;

  pattern_chip u_pins (
    .drive   (drive),
    .observe (observe)
  );

  function automatic string sampled(input logic [0:OUTPUTS-1] values);
    string text;

    text = "";
    for (int i = 0; i < OUTPUTS; i++) begin
      case (values[i])
        1'b0:    text = {text, "0"};
        1'b1:    text = {text, "1"};
        1'bz:    text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  initial begin
    string stimulus_path;
    string response_path;
    string inputs;
    string outputs;
    string comment;
    int    stimulus;
    int    response;
    int    line_number;
    int    repeat_count;
    int    cycle;
    int    errors;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "pattern_generate_tb: +stimulus=FILE and +response=FILE are needed");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "pattern_generate_tb: cannot open %s or %s", stimulus_path, response_path);
    end

    // rst_n starts high, so that the first cycle gives the netlist a reset
    // edge rather than a start at low.
    drive        = '0;
    drive[RST_N] = 1'b1;
    #1;

    // Cycles
    cycle       = 0;
    line_number = 0;
    while (next_vector(stimulus, stimulus_path, line_number, repeat_count, inputs, outputs, comment)) begin
      repeat (repeat_count) begin
        cycle++;
        for (int i = 0; i < INPUTS; i++) begin
          drive[i] = (i != CORE_CLK) && (inputs[i] == "1");
        end
        if (cycle == FILL_CYCLE) begin
          armed = 1'b1;
          fill  = 1'b1;
        end
        #(CLOCK_RISE);
        drive[CORE_CLK] = (inputs[CORE_CLK] == "1");
        #(STROBE - CLOCK_RISE);
        fill = 1'b0;
        $fdisplay(response, "%0d %s", cycle, sampled(observe));
        #(PERIOD - STROBE);
      end
    end
    $fclose(stimulus);
    $fclose(response);

    // SRAM models
    errors = 0;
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

    if (errors != 0) begin
      $fatal(1, "pattern generate: FAIL, %0d errors", errors);
    end
    $display("pattern generate: PASS, %0d cycles into %s", cycle, response_path);
    $finish;
  end

endmodule
