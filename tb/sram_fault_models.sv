// ============================================================================
// sram_fault_models.sv
// Kit SRAM models with a fault the bench can arm
// ============================================================================

// Each macro is the kit's behavioural core, unchanged, with one fault laid on
// its cell array. The kit's core takes writes on the rising clock edge, so the
// fault acts on the falling edge, before the next read. A write-through read
// still returns the written data, as the kit's core gives it.

// ============================================================================
// Single port
// ============================================================================

module sram_fault_1p #(
  parameter int WIDTH = 64
) (
  input  wire             A_CLK,
  input  wire             A_MEN,
  input  wire             A_WEN,
  input  wire             A_REN,
  input  wire [7:0]       A_ADDR,
  input  wire [WIDTH-1:0] A_DIN,
  input  wire             A_DLY,
  output wire [WIDTH-1:0] A_DOUT,
  input  wire [WIDTH-1:0] A_BM,
  input  wire             A_BIST_CLK,
  input  wire             A_BIST_EN,
  input  wire             A_BIST_MEN,
  input  wire             A_BIST_WEN,
  input  wire             A_BIST_REN,
  input  wire [7:0]       A_BIST_ADDR,
  input  wire [WIDTH-1:0] A_BIST_DIN,
  input  wire [WIDTH-1:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (8)
  ) i_core (.*);

  wire clk = A_BIST_EN ? A_BIST_CLK : A_CLK;

  int                          memory = -1;
  sram_fault_pkg::sram_fault_t last   = sram_fault_pkg::NO_FAULT;
  logic                        aggressor_q = 1'b0;

  initial begin
    memory = sram_fault_pkg::memory_of_path($sformatf("%m"));
    if (memory >= 0)
      sram_fault_pkg::claims[memory]++;
  end

  always @(negedge clk) begin
    sram_fault_pkg::sram_fault_t fault;
    logic                        aggressor;

    if (memory >= 0) begin
      fault     = sram_fault_pkg::faults[memory];
      aggressor = i_core.memory[fault.aggressor_address][fault.aggressor_bit];
      if (fault != last)
        aggressor_q = aggressor;
      if (fault.kind != sram_fault_pkg::FAULT_NONE)
        i_core.memory[fault.address][fault.bit_index] = sram_fault_pkg::victim_after(
          fault, i_core.memory[fault.address][fault.bit_index], aggressor_q, aggressor);
      aggressor_q = aggressor;
      last        = fault;
    end
  end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  sram_fault_1p #(
    .WIDTH (64)
  ) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  sram_fault_1p #(
    .WIDTH (16)
  ) u_model (.*);

endmodule

// ============================================================================
// Two ports
// ============================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_core (.*);

  // The fault acts on port A's clock alone. That is enough in the self-test,
  // where both ports run on core_clk.
  wire clk = A_BIST_EN ? A_BIST_CLK : A_CLK;

  int                          memory = -1;
  sram_fault_pkg::sram_fault_t last   = sram_fault_pkg::NO_FAULT;
  logic                        aggressor_q = 1'b0;

  initial begin
    memory = sram_fault_pkg::memory_of_path($sformatf("%m"));
    if (memory >= 0)
      sram_fault_pkg::claims[memory]++;
  end

  always @(negedge clk) begin
    sram_fault_pkg::sram_fault_t fault;
    logic                        aggressor;

    if (memory >= 0) begin
      fault     = sram_fault_pkg::faults[memory];
      aggressor = i_core.mem_arr[fault.aggressor_address][fault.aggressor_bit];
      if (fault != last)
        aggressor_q = aggressor;
      if (fault.kind != sram_fault_pkg::FAULT_NONE)
        i_core.mem_arr[fault.address][fault.bit_index] = sram_fault_pkg::victim_after(
          fault, i_core.mem_arr[fault.address][fault.bit_index], aggressor_q, aggressor);
      aggressor_q = aggressor;
      last        = fault;
    end
  end

endmodule
