// ============================================================================
// reclaim_kept.sv
// Checkers on rows that a reclaim pass leaves unchanged
// ============================================================================

// ----------------------------------------------------------------------------
// Lane: write-back, tail cut and extension
// ----------------------------------------------------------------------------

// A kept row is one that a reclaim pass read in the selected lane but
// neither dropped nor cleared of its prefetch flag. Its stage-4 copy
// (desc4) must never reach the bank or the tail and extension flags.
module lane_kept_check (
  input logic clk,
  input logic lane_clk,
  input logic rst_n,
  input logic pass_write,
  input logic pass_reclaim,
  input logic reclaim_select,
  input logic rewrite,
  input logic bank_write,
  input logic bank_men_q,
  input logic bank_wen_q,
  input logic writeback4_q,
  input logic tail4_q,
  input logic extend4_q
);

  logic kept_q;
  logic din_kept_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_q <= 1'b0;
    end else begin
      kept_q <= pass_reclaim && reclaim_select && !pass_write && !rewrite;
    end
  end

  // The bank takes desc4 into its data register whenever no new row is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      din_kept_q <= 1'b0;
    end else begin
      din_kept_q <= kept_q && !bank_write;
    end
  end

  always_comb begin
    kept_not_written_back: assert (!(kept_q && writeback4_q));
    kept_not_in_bank:      assert (!(din_kept_q && bank_men_q && bank_wen_q));
    kept_not_merged:       assert (!(kept_q && (tail4_q || extend4_q)));
  end

endmodule

// ----------------------------------------------------------------------------
// Sequencer: destage capture
// ----------------------------------------------------------------------------

// The merge also takes desc4 of one lane for the destage capture. No lane
// may then still hold a row of a reclaim pass. The shadow runs on its own
// copy of the lane clock gate, with the test enable low as in the engine.
module pass_kept_check
  import kilsyth_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [3:0]           state_q,
  input logic                 lane_enable_q,
  input logic                 kind_write_q,
  input logic                 kind_destage_q,
  input logic                 kind_reclaim_q,
  input logic                 issue_done_q,
  input logic                 start_pass,
  input logic                 start_error,
  input logic [LANES-1:0]     reclaim_select,
  input logic                 capture_now,
  input logic [LANE_BITS-1:0] capture_lane
);

  // Codes in the order of the sequencer's state_t
  localparam logic [3:0] IDLE           = 4'd2;
  localparam logic [3:0] SWEEP          = 4'd3;
  localparam logic [3:0] DESTAGE_REDUCE = 4'd8;
  localparam logic [3:0] DESTAGE_READ   = 4'd9;
  localparam logic [3:0] DESTAGE_WRITE  = 4'd10;

  logic             lane_clk;
  logic [LANES-1:0] reclaim_row_q;
  logic             pass_edge_q;
  logic             destaging;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_enable_q),
    .test_enable (1'b0),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      reclaim_row_q <= '0;
    end else begin
      reclaim_row_q <= (kind_reclaim_q && !kind_write_q) ? reclaim_select : '0;
    end
  end

  // A lane edge has passed since the pass started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_edge_q <= 1'b0;
    end else if (state_q == IDLE && (start_pass || start_error)) begin
      pass_edge_q <= 1'b0;
    end else if (lane_enable_q) begin
      pass_edge_q <= 1'b1;
    end
  end

  assign destaging = state_q == DESTAGE_REDUCE || state_q == DESTAGE_READ || state_q == DESTAGE_WRITE;

  // A lane number past the last selects no lane in the merge
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_comb begin
      if (capture_now && capture_lane == LANE_BITS'(lane)) begin
        no_reclaim_capture: assert (!reclaim_row_q[lane]);
      end
    end
  end

  always_comb begin
    // Invariants for the induction
    known_state:       assert (state_q <= 4'd11);
    idle_gated:        assert (state_q > IDLE || !lane_enable_q);
    sweep_clocked:     assert (state_q != SWEEP || lane_enable_q);
    destage_kind:      assert (!destaging || (kind_destage_q && !kind_reclaim_q));
    destage_clocked:   assert (!destaging || (lane_enable_q && pass_edge_q));
    issued_clocked:    assert (!(state_q == SWEEP && issue_done_q) || pass_edge_q);
    one_kind:          assert (!(kind_destage_q && kind_reclaim_q));
    stale_rows_gone:   assert (!(pass_edge_q && !kind_reclaim_q && reclaim_row_q != '0));
  end

endmodule

// ----------------------------------------------------------------------------
// Engine: functional mode from a reset
// ----------------------------------------------------------------------------

module engine_start (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    functional: assume (!scan_en);
    if (!started_q) begin
      reset_first: assume (!rst_n);
    end
  end

endmodule
