// ============================================================================
// compare_lane.sv
// Compare lane with its bank and write-back loop
// ============================================================================

module compare_lane
  import kilsyth_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clock_enable,

  // Bank command for the coming edge
  input  logic [ROW_BITS-1:0]  bank_row,
  input  logic                 bank_read,
  input  logic                 bank_writeback,
  input  logic                 bank_write,
  input  desc_t                bank_data,

  // Pass settings
  input  logic                 pass_start,
  input  logic                 pass_lookup,
  input  logic                 pass_write,
  input  logic                 pass_destage,
  input  logic                 pass_reclaim,
  input  logic [LBA_BITS-1:0]  cmd_start,
  input  logic [LBA_BITS:0]    cmd_end,
  input  logic [LEN_BITS-1:0]  cmd_count,
  input  logic [TAG_BITS-1:0]  cmd_tag,
  input  logic                 ahead_enable,
  input  logic [LBA_BITS+1:0]  ahead_end,
  input  logic [ROT_BITS-1:0]  servo_rot,
  input  logic                 reclaim_select,
  input  logic                 reclaim_clean,
  input  logic                 free_credit,

  // Pipeline control
  input  logic                 stage3_take,
  input  logic [ROW_BITS-1:0]  stage3_row,
  input  logic                 drain,

  // Compare stage
  output logic                 record3,
  output logic                 free3,

  // Classify stage
  output logic                 outbox_valid,
  output record_t              outbox_record,
  output desc_t                desc4,
  output logic                 free4,
  output logic                 dirty4,
  output logic                 tail4,
  output logic                 extend4,
  output logic                 ahead4,
  output logic                 changed4,
  output logic                 free_req4,
  output logic [PAGE_BITS-1:0] free_page4,
  output logic [LEN_BITS-1:0]  free_len4,
  output logic                 best_valid,
  output logic [ROT_BITS-1:0]  best_key,
  output logic [ROW_BITS-1:0]  best_row,

  // Self-test pins of the bank
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [7:0]           bist_addr,
  input  logic [63:0]          bist_din,
  output logic [63:0]          capture_q
);

  // ==========================================================================
  // Bank and read capture
  // ==========================================================================

  logic                bank_men_q;
  logic                bank_wen_q;
  logic                bank_ren_q;
  logic [ROW_BITS-1:0] bank_addr_q;
  desc_t               bank_din_q;
  logic [63:0]         bank_dout;
  logic                writeback4_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men_q  <= 1'b0;
      bank_wen_q  <= 1'b0;
      bank_ren_q  <= 1'b0;
      bank_addr_q <= '0;
      bank_din_q  <= '0;
    end else begin
      bank_men_q  <= bank_read | bank_write | (bank_writeback & writeback4_q);
      bank_wen_q  <= bank_write | (bank_writeback & writeback4_q);
      bank_ren_q  <= bank_read;
      bank_addr_q <= bank_row;
      bank_din_q  <= bank_write ? bank_data : desc4;
    end
  end

  sram_bank u_bank (
    .clk       (clk),
    .men       (bank_men_q),
    .wen       (bank_wen_q),
    .ren       (bank_ren_q),
    .addr      (bank_addr_q),
    .din       (bank_din_q),
    .dout      (bank_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // Sole load of the macro outputs, shared with the self-test collar
  always_ff @(posedge clk) begin
    capture_q <= bank_dout;
  end

  // ==========================================================================
  // Gated pipeline clock
  // ==========================================================================

  logic lane_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  desc_t               stored;
  logic [LBA_BITS:0]   stored_end;
  logic [LBA_BITS:0]   stored_start;

  assign stored       = desc_t'(capture_q);
  assign stored_start = {1'b0, stored.lba};
  assign stored_end   = stored_start + (LBA_BITS+1)'(stored.len);

  desc_t               desc3_q;
  logic [10:0]         end3_q;
  logic [PAGE_BITS-1:0] offset3_q;
  logic                overlap3_q;
  logic                full3_q;
  logic                before3_q;
  logic                beyond3_q;
  logic                ahead3_q;
  logic                extend3_q;
  logic [ROT_BITS-1:0] key3_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap3_q <= 1'b0;
      full3_q    <= 1'b0;
      before3_q  <= 1'b0;
      beyond3_q  <= 1'b0;
      ahead3_q   <= 1'b0;
      extend3_q  <= 1'b0;
    end else begin
      overlap3_q <= stored.valid && stored_start < cmd_end && stored_end > {1'b0, cmd_start};
      full3_q    <= stored.valid && stored.lba <= cmd_start && stored_end >= cmd_end;
      before3_q  <= stored.lba < cmd_start;
      beyond3_q  <= stored_end > cmd_end;
      ahead3_q   <= ahead_enable && stored.valid && {1'b0, stored_start} < ahead_end
                    && stored_end > cmd_end;
      extend3_q  <= stored.valid && stored.dirty
                    && stored_end == {1'b0, cmd_start}
                    && ({1'b0, stored.len} + {1'b0, cmd_count}) <= 11'd1023;
    end
  end

  always_ff @(posedge lane_clk) begin
    desc3_q   <= stored;
    end3_q    <= stored_end[10:0];
    offset3_q <= cmd_start[PAGE_BITS-1:0] - stored.lba[PAGE_BITS-1:0];
    key3_q    <= stored.rot - servo_rot;
  end

  assign record3 = (pass_lookup && overlap3_q) || (pass_write && full3_q);
  assign free3   = !desc3_q.valid && !desc3_q.dirty;

  // ==========================================================================
  // Classify stage
  // ==========================================================================

  logic                head3;
  logic                tail3;
  logic                interior3;
  logic                clean3;
  logic                owed3;
  logic [LBA_BITS-1:0] hit_start;
  logic [10:0]         hit_end;
  logic [LEN_BITS-1:0] hit_len;
  logic [PAGE_BITS-1:0] hit_page;
  record_t             record;
  desc_t               updated;
  logic                rewrite;
  logic                release_pages;
  logic [PAGE_BITS-1:0] free_page4_d;
  logic [LEN_BITS-1:0] free_len4_d;

  assign head3     = overlap3_q && !full3_q && before3_q;
  assign tail3     = overlap3_q && !full3_q && beyond3_q;
  assign interior3 = overlap3_q && !full3_q && !before3_q && !beyond3_q;
  assign clean3    = desc3_q.valid && !desc3_q.dirty;
  assign owed3     = !desc3_q.valid && desc3_q.dirty;

  assign hit_start = before3_q ? cmd_start : desc3_q.lba;
  assign hit_end   = beyond3_q ? cmd_end[10:0] : end3_q;
  assign hit_len   = LEN_BITS'(hit_end - hit_start[10:0]);
  assign hit_page  = desc3_q.page + (before3_q ? offset3_q : '0);

  always_comb begin
    record.head.kind = pass_write ? K_WRITE_HIT : K_READ_HIT;
    record.head.last = 1'b0;
    record.head.tag  = cmd_tag;
    record.head.len  = hit_len;
    record.head.page = hit_page;
    record.lba       = hit_start;
  end

  // New row contents for the write-back slot
  always_comb begin
    updated       = desc3_q;
    rewrite       = 1'b0;
    release_pages = 1'b0;
    free_page4_d  = desc3_q.page;
    free_len4_d   = desc3_q.len;
    if (pass_write) begin
      if (full3_q) begin
        updated.dirty    = 1'b1;
        updated.prefetch = 1'b0;
        rewrite          = 1'b1;
      end else if (head3) begin
        updated.len   = offset3_q[LEN_BITS-1:0];
        rewrite       = 1'b1;
        release_pages = 1'b1;
        free_page4_d  = desc3_q.page + offset3_q;
        free_len4_d   = desc3_q.len - offset3_q[LEN_BITS-1:0];
      end else if (interior3) begin
        updated.valid = 1'b0;
        updated.dirty = 1'b1;
        rewrite       = 1'b1;
      end
    end else if (pass_reclaim && reclaim_select) begin
      // Clean extents only while a threshold is crossed
      if (reclaim_clean && clean3 && desc3_q.prefetch) begin
        updated.prefetch = 1'b0;
        rewrite          = 1'b1;
      end else if ((owed3 || (reclaim_clean && clean3)) && free_credit) begin
        updated       = '0;
        rewrite       = 1'b1;
        release_pages = 1'b1;
      end
    end
  end

  desc_t               desc4_q;
  logic                tail4_q;
  logic                extend4_q;
  logic                ahead4_q;
  logic                free_req4_q;
  logic [PAGE_BITS-1:0] free_page4_q;
  logic [LEN_BITS-1:0] free_len4_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback4_q <= 1'b0;
      tail4_q      <= 1'b0;
      extend4_q    <= 1'b0;
      ahead4_q     <= 1'b0;
      free_req4_q  <= 1'b0;
    end else begin
      writeback4_q <= rewrite;
      tail4_q      <= pass_write && tail3;
      extend4_q    <= pass_write && extend3_q;
      ahead4_q     <= pass_lookup && ahead3_q;
      free_req4_q  <= release_pages;
    end
  end

  always_ff @(posedge lane_clk) begin
    desc4_q      <= updated;
    free_page4_q <= free_page4_d;
    free_len4_q  <= free_len4_d;
  end

  assign desc4      = desc4_q;
  assign free4      = !desc4_q.valid && !desc4_q.dirty;
  assign dirty4     = desc4_q.valid && desc4_q.dirty;
  assign tail4      = tail4_q;
  assign extend4    = extend4_q;
  assign ahead4     = ahead4_q;
  assign changed4   = writeback4_q;
  assign free_req4  = free_req4_q;
  assign free_page4 = free_page4_q;
  assign free_len4  = free_len4_q;

  // ==========================================================================
  // Outbox
  // ==========================================================================

  logic    outbox_valid_q;
  record_t outbox_record_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      outbox_valid_q <= 1'b0;
    end else if (stage3_take && record3) begin
      outbox_valid_q <= 1'b1;
    end else if (drain) begin
      outbox_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (stage3_take && record3) begin
      outbox_record_q <= record;
    end
  end

  assign outbox_valid  = outbox_valid_q;
  assign outbox_record = outbox_record_q;

  // ==========================================================================
  // Destage candidate
  // ==========================================================================

  logic                best_valid_q;
  logic [ROT_BITS-1:0] best_key_q;
  logic [ROW_BITS-1:0] best_row_q;

  // Strictly less, so the first row wins a tie
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid_q <= 1'b0;
      best_key_q   <= '0;
      best_row_q   <= '0;
    end else if (pass_start) begin
      best_valid_q <= 1'b0;
    end else if (pass_destage && stage3_take && desc3_q.valid && desc3_q.dirty
                 && (!best_valid_q || key3_q < best_key_q)) begin
      best_valid_q <= 1'b1;
      best_key_q   <= key3_q;
      best_row_q   <= stage3_row;
    end
  end

  assign best_valid = best_valid_q;
  assign best_key   = best_key_q;
  assign best_row   = best_row_q;

endmodule
