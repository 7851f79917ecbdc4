// ============================================================================
// bist_tb.sv
// Memory self-test with injected faults, by class and memory
// ============================================================================

module bist_tb;

  import kilsyth_pkg::*;
  import faulty_sram_pkg::*;
  import fault_plan_pkg::*;

  // Test length limit from rst_n release, and the edges from that release to
  // the start of the march (two in the reset synchronizer, two in bist_ctrl)
  localparam int BUDGET      = 18500;
  localparam int START_EDGES = 4;

  // ==========================================================================
  // Clock, reset and self-test
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic bist_mode = 1'b0;
  logic core_rst_n;

  always #5 clk = !clk;

  reset_sync u_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  logic [LANES-1:0]        bank_bist_en;
  logic [LANES-1:0]        bank_bist_men;
  logic [LANES-1:0]        bank_bist_wen;
  logic [LANES-1:0]        bank_bist_ren;
  logic [LANES-1:0][7:0]   bank_bist_addr;
  logic [LANES-1:0][63:0]  bank_bist_din;
  logic [LANES-1:0][63:0]  bank_dout;
  logic [LANES-1:0][63:0]  bank_q;
  logic                    map_bist_en;
  logic                    map_bist_men;
  logic                    map_bist_wen;
  logic                    map_bist_ren;
  logic [7:0]              map_bist_addr;
  logic [15:0]             map_bist_din;
  logic [15:0]             map_dout;
  logic [15:0]             map_q;
  logic                    hla_bist_en;
  logic                    hla_bist_men;
  logic                    hla_bist_wen;
  logic                    hla_bist_ren;
  logic [7:0]              hla_bist_addr;
  logic [31:0]             hla_bist_din;
  logic [31:0]             hla_dout;
  logic                    hlb_bist_en;
  logic                    hlb_bist_men;
  logic                    hlb_bist_wen;
  logic                    hlb_bist_ren;
  logic [7:0]              hlb_bist_addr;
  logic [31:0]             hlb_bist_din;
  logic [31:0]             hlb_dout;
  logic [31:0]             hlb_q;
  logic                    bist_done;
  logic                    bist_fail;
  logic [15:0]             bist_cycles;
  logic [MACROS-1:0][15:0] bist_result;

  mbist u_bist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_mode      (bist_mode),
    .bank_bist_en   (bank_bist_en),
    .bank_bist_men  (bank_bist_men),
    .bank_bist_wen  (bank_bist_wen),
    .bank_bist_ren  (bank_bist_ren),
    .bank_bist_addr (bank_bist_addr),
    .bank_bist_din  (bank_bist_din),
    .bank_q         (bank_q),
    .map_bist_en    (map_bist_en),
    .map_bist_men   (map_bist_men),
    .map_bist_wen   (map_bist_wen),
    .map_bist_ren   (map_bist_ren),
    .map_bist_addr  (map_bist_addr),
    .map_bist_din   (map_bist_din),
    .map_q          (map_q),
    .hla_bist_en    (hla_bist_en),
    .hla_bist_men   (hla_bist_men),
    .hla_bist_wen   (hla_bist_wen),
    .hla_bist_ren   (hla_bist_ren),
    .hla_bist_addr  (hla_bist_addr),
    .hla_bist_din   (hla_bist_din),
    .hla_dout       (hla_dout),
    .hlb_bist_en    (hlb_bist_en),
    .hlb_bist_men   (hlb_bist_men),
    .hlb_bist_wen   (hlb_bist_wen),
    .hlb_bist_ren   (hlb_bist_ren),
    .hlb_bist_addr  (hlb_bist_addr),
    .hlb_bist_din   (hlb_bist_din),
    .hlb_q          (hlb_q),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_cycles    (bist_cycles),
    .bist_result    (bist_result)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  fault_t            faults [MACROS];
  logic [MACROS-1:0] misuse;
  logic              fill = 1'b0;
  logic              armed = 1'b0;

  // Functional pins stay idle, as the functional logic is held in reset
  for (genvar k = 0; k < LANES; k++) begin : g_bank
    faulty_sram_1p #(
      .WIDTH (64)
    ) u_ram (
      .clk       (clk),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (8'd0),
      .din       (64'd0),
      .dout      (bank_dout[k]),
      .bist_en   (bank_bist_en[k]),
      .bist_men  (bank_bist_men[k]),
      .bist_wen  (bank_bist_wen[k]),
      .bist_ren  (bank_bist_ren[k]),
      .bist_addr (bank_bist_addr[k]),
      .bist_din  (bank_bist_din[k]),
      .fill      (fill),
      .armed     (armed),
      .fault     (faults[k]),
      .misuse    (misuse[k])
    );

    always @(posedge clk) begin
      bank_q[k] <= bank_dout[k];
    end
  end

  faulty_sram_1p #(
    .WIDTH (16)
  ) u_map (
    .clk       (clk),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (8'd0),
    .din       (16'd0),
    .dout      (map_dout),
    .bist_en   (map_bist_en),
    .bist_men  (map_bist_men),
    .bist_wen  (map_bist_wen),
    .bist_ren  (map_bist_ren),
    .bist_addr (map_bist_addr),
    .bist_din  (map_bist_din),
    .fill      (fill),
    .armed     (armed),
    .fault     (faults[MAP]),
    .misuse    (misuse[MAP])
  );

  always @(posedge clk) begin
    map_q <= map_dout;
  end

  faulty_sram_2p #(
    .WIDTH (32)
  ) u_hit_list (
    .clk         (clk),
    .a_men       (1'b0),
    .a_wen       (1'b0),
    .a_ren       (1'b0),
    .a_addr      (8'd0),
    .a_din       (32'd0),
    .a_dout      (hla_dout),
    .a_bist_en   (hla_bist_en),
    .a_bist_men  (hla_bist_men),
    .a_bist_wen  (hla_bist_wen),
    .a_bist_ren  (hla_bist_ren),
    .a_bist_addr (hla_bist_addr),
    .a_bist_din  (hla_bist_din),
    .b_men       (1'b0),
    .b_wen       (1'b0),
    .b_ren       (1'b0),
    .b_addr      (8'd0),
    .b_din       (32'd0),
    .b_dout      (hlb_dout),
    .b_bist_en   (hlb_bist_en),
    .b_bist_men  (hlb_bist_men),
    .b_bist_wen  (hlb_bist_wen),
    .b_bist_ren  (hlb_bist_ren),
    .b_bist_addr (hlb_bist_addr),
    .b_bist_din  (hlb_bist_din),
    .fill        (fill),
    .armed       (armed),
    .fault       (faults[HIT_LIST]),
    .misuse      (misuse[HIT_LIST])
  );

  // Result port capture register
  always @(posedge clk) begin
    hlb_q <= hlb_dout;
  end

  logic any_enable;
  logic any_access;

  assign any_enable = (|bank_bist_en) || map_bist_en || hla_bist_en || hlb_bist_en;
  assign any_access = (|bank_bist_men) || map_bist_men || hla_bist_men || hlb_bist_men;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int runs   = 0;
  int errors = 0;

  task automatic report(input string message);
    $display("ERROR %s", message);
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
  // March monitor
  // ==========================================================================

  // Every operation at the pins is checked against March C- written out
  // here: element lengths 256, 512, 512, 512, 512 and 256 words, seven
  // backgrounds, back to back, every memory in step, and the hit list on
  // port B from background 4.
  localparam int BACKGROUND_OPS = 2560;
  localparam int MARCH_OPS      = 7 * BACKGROUND_OPS;

  int ops_seen         = 0;
  int sequence_errors  = 0;

  logic [63:0] patterns [7];

  initial begin
    for (int background = 0; background < 7; background++) begin
      for (int b = 0; b < 64; b++) begin
        patterns[background][b] = (background != 0) && (((b >> (background - 1)) % 2) == 0);
      end
    end
  end

  function automatic logic [63:0] background_word(input int background, input int width, input logic invert);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 64'd1);
    return (patterns[background] ^ {64{invert}}) & mask;
  endfunction

  task automatic expect_pins(
    input int          memory,
    input logic        active,
    input logic        men,
    input logic        wen,
    input logic        ren,
    input logic [7:0]  addr,
    input logic [63:0] din,
    input logic        write,
    input logic [7:0]  address,
    input logic [63:0] data
  );
    logic  good;
    string operation;

    good = active ? (men === 1'b1 && wen === write && ren === !write && addr === address
                     && (!write || din === data))
                  : (men === 1'b0);
    if (!good) begin
      sequence_errors++;
      errors++;
      if (sequence_errors <= 4) begin
        operation = active ? (write ? "write" : "read") : "idle";
        $display("ERROR operation %0d: memory %0d pins men %b wen %b ren %b addr %0d din %h, expected %s %0d data %h",
                 ops_seen, memory, men, wen, ren, addr, din, operation, address, data);
      end
    end
  endtask

  always @(posedge clk) begin
    int          background;
    int          position;
    int          element;
    int          word;
    logic        write;
    logic        invert;
    logic [7:0]  address;
    logic        port_b;

    if (!core_rst_n) begin
      ops_seen = 0;
    end else if (any_access) begin
      background = ops_seen / BACKGROUND_OPS;
      position   = ops_seen % BACKGROUND_OPS;
      if (position < 256) begin
        element = 0;
        word    = position;
        write   = 1'b1;
      end else if (position < 2304) begin
        element = 1 + (position - 256) / 512;
        word    = ((position - 256) % 512) / 2;
        write   = ((position - 256) % 2) == 1;
      end else begin
        element = 5;
        word    = position - 2304;
        write   = 1'b0;
      end

      // r0,w1 in elements 1 and 3, r1,w0 in elements 2 and 4
      invert  = (element == 1 || element == 3) ? write : (element == 2 || element == 4) ? !write : 1'b0;
      address = (element == 3 || element == 4) ? 8'(255 - word) : 8'(word);
      port_b  = background >= 4;

      if (ops_seen >= MARCH_OPS) begin
        report($sformatf("operation %0d after the end of the march", ops_seen));
      end else begin
        for (int k = 0; k < LANES; k++) begin
          expect_pins(k, 1'b1, bank_bist_men[k], bank_bist_wen[k], bank_bist_ren[k],
                      bank_bist_addr[k], bank_bist_din[k], write, address,
                      background_word(background, 64, invert));
        end
        expect_pins(MAP, 1'b1, map_bist_men, map_bist_wen, map_bist_ren, map_bist_addr,
                    64'(map_bist_din), write, address, background_word(background, 16, invert));
        expect_pins(HIT_LIST, !port_b, hla_bist_men, hla_bist_wen, hla_bist_ren, hla_bist_addr,
                    64'(hla_bist_din), write, address, background_word(background, 32, invert));
        expect_pins(HIT_LIST, port_b, hlb_bist_men, hlb_bist_wen, hlb_bist_ren, hlb_bist_addr,
                    64'(hlb_bist_din), write, address, background_word(background, 32, invert));
        if (!(&bank_bist_en) || !map_bist_en || !hla_bist_en || !hlb_bist_en) begin
          report($sformatf("operation %0d with a BIST enable low", ops_seen));
        end
      end
      ops_seen++;
    end else if (ops_seen > 0 && ops_seen < MARCH_OPS && bist_mode) begin
      report($sformatf("gap in the march after operation %0d", ops_seen));
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Reset with the strap set, fill every memory at random and release
  task automatic start(input logic mode);
    rst_n     = 1'b0;
    bist_mode = mode;
    repeat (2) @(negedge clk);
    armed = 1'b1;
    fill  = 1'b1;
    @(negedge clk);
    fill = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // One self-test with at most one faulty memory (memory < 0 for none)
  task automatic run_march(input string name, input int memory, input fault_t fault);
    int         cycles;
    logic [7:0] expected;
    logic       expect_fail;

    runs++;
    for (int k = 0; k < MACROS; k++) begin
      faults[k] = NO_FAULT;
    end
    if (memory >= 0) begin
      faults[memory] = fault;
    end
    expected    = first_failing(fault);
    expect_fail = (memory >= 0);

    start(1'b1);
    cycles = 0;
    while (!bist_done && cycles < BUDGET + 100) begin
      @(negedge clk);
      cycles++;
    end

    // Finish and length
    if (!bist_done) begin
      report($sformatf("%s: bist_done not seen within %0d cycles", name, cycles));
    end
    if (cycles > BUDGET) begin
      report($sformatf("%s: %0d cycles from rst_n release, above %0d", name, cycles, BUDGET));
    end
    if (int'(bist_cycles) + START_EDGES != cycles) begin
      report($sformatf("%s: bist_cycles %0d against %0d cycles at the pins", name, bist_cycles, cycles));
    end
    if (any_enable || any_access) begin
      report($sformatf("%s: BIST pins still enabled at bist_done", name));
    end
    if (ops_seen != MARCH_OPS) begin
      report($sformatf("%s: %0d operations, expected %0d", name, ops_seen, MARCH_OPS));
    end

    // Pass or fail, per memory
    if (bist_fail !== expect_fail) begin
      report($sformatf("%s: bist_fail %b, expected %b", name, bist_fail, expect_fail));
    end
    for (int k = 0; k < MACROS; k++) begin
      logic [15:0] want;
      want = (k == memory) ? {2'b11, 6'd0, expected} : 16'h8000;
      if (bist_result[k] !== want) begin
        report($sformatf("%s: bist_result[%0d] %h, expected %h", name, k, bist_result[k], want));
      end
    end
    if (misuse != '0) begin
      report($sformatf("%s: SRAM pin rule broken (memories %b)", name, misuse));
    end

    // Outputs hold
    repeat (8) @(negedge clk);
    if (!bist_done || bist_fail !== expect_fail || any_enable) begin
      report($sformatf("%s: outputs changed after bist_done", name));
    end

    if (memory >= 0) begin
      $display("%s memory %0d %s row %3d bit %2d other %3d/%2d  first %3d  bist_cycles %0d",
               padded(name, 24), memory, padded(fault.kind.name(), 18), fault.address, fault.bit_index,
               fault.other_address, fault.other_bit, bist_result[memory][7:0], bist_cycles);
    end else begin
      $display("%s all memories pass, bist_cycles %0d, %0d cycles from rst_n release",
               padded(name, 24), bist_cycles, cycles);
    end
  endtask

  // Functional mode: nothing moves
  task automatic run_functional();
    runs++;
    for (int k = 0; k < MACROS; k++) begin
      faults[k] = NO_FAULT;
    end
    start(1'b0);
    repeat (400) begin
      @(negedge clk);
      if (any_enable || any_access || bist_done || bist_fail || bist_cycles != 16'd0 || bist_result != '0) begin
        report($sformatf("functional mode: self-test active at %0t", $time));
        break;
      end
    end
    if (misuse != '0) begin
      report($sformatf("functional mode: SRAM pin rule broken (memories %b)", misuse));
    end
    $display("%s BIST pins idle, bist_done and bist_fail low", padded("functional", 24));
  endtask

  // bist_mode lowered during the test: enables fall after an idle cycle
  task automatic run_abort();
    int settle;

    runs++;
    for (int k = 0; k < MACROS; k++) begin
      faults[k] = NO_FAULT;
    end
    start(1'b1);
    repeat (6000) @(negedge clk);
    if (!any_enable || !any_access) begin
      report("abort: self-test not running before bist_mode fell");
    end
    bist_mode = 1'b0;
    settle = 0;
    while (any_enable && settle < 10) begin
      @(negedge clk);
      settle++;
    end
    if (settle > 3) begin
      report($sformatf("abort: BIST enables fell %0d cycles after bist_mode", settle));
    end
    repeat (100) begin
      @(negedge clk);
      if (any_enable || any_access || bist_done || bist_fail) begin
        report("abort: self-test active after bist_mode fell");
        break;
      end
    end
    if (misuse != '0) begin
      report($sformatf("abort: SRAM pin rule broken (memories %b)", misuse));
    end
    $display("%s BIST enables low %0d cycles after bist_mode fell", padded("abort", 24), settle);
  endtask

  // rst_n falls one time unit in, after every process has started, so that
  // four-state simulation sees a real reset edge before the first clock.
  initial begin
    #1;
    run_functional();
    run_march("fault-free", -1, NO_FAULT);

    for (int memory = 0; memory < MACROS; memory++) begin
      for (int fault_class = 0; fault_class < CLASSES; fault_class++) begin
        run_march(class_name(fault_class), memory, make_fault(memory, fault_class));
      end
    end

    // Hit-list decoder faults on port B, seen only in backgrounds 4 to 6
    run_march("port B alias", HIT_LIST, PORT_B_ALIAS);
    run_march("port B multiple", HIT_LIST, PORT_B_MULTIPLE);

    run_abort();
    run_march("fault-free after abort", -1, NO_FAULT);

    if (errors != 0) begin
      $fatal(1, "bist_tb: %0d errors in %0d runs", errors, runs);
    end
    $display("bist_tb: PASS, %0d runs", runs);
    $finish;
  end

endmodule
