// ============================================================================
// gate_sram_1p.sv
// Single-port SRAM model with a fault, kit pin names
// ============================================================================

module gate_sram_1p
  import faulty_sram_pkg::*;
  import fault_plan_pkg::*;
  import gate_bist_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic             A_CLK,
  input  logic             A_MEN,
  input  logic             A_WEN,
  input  logic             A_REN,
  input  logic [7:0]       A_ADDR,
  input  logic [WIDTH-1:0] A_DIN,
  input  logic             A_DLY,
  output logic [WIDTH-1:0] A_DOUT,
  input  logic [WIDTH-1:0] A_BM,
  input  logic             A_BIST_CLK,
  input  logic             A_BIST_EN,
  input  logic             A_BIST_MEN,
  input  logic             A_BIST_WEN,
  input  logic             A_BIST_REN,
  input  logic [7:0]       A_BIST_ADDR,
  input  logic [WIDTH-1:0] A_BIST_DIN,
  input  logic [WIDTH-1:0] A_BIST_BM
);

  // Fault of this instance
  int     memory = -1;
  fault_t fault  = NO_FAULT;

  initial begin
    memory = memory_of_path($sformatf("%m"));
    if (memory < 0 || width_of(memory) != WIDTH) begin
      $fatal(1, "%m: no memory of width %0d matches this instance", WIDTH);
    end
    claims[memory]++;
    fault = case_fault(case_of_plusargs(), memory);
    $display("%m: %s, %s", memory_name(memory), fault.kind.name());
  end

  // Clock as selected inside the macro
  logic clk;

  assign clk = A_BIST_EN ? A_BIST_CLK : A_CLK;

  logic array_misuse;

  faulty_sram_1p #(
    .WIDTH (WIDTH)
  ) u_ram (
    .clk       (clk),
    .men       (A_MEN),
    .wen       (A_WEN),
    .ren       (A_REN),
    .addr      (A_ADDR),
    .din       (A_DIN),
    .dout      (A_DOUT),
    .bist_en   (A_BIST_EN),
    .bist_men  (A_BIST_MEN),
    .bist_wen  (A_BIST_WEN),
    .bist_ren  (A_BIST_REN),
    .bist_addr (A_BIST_ADDR),
    .bist_din  (A_BIST_DIN),
    .fill      (fill),
    .armed     (armed),
    .fault     (fault),
    .misuse    (array_misuse)
  );

  // The cell array has no bit mask, so every write must use all bits
  always @(posedge clk) begin
    logic [WIDTH-1:0] mask;
    logic             write;

    mask  = A_BIST_EN ? A_BIST_BM : A_BM;
    write = A_BIST_EN ? (A_BIST_MEN && A_BIST_WEN) : (A_MEN && A_WEN);
    if (armed && write !== 1'b0 && mask !== '1) begin
      $display("ERROR %m: write with bit mask %h at %0t", mask, $time);
      misuse[memory] = 1'b1;
    end
    if (armed && array_misuse) begin
      misuse[memory] = 1'b1;
    end
  end

endmodule
