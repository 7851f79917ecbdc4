// ============================================================================
// ports_tb.sv
// Unit testbench for the bus, SPI and register ports
// ============================================================================

module ports_tb;
  import kilsyth_pkg::*;

  // ---------------------------------------------------------------------------
  // Pins and clocks
  // ---------------------------------------------------------------------------

  localparam realtime CORE_HALF = 3.75ns;
  localparam realtime BUS_HALF  = 10ns;
  localparam realtime SCK_HALF  = 25ns;

  logic       core_clk     = 1'b0;
  logic       bus_clk      = 1'b0;
  logic       spi_sck      = 1'b0;
  logic       rst_n;
  logic       bist_mode    = 1'b0;
  logic       scan_mode    = 1'b0;
  logic [7:0] cmd_data     = 8'd0;
  logic       cmd_valid    = 1'b0;
  logic       cmd_ready;
  logic [7:0] res_data;
  logic       res_valid;
  logic       res_ready    = 1'b0;
  logic       spi_cs_n     = 1'b1;
  logic       spi_mosi     = 1'b0;
  logic       spi_miso;
  logic [6:0] servo_pos    = 7'd0;
  logic       servo_strobe = 1'b0;

  bit bus_running = 1'b1;

  always #(CORE_HALF) core_clk = ~core_clk;

  // The bus clock finishes its high phase before it stops.
  always begin
    #(BUS_HALF);
    if (bus_running || bus_clk) begin
      bus_clk = ~bus_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Units under test, wired as in the core
  // ---------------------------------------------------------------------------

  logic        bus_clk_g;
  logic        spi_clk_g;
  logic        core_rst_n;
  logic        engine_rst_n;
  logic        bus_rst_n;
  logic        spi_rst_n;

  logic        init_done = 1'b0;
  logic        cmd_push;
  cmd_t        cmd_push_data;
  logic [2:0]  cmd_space;
  logic        cmd_pop = 1'b0;
  logic        cmd_empty;
  cmd_t        cmd_head;

  logic        hl_push = 1'b0;
  logic [31:0] hl_data = 32'd0;
  logic [8:0]  hl_space;
  logic        record_ready;
  logic        word_read;
  logic [31:0] b_dout;
  logic [31:0] capture_q;
  logic [31:0] a_dout;

  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic [15:0] rdata;

  logic [9:0]  prefetch_depth;
  logic [9:0]  sectors_per_track;
  logic [11:0] destage_thresh;
  logic [12:0] reclaim_pages;
  logic [11:0] reclaim_slots;
  logic        lookup_max_clear;
  logic        write_max_clear;

  logic [6:0]  servo_rot;
  logic [7:0]  scan_out;

  logic [MACROS-1:0][15:0] bist_result;

  localparam logic [12:0] FREE_PAGES    = 13'd4096;
  localparam logic [11:0] FREE_SLOTS    = 12'd2048;
  localparam logic [11:0] DIRTY_EXTENTS = 12'd17;
  localparam logic [15:0] COMMANDS      = 16'h1234;
  localparam logic [15:0] LOOKUP_MAX    = 16'd211;
  localparam logic [15:0] WRITE_MAX     = 16'd402;
  localparam logic [15:0] BIST_CYCLES   = 16'd18012;

  for (genvar k = 0; k < MACROS; k++) begin : g_result
    assign bist_result[k] = 16'h8000 | 16'(k * 3);
  end

  clk_rst u_clk_rst (
    .core_clk     (core_clk),
    .bus_clk      (bus_clk),
    .spi_sck      (spi_sck),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .bist_mode    (bist_mode),
    .bus_clk_g    (bus_clk_g),
    .spi_clk_g    (spi_clk_g),
    .core_rst_n   (core_rst_n),
    .engine_rst_n (engine_rst_n),
    .bus_rst_n    (bus_rst_n),
    .spi_rst_n    (spi_rst_n)
  );

  cmd_port u_cmd_port (
    .clk       (bus_clk_g),
    .rst_n     (bus_rst_n),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .init_done (init_done),
    .push      (cmd_push),
    .push_data (cmd_push_data),
    .space     (cmd_space)
  );

  cmd_fifo u_cmd_fifo (
    .bus_clk   (bus_clk_g),
    .bus_rst_n (bus_rst_n),
    .push      (cmd_push),
    .push_data (cmd_push_data),
    .space     (cmd_space),
    .clk       (core_clk),
    .rst_n     (engine_rst_n),
    .cmd_pop   (cmd_pop),
    .cmd_empty (cmd_empty),
    .cmd_data  (cmd_head)
  );

  hit_list u_hit_list (
    .clk          (core_clk),
    .rst_n        (engine_rst_n),
    .push         (hl_push),
    .data         (hl_data),
    .space        (hl_space),
    .bus_clk      (bus_clk_g),
    .bus_rst_n    (bus_rst_n),
    .record_ready (record_ready),
    .word_read    (word_read),
    .b_dout       (b_dout),
    .a_bist_en    (1'b0),
    .a_bist_men   (1'b0),
    .a_bist_wen   (1'b0),
    .a_bist_ren   (1'b0),
    .a_bist_addr  (8'd0),
    .a_bist_din   (32'd0),
    .a_dout       (a_dout),
    .b_bist_en    (1'b0),
    .b_bist_men   (1'b0),
    .b_bist_wen   (1'b0),
    .b_bist_ren   (1'b0),
    .b_bist_addr  (8'd0),
    .b_bist_din   (32'd0)
  );

  res_port u_res_port (
    .clk          (bus_clk_g),
    .rst_n        (bus_rst_n),
    .record_ready (record_ready),
    .word_read    (word_read),
    .b_dout       (b_dout),
    .capture_q    (capture_q),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready)
  );

  spi_port u_spi (
    .clk         (spi_clk_g),
    .rst_n       (spi_rst_n),
    .scan_mode   (1'b0),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .rdata       (rdata)
  );

  reg_file u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .req_toggle        (req_toggle),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack_toggle        (ack_toggle),
    .rdata             (rdata),
    .prefetch_depth    (prefetch_depth),
    .sectors_per_track (sectors_per_track),
    .destage_thresh    (destage_thresh),
    .reclaim_pages     (reclaim_pages),
    .reclaim_slots     (reclaim_slots),
    .lookup_max_clear  (lookup_max_clear),
    .write_max_clear   (write_max_clear),
    .init_done         (init_done),
    .busy              (1'b1),
    .free_pages        (FREE_PAGES),
    .free_slots        (FREE_SLOTS),
    .dirty_extents     (DIRTY_EXTENTS),
    .commands          (COMMANDS),
    .lookup_max        (LOOKUP_MAX),
    .write_max         (WRITE_MAX),
    .bist_mode         (bist_mode),
    .bist_done         (1'b1),
    .bist_fail         (1'b0),
    .bist_cycles       (BIST_CYCLES),
    .bist_result       (bist_result)
  );

  servo_sampler u_servo (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .servo_pos    (servo_pos),
    .servo_strobe (servo_strobe),
    .servo_rot    (servo_rot)
  );

  scan_ports u_scan (
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------

  int errors  = 0;
  int flushes = 0;

  cmd_t     sent_commands [$];
  record_t  core_records  [$];
  bit [7:0] expected_bytes[$];

  int commands_taken  = 0;
  int records_pushed  = 0;
  int bytes_received  = 0;
  int lookup_clears   = 0;
  int write_clears    = 0;
  int toggles_seen    = 0;
  bit space_hit_zero  = 1'b0;

  task automatic fail(input string what);
    errors++;
    $error("%t: %s", $realtime, what);
  endtask

  // Everything in flight is lost when a domain resets.
  task automatic flush();
    flushes++;
    sent_commands.delete();
    core_records.delete();
    expected_bytes.delete();
  endtask

  always @(negedge rst_n) flush();
  always @(posedge bist_mode) flush();

  // ---------------------------------------------------------------------------
  // Core stand-in: initialization, command pops and record pushes
  // ---------------------------------------------------------------------------

  localparam int INIT_CYCLES = 40;

  bit pop_enable = 1'b1;
  bit init_hold  = 1'b0;
  bit push_slow  = 1'b0;
  int init_count = 0;
  bit second_word = 1'b0;

  function automatic record_t answer(input cmd_t command);
    record_t record;
    record.head.kind = command.write ? K_WRITE_HIT : K_READ_HIT;
    record.head.last = 1'b1;
    record.head.tag  = command.tag;
    record.head.len  = command.count;
    record.head.page = command.lba[11:0] ^ 12'hA5A;
    record.lba       = command.lba;
    return record;
  endfunction

  task automatic expect_record(input record_t record);
    bit [63:0] bytes;
    bytes = {record.lba, record.head};
    for (int i = 0; i < 8; i++) begin
      expected_bytes.push_back(bytes[8*i +: 8]);
    end
  endtask

  // Decisions are made 1 ns after each core edge and take effect at the next.
  always @(posedge core_clk) begin
    #1ns;
    cmd_pop = 1'b0;
    hl_push = 1'b0;
    if (!engine_rst_n) begin
      init_count  = 0;
      init_done   = 1'b0;
      second_word = 1'b0;
    end else begin
      if (init_count < INIT_CYCLES) begin
        init_count++;
      end
      init_done = (init_count == INIT_CYCLES) && !init_hold;

      if (pop_enable && !cmd_empty && core_records.size() < 4) begin
        cmd_pop = 1'b1;
        if (sent_commands.size() == 0) begin
          fail($sformatf("command %h popped but none was sent", cmd_head));
        end else begin
          if (cmd_head !== sent_commands[0]) begin
            fail($sformatf("command %h popped, %h expected", cmd_head, sent_commands[0]));
          end
          void'(sent_commands.pop_front());
        end
        commands_taken++;
        core_records.push_back(answer(cmd_head));
      end

      if (hl_space == 9'd0) begin
        space_hit_zero = 1'b1;
      end
      if (hl_space > 9'd256) begin
        fail($sformatf("hit list space %0d", hl_space));
      end
      if (core_records.size() > 0 && hl_space != 9'd0 && !(push_slow && $urandom_range(3) != 0)) begin
        hl_push = 1'b1;
        if (!second_word) begin
          hl_data = core_records[0].head;
        end else begin
          hl_data = core_records[0].lba;
          expect_record(core_records[0]);
          void'(core_records.pop_front());
          records_pushed++;
        end
        second_word = !second_word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Command bus driver
  // ---------------------------------------------------------------------------

  int command_gaps = 0;

  function automatic cmd_t random_command();
    cmd_t command;
    command.lba   = $urandom;
    command.count = 10'($urandom_range(1, 1023));
    command.write = 1'($urandom_range(1));
    command.tag   = 5'($urandom_range(31));
    return command;
  endfunction

  // Returns early when a reset flushes the traffic.
  task automatic send_command(input cmd_t command);
    bit [47:0] bytes;
    bit        ready_seen;
    int        epoch;
    epoch = flushes;
    bytes = {command.tag, command.write, command.count[9:8], command.count[7:0], command.lba};
    for (int i = 0; i < 6; i++) begin
      if (command_gaps > 0) begin
        repeat ($urandom_range(command_gaps)) begin
          cmd_valid = 1'b0;
          @(posedge bus_clk_g);
          #2ns;
        end
      end
      cmd_valid = 1'b1;
      cmd_data  = bytes[8*i +: 8];
      do begin
        ready_seen = cmd_ready;
        @(posedge bus_clk_g);
        #2ns;
        if (flushes != epoch) begin
          cmd_valid = 1'b0;
          return;
        end
      end while (!ready_seen);
    end
    cmd_valid = 1'b0;
    sent_commands.push_back(command);
  endtask

  // Stops at a reset, which drops the rest of the batch.
  // Starts 2 ns after a bus edge, clear of the edge itself.
  task automatic send_commands(input int count);
    int epoch;
    @(posedge bus_clk_g);
    #2ns;
    epoch = flushes;
    for (int n = 0; n < count && flushes == epoch; n++) begin
      send_command(random_command());
    end
  endtask

  // ---------------------------------------------------------------------------
  // Result bus monitor
  // ---------------------------------------------------------------------------

  int  ready_percent = 100;
  bit  valid_before  = 1'b0;
  bit  ready_before  = 1'b0;
  bit  [7:0] data_before;
  int  monitor_epoch = 0;

  always @(posedge bus_clk_g) begin
    #2ns;
    if (!bus_rst_n) begin
      if (res_valid !== 1'b0) fail("res_valid high in reset");
      if (cmd_ready !== 1'b0) fail("cmd_ready high in reset");
    end else if (cmd_space == 3'd0 && cmd_ready !== 1'b0) begin
      fail("cmd_ready high with four commands in the FIFO");
    end
    if (flushes != monitor_epoch || !bus_rst_n) begin
      monitor_epoch = flushes;
    end else if (valid_before && ready_before) begin
      bytes_received++;
      if (expected_bytes.size() == 0) begin
        fail($sformatf("result byte %h not expected", data_before));
      end else begin
        if (data_before !== expected_bytes[0]) begin
          fail($sformatf("result byte %h, %h expected", data_before, expected_bytes[0]));
        end
        void'(expected_bytes.pop_front());
      end
    end else if (valid_before) begin
      if (res_valid !== 1'b1 || res_data !== data_before) begin
        fail("result byte changed while res_ready was low");
      end
    end
    valid_before = res_valid;
    data_before  = res_data;
    res_ready    = ($urandom_range(99) < ready_percent);
    ready_before = res_ready;
  end

  // ---------------------------------------------------------------------------
  // Register and pin monitors
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (lookup_max_clear) lookup_clears++;
    if (write_max_clear)  write_clears++;
  end

  always @(req_toggle) toggles_seen++;

  // MISO may change only after a falling edge of the SPI clock.
  always @(spi_miso) begin
    if (spi_rst_n && spi_sck !== 1'b0) fail("spi_miso changed while spi_sck was high");
  end

  // MISO is driven low whenever the port is deselected.
  always @(spi_cs_n or spi_miso) begin
    #0.1ns;
    if (spi_cs_n === 1'b1 && spi_miso !== 1'b0) fail("spi_miso not low with spi_cs_n high");
  end

  // Falls of cmd_ready between the bytes of a command
  // Sampled 3 ns after the edge, once the driver has set up the next byte.
  int byte_position     = 0;
  int mid_command_falls = 0;
  bit ready_last        = 1'b0;
  bit accept_next       = 1'b0;

  always @(posedge bus_clk_g) begin
    #3ns;
    if (!bus_rst_n) begin
      byte_position = 0;
      accept_next   = 1'b0;
    end else begin
      if (accept_next) begin
        byte_position = (byte_position + 1) % 6;
      end
      if (ready_last && !cmd_ready && byte_position != 0) begin
        mid_command_falls++;
      end
      accept_next = cmd_valid && cmd_ready;
    end
    ready_last = cmd_ready;
  end

  // cmd_ready rises at most 4 bus cycles after init_done.
  int ready_wait = 0;
  always @(posedge bus_clk) begin
    if (init_done && bus_rst_n && !cmd_ready && cmd_space != 3'd0 && !init_hold) begin
      ready_wait++;
      if (ready_wait > 4) fail("cmd_ready late after init_done");
    end else begin
      ready_wait = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // SPI master, mode 0
  // ---------------------------------------------------------------------------

  // Shifts out the first bit_count bits of frame, MSB first, and returns the
  // bits read on MISO. A short count ends the frame early.
  task automatic spi_frame(input bit [31:0] frame, input int bit_count, output bit [31:0] received);
    received = 32'd0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #(SCK_HALF);
    for (int i = 0; i < bit_count; i++) begin
      spi_sck  = 1'b1;
      received = {received[30:0], spi_miso};
      #(SCK_HALF);
      spi_sck  = 1'b0;
      if (i < 31) spi_mosi = frame[30 - i];
      #(SCK_HALF);
    end
    spi_cs_n = 1'b1;
    #100ns;
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [15:0] value);
    bit [31:0] received;
    spi_frame({1'b0, addr, value, 8'd0}, 24, received);
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [15:0] value);
    bit [31:0] received;
    spi_frame({1'b1, addr, 24'd0}, 32, received);
    value = received[15:0];
  endtask

  task automatic check_register(input logic [6:0] addr, input logic [15:0] expected);
    logic [15:0] value;
    spi_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, %h expected", addr, value, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((sent_commands.size() != 0 || core_records.size() != 0 || expected_bytes.size() != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic not drained: %0d commands, %0d records, %0d bytes left",
                     sent_commands.size(), core_records.size(), expected_bytes.size()));
    end
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (!cmd_ready && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!cmd_ready) fail("cmd_ready did not rise");
  endtask

  task automatic push_burst(input int count);
    record_t record;
    for (int n = 0; n < count; n++) begin
      record.head.kind = K_DESTAGE;
      record.head.last = 1'b1;
      record.head.tag  = 5'd0;
      record.head.len  = 10'(n + 1);
      record.head.page = 12'(n * 7);
      record.lba       = 32'hC000_0000 + n;
      core_records.push_back(record);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  logic [15:0] value;
  bit   [31:0] received;
  int          taken_before;
  int          toggles_before;
  int          bytes_before;
  int          clears_before;

  initial begin
    #(1ns);
    rst_n = 1'b0;
    #(5us);

    // First cycle after reset
    // A command byte is offered across the release, and an SPI read starts
    // right after it on the edges that release the SPI reset.
    cmd_valid = 1'b1;
    cmd_data  = 8'h11;
    #(100ns);
    rst_n = 1'b1;
    #(10ns);
    fork
      send_commands(3);
      check_register(R_ID, CHIP_ID);
      begin
        wait (bus_rst_n === 1'b1);
        @(posedge bus_clk_g);
        if (cmd_valid !== 1'b1 || cmd_ready !== 1'b0) fail("byte offered after reset was not held back");
      end
    join
    wait_drained(2000);
    $display("reset release: %0d commands, %0d bytes", commands_taken, bytes_received);

    // Register map
    check_register(R_STATUS,         16'h0015);
    check_register(R_PREFETCH_DEPTH, 16'd64);
    check_register(R_SECTORS_TRACK,  16'd256);
    check_register(R_DESTAGE_THRESH, 16'd256);
    check_register(R_RECLAIM_PAGES,  16'd256);
    check_register(R_RECLAIM_SLOTS,  16'd64);
    check_register(R_FREE_PAGES,     16'(FREE_PAGES));
    check_register(R_FREE_SLOTS,     16'(FREE_SLOTS));
    check_register(R_DIRTY_EXTENTS,  16'(DIRTY_EXTENTS));
    check_register(R_COMMANDS,       COMMANDS);
    check_register(R_LOOKUP_MAX,     LOOKUP_MAX);
    check_register(R_WRITE_MAX,      WRITE_MAX);
    check_register(R_BIST_CYCLES,    BIST_CYCLES);
    for (int k = 0; k < MACROS; k++) begin
      check_register(R_BIST_RESULT + 7'(k), bist_result[k]);
    end
    check_register(7'h07, 16'd0);
    check_register(7'h0E, 16'd0);
    check_register(7'h1A, 16'd0);
    check_register(7'h7F, 16'd0);

    // SPI writes and reads back to back
    spi_write(R_PREFETCH_DEPTH, 16'hFFFF);
    check_register(R_PREFETCH_DEPTH, 16'h03FF);
    spi_write(R_SECTORS_TRACK, 16'h0123);
    spi_write(R_DESTAGE_THRESH, 16'hF456);
    spi_write(R_RECLAIM_PAGES, 16'hFFFF);
    spi_write(R_RECLAIM_SLOTS, 16'h0ABC);
    check_register(R_SECTORS_TRACK,  16'h0123);
    check_register(R_DESTAGE_THRESH, 16'h0456);
    check_register(R_RECLAIM_PAGES,  16'h1FFF);
    check_register(R_RECLAIM_SLOTS,  16'h0ABC);
    if (prefetch_depth !== 10'h3FF || sectors_per_track !== 10'h123 || destage_thresh !== 12'h456 ||
        reclaim_pages !== 13'h1FFF || reclaim_slots !== 12'hABC) begin
      fail($sformatf("settings outputs %h %h %h %h %h do not follow the writes", prefetch_depth,
                     sectors_per_track, destage_thresh, reclaim_pages, reclaim_slots));
    end
    spi_write(R_ID, 16'h0000);
    spi_write(R_FREE_PAGES, 16'h0000);
    check_register(R_ID, CHIP_ID);
    check_register(R_FREE_PAGES, 16'(FREE_PAGES));
    clears_before = lookup_clears;
    spi_write(R_LOOKUP_MAX, 16'h0000);
    spi_write(R_WRITE_MAX, 16'h5555);
    spi_write(R_WRITE_MAX, 16'h0000);
    if (lookup_clears != clears_before + 1 || write_clears != 2) begin
      fail($sformatf("clear pulses: lookup %0d, write %0d", lookup_clears - clears_before, write_clears));
    end

    // Frames cut short by spi_cs_n
    toggles_before = toggles_seen;
    spi_frame({1'b0, R_PREFETCH_DEPTH, 16'h0005, 8'd0}, 23, received);
    spi_frame({1'b0, R_PREFETCH_DEPTH, 16'h0006, 8'd0}, 5, received);
    if (toggles_seen != toggles_before) fail("a cut write frame made a request");
    spi_frame({1'b1, R_ID, 24'd0}, 12, received);
    spi_frame({1'b1, R_SECTORS_TRACK, 24'd0}, 20, received);
    check_register(R_PREFETCH_DEPTH, 16'h03FF);
    check_register(R_ID, CHIP_ID);
    spi_write(R_PREFETCH_DEPTH, 16'd64);
    check_register(R_PREFETCH_DEPTH, 16'd64);
    $display("registers and SPI frames done");

    // Command bytes with gaps
    command_gaps = 3;
    ready_percent = 70;
    send_commands(20);
    wait_drained(4000);
    command_gaps = 0;
    ready_percent = 100;
    send_commands(20);
    wait_drained(4000);
    $display("commands with gaps: %0d taken, %0d bytes", commands_taken, bytes_received);

    // FIFO full
    pop_enable = 1'b0;
    taken_before = commands_taken;
    fork
      send_commands(6);
      begin
        wait_core(400);
        if (sent_commands.size() != 4) begin
          fail($sformatf("%0d commands entered a full FIFO, 4 expected", sent_commands.size()));
        end
        if (cmd_ready !== 1'b0) fail("cmd_ready high with the FIFO full");
        pop_enable = 1'b1;
      end
    join
    wait_drained(2000);
    if (commands_taken != taken_before + 6) fail("commands lost after the FIFO was full");
    $display("FIFO full done");

    // cmd_ready falling mid-command
    // init_done is lowered at the unit boundary to pull cmd_ready down
    // between bytes, and the command must continue when it rises again.
    command_gaps = 2;
    fork
      send_commands(4);
      begin
        repeat (3) begin
          wait (cmd_valid && cmd_ready);
          wait_core(3);
          init_hold = 1'b1;
          wait_core(40);
          init_hold = 1'b0;
          wait_core(20);
        end
      end
    join
    wait_drained(2000);
    command_gaps = 0;
    if (mid_command_falls == 0) fail("cmd_ready never fell inside a command");
    $display("ready falling mid-command done: %0d falls inside a command", mid_command_falls);

    // res_ready held low
    ready_percent = 0;
    send_commands(8);
    wait_core(1500);
    if (expected_bytes.size() != 64) fail($sformatf("%0d result bytes waiting, 64 expected", expected_bytes.size()));
    if (res_valid !== 1'b1) fail("res_valid low with records waiting");
    ready_percent = 100;
    wait_drained(1000);
    $display("res_ready low done");

    // Hit list with the bus clock stopped
    // The core fills all 256 words while the bus clock is stopped, then the
    // clock restarts and every record must leave in order.
    bus_running = 1'b0;
    wait_core(20);
    push_burst(150);
    wait_core(1000);
    if (!space_hit_zero) fail("hit list never reported full");
    if (hl_space !== 9'd0) fail($sformatf("hit list space %0d with the bus clock stopped", hl_space));
    if (core_records.size() != 22) fail($sformatf("%0d records held back, 22 expected", core_records.size()));
    bus_running = 1'b1;
    wait (res_valid === 1'b1);
    @(posedge bus_clk);
    bytes_before = bytes_received;
    repeat (400) @(posedge bus_clk);
    bytes_before = bytes_received - bytes_before;
    if (bytes_before < 399) fail($sformatf("%0d result bytes in 400 bus cycles", bytes_before));
    ready_percent = 80;
    push_slow = 1'b1;
    fork
      send_commands(10);
    join
    wait_drained(20000);
    push_slow = 1'b0;
    ready_percent = 100;
    $display("stopped bus clock done: %0d records pushed, %0d bytes, %0d in 400 cycles",
             records_pushed, bytes_received, bytes_before);

    // Servo capture
    servo_pos = 7'h55;
    #(20ns);
    servo_strobe = 1'b1;
    #(60ns);
    servo_strobe = 1'b0;
    servo_pos = 7'h2A;
    wait_core(10);
    if (servo_rot !== 7'h55) fail($sformatf("servo_rot %h, 55 expected", servo_rot));
    servo_strobe = 1'b1;
    #(60ns);
    servo_strobe = 1'b0;
    wait_core(10);
    if (servo_rot !== 7'h2A) fail($sformatf("servo_rot %h, 2A expected", servo_rot));

    // Chip reset in mid-traffic
    // rst_n pulses while commands and records move and an SPI write frame is
    // half done. The frame must make no access, and nothing from before the
    // reset may come out afterwards.
    spi_write(R_RECLAIM_SLOTS, 16'd99);
    ready_percent = 50;
    fork
      send_commands(30);
      spi_frame({1'b0, R_PREFETCH_DEPTH, 16'h0155, 8'd0}, 24, received);
      begin
        wait_core(200);
        rst_n = 1'b0;
        #(40ns);
        rst_n = 1'b1;
        toggles_before = toggles_seen;
      end
    join
    if (toggles_seen != toggles_before) fail("the SPI frame cut by reset made a request");
    check_register(R_PREFETCH_DEPTH, 16'd64);
    check_register(R_RECLAIM_SLOTS, 16'd64);
    wait_ready(400);
    ready_percent = 100;
    send_commands(10);
    wait_drained(3000);
    $display("chip reset done");

    // Read frame cut by reset after its address byte
    fork
      spi_frame({1'b1, R_ID, 24'd0}, 32, received);
      begin
        #(SCK_HALF * 10);
        rst_n = 1'b0;
        #(40ns);
        rst_n = 1'b1;
        toggles_before = toggles_seen;
      end
    join
    if (toggles_seen != toggles_before) fail("the SPI read frame cut by reset made a request");
    check_register(R_ID, CHIP_ID);
    wait_ready(400);

    // Self-test strap in mid-traffic
    // Raising bist_mode resets the engine and bus domains at once. The SPI
    // port and registers keep working, and lowering it restarts the traffic.
    spi_write(R_RECLAIM_SLOTS, 16'd77);
    ready_percent = 50;
    fork
      send_commands(30);
      begin
        wait_core(300);
        bist_mode = 1'b1;
      end
    join
    wait_core(50);
    if (cmd_ready !== 1'b0 || res_valid !== 1'b0) fail("bus ports active in self-test");
    check_register(R_STATUS, 16'h0016);
    check_register(R_RECLAIM_SLOTS, 16'd77);
    bist_mode = 1'b0;
    wait_ready(400);
    ready_percent = 100;
    send_commands(10);
    wait_drained(3000);
    $display("self-test strap done");

    // Reset with the bus clock stopped
    bus_running = 1'b0;
    wait_core(10);
    rst_n = 1'b0;
    #(40ns);
    rst_n = 1'b1;
    wait_core(200);
    if (!init_done) fail("core did not initialize with the bus clock stopped");
    if (cmd_ready !== 1'b0) fail("cmd_ready high with the bus domain in reset");
    bus_running = 1'b1;
    wait_ready(100);
    send_commands(5);
    wait_drained(2000);

    // Summary
    $display("%0d commands, %0d records, %0d result bytes, %0d errors",
             commands_taken, records_pushed, bytes_received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2ms);
    $display("BENCH FAIL");
    $fatal(1, "watchdog expired");
  end

endmodule
