// ============================================================================
// RM_IHPSG13_2P_256x32_c2_bm_bist.sv
// 256x32 two-port macro with an injected fault, for gate simulation
// ============================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist
  import faulty_sram_pkg::*;
  import fault_plan_pkg::*;
  import gate_bist_pkg::*;
(
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // Fault of this instance
  int     memory = -1;
  fault_t fault  = NO_FAULT;

  initial begin
    memory = memory_of_path($sformatf("%m"));
    if (memory != HIT_LIST) begin
      $fatal(1, "%m: the two-port model matches no hit list");
    end
    claims[memory]++;
    fault = case_fault(case_of_plusargs(), memory);
    $display("%m: %s, %s", memory_name(memory), fault.kind.name());
  end

  // Clocks as selected inside the macro
  logic a_clk;
  logic b_clk;

  assign a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;

  logic array_misuse;

  // The cell array serves both ports on the port A clock. Port B runs on
  // core_clk through the bus clock multiplexer in self-test, and every
  // port B access is checked below to fall in the same time step.
  faulty_sram_2p #(
    .WIDTH (32)
  ) u_ram (
    .clk         (a_clk),
    .a_men       (A_MEN),
    .a_wen       (A_WEN),
    .a_ren       (A_REN),
    .a_addr      (A_ADDR),
    .a_din       (A_DIN),
    .a_dout      (A_DOUT),
    .a_bist_en   (A_BIST_EN),
    .a_bist_men  (A_BIST_MEN),
    .a_bist_wen  (A_BIST_WEN),
    .a_bist_ren  (A_BIST_REN),
    .a_bist_addr (A_BIST_ADDR),
    .a_bist_din  (A_BIST_DIN),
    .b_men       (B_MEN),
    .b_wen       (B_WEN),
    .b_ren       (B_REN),
    .b_addr      (B_ADDR),
    .b_din       (B_DIN),
    .b_dout      (B_DOUT),
    .b_bist_en   (B_BIST_EN),
    .b_bist_men  (B_BIST_MEN),
    .b_bist_wen  (B_BIST_WEN),
    .b_bist_ren  (B_BIST_REN),
    .b_bist_addr (B_BIST_ADDR),
    .b_bist_din  (B_BIST_DIN),
    .fill        (fill),
    .armed       (armed),
    .fault       (fault),
    .misuse      (array_misuse)
  );

  // Port B clock
  realtime a_rise = 0;
  realtime b_rise = 0;
  logic    b_access = 1'b0;

  always @(posedge b_clk) begin
    b_rise = $realtime;
  end

  always @(negedge a_clk) begin
    if (armed && b_access === 1'b1 && b_rise != a_rise) begin
      $display("ERROR %m: port B accessed without its own clock edge at %0t", $time);
      misuse[memory] = 1'b1;
    end
  end

  // Bit masks and pin rules
  always @(posedge a_clk) begin
    logic [31:0] a_mask;
    logic [31:0] b_mask;
    logic        a_write;
    logic        b_write;

    a_rise   = $realtime;
    b_access = B_BIST_EN ? B_BIST_MEN : B_MEN;
    a_mask   = A_BIST_EN ? A_BIST_BM : A_BM;
    b_mask   = B_BIST_EN ? B_BIST_BM : B_BM;
    a_write  = A_BIST_EN ? (A_BIST_MEN && A_BIST_WEN) : (A_MEN && A_WEN);
    b_write  = B_BIST_EN ? (B_BIST_MEN && B_BIST_WEN) : (B_MEN && B_WEN);
    if (armed && ((a_write !== 1'b0 && a_mask !== '1) || (b_write !== 1'b0 && b_mask !== '1))) begin
      $display("ERROR %m: write with bit mask %h/%h at %0t", a_mask, b_mask, $time);
      misuse[memory] = 1'b1;
    end
    if (armed && array_misuse) begin
      misuse[memory] = 1'b1;
    end
  end

endmodule
