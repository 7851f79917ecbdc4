// ============================================================================
// pattern_pkg.sv
// Pin order, timing and reader of tester patterns
// ============================================================================

package pattern_pkg;

  localparam int INPUTS  = 27;
  localparam int OUTPUTS = 13;

  // Tester cycle: inputs change at its start, core_clk pulses high over
  // its second half and outputs are strobed 0.5 ns before its end.
  localparam realtime PERIOD     = 7.5;
  localparam realtime CLOCK_RISE = 3.75;
  localparam realtime STROBE     = 7.0;

  // Columns used by the benches
  localparam int CORE_CLK = 0;
  localparam int SPI_SCK  = 2;
  localparam int RST_N    = 3;
  localparam int SPI_CS_N = 7;
  localparam int SPI_MOSI = 8;
  localparam int SPI_MISO = 2;

  // ==========================================================================
  // Pin names
  // ==========================================================================

  function automatic void input_names(output string names [$]);
    names = '{"core_clk", "bus_clk", "spi_sck", "rst_n", "bist_mode", "scan_mode", "scan_en",
              "spi_cs_n", "spi_mosi", "cmd_valid"};
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      names.push_back($sformatf("cmd_data[%0d]", bit_index));
    end
    names.push_back("res_ready");
    names.push_back("servo_strobe");
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      names.push_back($sformatf("servo_pos[%0d]", bit_index));
    end
  endfunction

  function automatic void output_names(output string names [$]);
    names = '{"bist_done", "bist_fail", "spi_miso", "cmd_ready", "res_valid"};
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      names.push_back($sformatf("res_data[%0d]", bit_index));
    end
  endfunction

  function automatic string output_name(input int index);
    string names [$];

    output_names(names);
    return names[index];
  endfunction

  // ==========================================================================
  // Reader
  // ==========================================================================

  function automatic void split(input string text, output string words [$]);
    string word;

    words = {};
    word  = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#") begin
        break;
      end
      if (text[i] <= 8'd32) begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(text[i])};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  function automatic string comment_of(input string text);
    string words [$];
    string result;
    int    start;

    start = text.len();
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "#") begin
        start = i + 1;
        break;
      end
    end
    split(text.substr(start, text.len() - 1), words);
    result = "";
    foreach (words[i]) begin
      result = (i == 0) ? words[i] : {result, " ", words[i]};
    end
    return result;
  endfunction

  function automatic bit is_number(input string word);
    if (word.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < word.len(); i++) begin
      if (word[i] < "0" || word[i] > "9") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Next vector of an open pattern file. Header lines are checked against
  // the bench's pin order and period on the way. Returns 0 at the end.
  function automatic bit next_vector(
    input  int    file,
    input  string path,
    inout  int    line_number,
    output int    repeat_count,
    output string inputs,
    output string outputs,
    output string comment
  );
    string text;
    string words [$];
    string names [$];
    string listed;
    string wanted;

    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) begin
        break;
      end
      line_number++;
      split(text, words);
      if (words.size() == 0) begin
        continue;
      end

      if (is_number(words[0])) begin
        if (words.size() != 3 || words[1].len() != INPUTS || words[2].len() != OUTPUTS) begin
          $fatal(1, "%s:%0d: not a vector of %0d inputs and %0d outputs", path, line_number, INPUTS, OUTPUTS);
        end
        repeat_count = words[0].atoi();
        inputs       = words[1];
        outputs      = words[2];
        comment      = comment_of(text);
        return 1'b1;
      end

      if (words[0] == "inputs" || words[0] == "outputs") begin
        if (words[0] == "inputs") begin
          input_names(names);
        end else begin
          output_names(names);
        end
        listed = "";
        wanted = "";
        for (int i = 1; i < words.size(); i++) begin
          listed = {listed, " ", words[i]};
        end
        foreach (names[i]) begin
          wanted = {wanted, " ", names[i]};
        end
        if (listed != wanted) begin
          $fatal(1, "%s:%0d: %s are%s, the bench has%s", path, line_number, words[0], listed, wanted);
        end
      end else if (words[0] == "period") begin
        if (words.size() != 2 || words[1].atoreal() != PERIOD) begin
          $fatal(1, "%s:%0d: period %s, the bench runs %0.2f ns", path, line_number, words[1], PERIOD);
        end
      end else if (words[0] != "format") begin
        $fatal(1, "%s:%0d: unknown line '%s'", path, line_number, words[0]);
      end
    end
    return 1'b0;
  endfunction

  function automatic string padded(input string text, input int width);
    string result;

    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // ==========================================================================
  // Registers and memories
  // ==========================================================================

  function automatic string register_name(input logic [6:0] address);
    if (address == 7'h0F) begin
      return "BIST_CYCLES";
    end
    if (address >= 7'h10 && address <= 7'h19) begin
      return $sformatf("BIST_RESULT_%0d", address - 7'h10);
    end
    return $sformatf("register 0x%02h", address);
  endfunction

  function automatic string macro_of(input int memory);
    if (memory < 8) begin
      return "RM_IHPSG13_1P_256x64_c2_bm_bist";
    end
    return (memory == 8) ? "RM_IHPSG13_1P_256x16_c2_bm_bist" : "RM_IHPSG13_2P_256x32_c2_bm_bist";
  endfunction

endpackage
