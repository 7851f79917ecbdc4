// ============================================================================
// spi_port.sv
// SPI slave frame decoder and register request
// ============================================================================

module spi_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // SPI pins
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Register request
  output logic        req_toggle,
  output logic        req_write,
  output logic [6:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [15:0] rdata
);

  localparam logic [4:0] ADDRESS_BIT = 5'd7;
  localparam logic [4:0] TURN_BIT    = 5'd15;
  localparam logic [4:0] LAST_BIT    = 5'd23;
  localparam logic [4:0] FRAME_DONE  = 5'd24;

  logic        frame_rst_n;
  logic        started_q;
  logic        miso_rst_n;
  logic [4:0]  bit_count_q;
  logic [22:0] shift_q;
  logic [22:0] shift_next;
  logic        running_q;
  logic        read_frame_q;
  logic        ack_seen;
  logic        read_request;
  logic        write_request;
  logic        load_rdata;
  logic        toggle_q;
  logic        write_q;
  logic [6:0]  addr_q;
  logic [15:0] wdata_q;
  logic        miso_q;

  // ---------------------------------------------------------------------------
  // Frame
  // ---------------------------------------------------------------------------

  // Bit k of the frame (from 1) arrives at the edge where bit_count_q is k-1,
  // and frame bit 1 then sits in shift_q[k-2]. The read flag is kept apart
  // because the read data overwrites it in the shift register.
  assign frame_rst_n   = ~spi_cs_n;
  assign read_request  = running_q & (bit_count_q == ADDRESS_BIT) &  shift_q[6];
  assign write_request = running_q & (bit_count_q == LAST_BIT)    & ~read_frame_q;
  assign load_rdata    = (bit_count_q == TURN_BIT) & read_frame_q & (ack_seen == toggle_q);

  always_comb begin
    shift_next = {shift_q[21:0], spi_mosi};
    if (load_rdata) begin
      shift_next[15:0] = rdata;
    end
  end

  // Frame kind, taken from the address byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_frame_q <= 1'b0;
    end else if (bit_count_q == ADDRESS_BIT) begin
      read_frame_q <= shift_q[6];
    end
  end

  // Out of reset for a whole edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  // Bit counter and shift register
  // A frame that meets the SPI reset after its first bit is dropped by
  // jumping to the end count. The first bits are exempt because the reset
  // synchronizer releases on the first two edges after rst_n rises, and
  // those edges start the first frame after a reset.
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count_q <= 5'd0;
      shift_q     <= 23'd0;
    end else begin
      shift_q <= shift_next;
      if (!running_q && bit_count_q >= 5'd3) begin
        bit_count_q <= FRAME_DONE;
      end else if (bit_count_q != FRAME_DONE) begin
        bit_count_q <= bit_count_q + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register request
  // ---------------------------------------------------------------------------

  // Acknowledge synchronizer
  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // Held request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
      write_q  <= 1'b0;
      addr_q   <= 7'd0;
      wdata_q  <= 16'd0;
    end else if (read_request) begin
      toggle_q <= ~toggle_q;
      write_q  <= 1'b0;
      addr_q   <= {shift_q[5:0], spi_mosi};
    end else if (write_request) begin
      toggle_q <= ~toggle_q;
      write_q  <= 1'b1;
      addr_q   <= shift_q[21:15];
      wdata_q  <= {shift_q[14:0], spi_mosi};
    end
  end

  assign req_toggle = toggle_q;
  assign req_write  = write_q;
  assign req_addr   = addr_q;
  assign req_wdata  = wdata_q;

  // ---------------------------------------------------------------------------
  // MISO
  // ---------------------------------------------------------------------------

  // Frame started
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      started_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
    end
  end

  // MISO is a push-pull pin, held low between frames, in reset and up to the
  // first falling edge of a frame, so a frame never starts with the last
  // frame's bit. The clear is released by the first rising edge rather than
  // by spi_cs_n, which may change up to the falling edge, and scan mode keeps
  // that flop out of the clear.
  assign miso_rst_n = rst_n & (started_q | scan_mode);

  always_ff @(negedge clk or negedge miso_rst_n) begin
    if (!miso_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= shift_q[15];
    end
  end

  assign spi_miso = miso_q;

endmodule
