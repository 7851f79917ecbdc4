// ============================================================================
// kilsyth_tb.sv
// Self-checking chip testbench against the reference model
// ============================================================================

`timescale 1ns / 1ps

module kilsyth_tb;

  import kilsyth_model_pkg::*;
  import kilsyth_bench_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [6:0] REG_ID                = 7'h00;
  localparam bit [6:0] REG_STATUS            = 7'h01;
  localparam bit [6:0] REG_PREFETCH_DEPTH    = 7'h02;
  localparam bit [6:0] REG_SECTORS_PER_TRACK = 7'h03;
  localparam bit [6:0] REG_DESTAGE_THRESHOLD = 7'h04;
  localparam bit [6:0] REG_RECLAIM_PAGES     = 7'h05;
  localparam bit [6:0] REG_RECLAIM_SLOTS     = 7'h06;
  localparam bit [6:0] REG_FREE_PAGES        = 7'h08;
  localparam bit [6:0] REG_FREE_SLOTS        = 7'h09;
  localparam bit [6:0] REG_DIRTY_EXTENTS     = 7'h0A;
  localparam bit [6:0] REG_COMMANDS          = 7'h0B;
  localparam bit [6:0] REG_LOOKUP_MAX        = 7'h0C;
  localparam bit [6:0] REG_WRITE_MAX         = 7'h0D;
  localparam bit [6:0] REG_BIST_CYCLES       = 7'h0F;
  localparam bit [6:0] REG_BIST_RESULT       = 7'h10;

  localparam bit [15:0] CHIP_ID = 16'h4B42;

  // Latency limits in core cycles
  localparam int LOOKUP_LIMIT    = 263;
  localparam int WAIT_PENALTY    = 2;
  localparam int WRITE_LIMIT     = 520;
  localparam int PASS_LIMIT      = 520;
  localparam int INIT_LIMIT      = 270;
  localparam int BIST_LIMIT      = 18500;
  localparam int BIST_START      = 4;
  localparam int LOOKUP_RATE_MIN = 500000;

  localparam realtime BUS_PERIOD = 20.0;
  localparam realtime SPI_HALF   = 25.0;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic       core_clk     = 1'b0;
  logic       bus_clk      = 1'b0;
  logic       spi_sck      = 1'b0;
  logic       rst_n        = 1'b1;
  logic       bist_mode    = 1'b0;
  logic       scan_mode    = 1'b0;
  logic       scan_en      = 1'b0;
  logic [7:0] cmd_data     = 8'h00;
  logic       cmd_valid    = 1'b0;
  wire        cmd_ready;
  wire  [7:0] res_data;
  wire        res_valid;
  logic       res_ready    = 1'b0;
  logic       spi_cs_n     = 1'b1;
  logic       spi_mosi     = 1'b0;
  wire        spi_miso;
  logic [6:0] servo_pos    = 7'd0;
  logic       servo_strobe = 1'b0;
  wire        bist_done;
  wire        bist_fail;

  kilsyth_top dut (
    .core_clk     (core_clk),
    .bus_clk      (bus_clk),
    .spi_sck      (spi_sck),
    .rst_n        (rst_n),
    .bist_mode    (bist_mode),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .cmd_data     (cmd_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .servo_pos    (servo_pos),
    .servo_strobe (servo_strobe),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  bcm_model   model;
  bcm_bench   bench;
  int         seed        = 1;
  realtime    core_period = 7.5;
  bit         core_running = 1'b1;
  bit         bus_running  = 1'b1;
  bit         judging      = 1'b0;

  // X and Z are only visible to a four-state simulator
  logic       unknown_probe = 1'bx;
  bit         four_state    = 1'b0;

  // Command side
  bit         cmd_hold = 1'b0;
  bit         cmd_go = 1'b0;

  // Result side
  int         ready_mode = 0;
  int         ready_percent = 100;
  bit         res_go = 1'b0;
  bit [7:0]   res_sample = 8'h00;
  bit [7:0]   record_bytes[8];
  int         record_fill = 0;
  realtime    record_first_ns = 0;
  realtime    last_record_ns = 0;
  bcm_record  group[$];
  bcm_command last_read = null;
  int         records_seen = 0;

  // Pin latency statistics, in core cycles
  real        slack_cycles = 0;
  real        single_read_max = 0;
  real        read_latency_max = 0;
  real        write_latency_min_core = 0;
  real        write_latency_max = 0;
  int         isolated_reads = 0;
  int         isolated_writes = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    forever begin
      #(core_period / 2.0);
      core_clk = core_running ? ~core_clk : 1'b0;
    end
  end

  // The bus clock starts at an odd offset so that its edges drift across
  // the core clock's.
  initial begin
    #3.3;
    forever begin
      #(BUS_PERIOD / 2.0);
      bus_clk = bus_running ? ~bus_clk : 1'b0;
    end
  end

  function automatic real to_cycles(realtime span);
    return span / core_period;
  endfunction

  task automatic core_cycles(int count);
    #(count * core_period);
  endtask

  // ==========================================================================
  // Command and result ports
  // ==========================================================================

  function automatic void drop_traffic();
    bench.drop_commands();
    group.delete();
    record_fill = 0;
    cmd_go = 0;
    res_go = 0;
    last_read = null;
  endfunction

  // Transfers are decided at the falling edge from values that stay stable
  // through the rising edge, so the bench never races the pad buffers.
  always @(negedge bus_clk) begin : bus_side
    bcm_command command;
    int index;
    if (cmd_go && bench.cmd_bytes.size() > 0) begin
      command = bench.byte_command.pop_front();
      index = bench.byte_index.pop_front();
      void'(bench.cmd_bytes.pop_front());
      if (index == 0)
        command.first_ns = $realtime - BUS_PERIOD / 2.0;
      if (index == 5)
        command.done_ns = $realtime - BUS_PERIOD / 2.0;
    end

    if (res_go) begin
      if (record_fill == 0)
        record_first_ns = $realtime - BUS_PERIOD / 2.0;
      record_bytes[record_fill] = res_sample;
      record_fill++;
      if (record_fill == 8) begin
        record_fill = 0;
        take_record();
      end
    end

    cmd_valid = (bench.cmd_bytes.size() > 0) && !cmd_hold;
    cmd_data  = cmd_valid ? bench.cmd_bytes[0] : 8'($urandom);
    case (ready_mode)
      0:       res_ready = 1'b1;
      1:       res_ready = ($urandom_range(99, 0) < ready_percent);
      default: res_ready = 1'b0;
    endcase

    cmd_go = cmd_valid && (cmd_ready === 1'b1);
    res_go = res_ready && (res_valid === 1'b1);
    res_sample = res_data;

    if (judging && four_state) begin
      if ($isunknown(cmd_ready) || $isunknown(res_valid))
        bench.fail("cmd_ready or res_valid is unknown");
      if (res_valid === 1'b1 && $isunknown(res_data))
        bench.fail("res_data is unknown while res_valid is high");
    end
  end

  function automatic void take_record();
    bcm_record record = new();
    record.from_words({record_bytes[3], record_bytes[2], record_bytes[1], record_bytes[0]},
                      {record_bytes[7], record_bytes[6], record_bytes[5], record_bytes[4]});
    record.first_ns = record_first_ns;
    record.last_ns  = $realtime - BUS_PERIOD / 2.0;
    last_record_ns  = $realtime;
    records_seen++;
    if (bench.trace)
      $display("%0.1f ns record %s", $realtime, record.text());

    if (record.kind == DESTAGE) begin
      if (group.size() > 0)
        bench.fail($sformatf("%s arrived inside a group", record.text()));
      model.check_destage(record);
      last_read = null;
    end else if (record.kind == READ_AHEAD && model.ahead_pending) begin
      model.check_ahead(record);
      if (last_read != null && last_read.isolated)
        note_ahead_latency(last_read, record);
      last_read = null;
    end else if (bench.outstanding.size() == 0) begin
      bench.fail($sformatf("%s with no command outstanding", record.text()));
    end else begin
      group.push_back(record);
      if (record.last || group.size() > 1100)
        finish_group();
    end
    bench.drain_reports();
  endfunction

  function automatic void finish_group();
    bcm_command command = bench.outstanding.pop_front();
    command.end_ns = group[group.size() - 1].last_ns;
    command.last_start_ns = group[group.size() - 1].first_ns;
    model.check_group(command, group);
    if (command.isolated && !command.malformed())
      check_latency(command);
    last_read = command.write ? null : command;
    group.delete();
  endfunction

  // ==========================================================================
  // Pin latency
  // ==========================================================================

  // An isolated command meets an idle chip. Its records leave the pins later
  // than the core wrote them by the two clock crossings, which slack_cycles
  // covers: 2 bus and 6 core cycles into the core (byte register, FIFO
  // pointer, synchronizer, head register), and 8 bus cycles out (pointer
  // synchronizer with its phase, read request, SRAM read, capture, byte
  // register).
  function automatic void check_latency(bcm_command command);
    int  limit = command.write ? WRITE_LIMIT : LOOKUP_LIMIT + WAIT_PENALTY * (group.size() - 1);
    real first = to_cycles(group[0].first_ns - command.done_ns);
    real last  = to_cycles(group[group.size() - 1].first_ns - command.done_ns);

    if (first > limit + slack_cycles)
      bench.fail($sformatf("%s: first record after %0.1f cycles at the pins, limit %0d",
                     command.text(), first, limit));
    for (int i = 1; i < group.size(); i++)
      if (to_cycles(group[i].first_ns - command.done_ns) > limit + slack_cycles &&
          group[i].first_ns - group[i - 1].last_ns > 3 * BUS_PERIOD)
        bench.fail($sformatf("%s: record %0d after %0.1f cycles at the pins, limit %0d", command.text(), i,
                       to_cycles(group[i].first_ns - command.done_ns), limit));

    if (command.write) begin
      isolated_writes++;
      if (last > write_latency_max)
        write_latency_max = last;
    end else begin
      isolated_reads++;
      if (last > read_latency_max)
        read_latency_max = last;
      if (group.size() == 1 && first > single_read_max)
        single_read_max = first;
    end
  endfunction

  function automatic void note_ahead_latency(bcm_command command, bcm_record record);
    real cycles = to_cycles(record.first_ns - command.done_ns);
    if (cycles > read_latency_max)
      read_latency_max = cycles;
    if (cycles > LOOKUP_LIMIT + WAIT_PENALTY * command.records + slack_cycles &&
        record.first_ns - record_first_ns > 3 * BUS_PERIOD)
      bench.fail($sformatf("READ_AHEAD of %s after %0.1f cycles at the pins", command.text(), cycles));
  endfunction

  // ==========================================================================
  // Commands
  // ==========================================================================

  // Wait until every command has its records and the result bus has been
  // quiet for the given number of core cycles. A single process does the
  // waiting for the same reason as the SPI frames.
  bit quiet_request = 1'b0;
  int quiet_idle = 300;

  initial forever begin : quiet_watch
    realtime progress_ns;
    int seen;
    wait (quiet_request);
    progress_ns = $realtime;
    seen = records_seen;
    while (bench.outstanding.size() > 0 || bench.cmd_bytes.size() > 0 || record_fill != 0) begin
      #(BUS_PERIOD);
      if (records_seen != seen) begin
        seen = records_seen;
        progress_ns = $realtime;
      end
      if ($realtime - progress_ns > 200_000.0) begin
        bench.fail($sformatf("no record for 200 us with %0d commands outstanding", bench.outstanding.size()));
        drop_traffic();
      end
    end
    while ($realtime - last_record_ns < quiet_idle * core_period)
      #(core_period * 4);
    model.resolve_ahead();
    bench.drain_reports();
    quiet_request = 1'b0;
  end

  task automatic wait_quiet(int idle = 300);
    quiet_idle = idle;
    quiet_request = 1'b1;
    wait (!quiet_request);
  endtask

  // Background passes send no record, so their end is read from STATUS
  task automatic wait_passes();
    bit [15:0] status;
    int idle_reads = 0;
    realtime limit = $realtime + 60_000 * core_period;
    while (idle_reads < 3 && $realtime < limit) begin
      spi_read(REG_STATUS, status);
      idle_reads = status[4] ? 0 : idle_reads + 1;
    end
    if (idle_reads < 3)
      bench.fail("background passes still running after 60,000 cycles");
  endtask

  // The allocator is known to hold the longest free run only after idle time
  task automatic settle();
    wait_quiet(400);
    if (model.background_possible())
      wait_passes();
    wait_quiet(700);
    model.settle_settings();
    model.directory.release_owed();
    bench.next_settled = 1;
    bench.next_isolated = 1;
  endtask

  task automatic isolate();
    wait_quiet(400);
    if (model.background_possible())
      wait_passes();
    model.settle_settings();
    model.directory.release_owed();
    bench.next_isolated = 1;
  endtask

  task automatic settled_read(longint lba, int count, output bcm_command command);
    settle();
    command = bench.read(lba, count);
    wait_quiet();
  endtask

  task automatic settled_write(longint lba, int count, output bcm_command command);
    settle();
    command = bench.write(lba, count);
    wait_quiet();
  endtask


  // ==========================================================================
  // SPI port
  // ==========================================================================

  // The SPI domain leaves reset on the second rising edge of spi_sck after
  // rst_n rises. In scan mode its synchronizer passes rst_n through.
  int spi_release_edges = 0;

  always @(posedge spi_sck or negedge rst_n)
    if (!rst_n)
      spi_release_edges = 0;
    else if (spi_release_edges < 2)
      spi_release_edges++;

  function automatic bit spi_in_reset();
    return rst_n !== 1'b1 || (!scan_mode && spi_release_edges < 2);
  endfunction

  // spi_miso is low while the SPI domain is in reset and, outside scan mode,
  // while spi_cs_n is high. It is sampled 5 ns after rst_n falls, and any
  // change away from 0 in such a stretch fails once 5 ns have passed since
  // it began. Judging starts 5 ns after the first frame ends, because from a
  // random start a two-state simulator sees no edge on the asynchronous
  // clear of the spi_miso register until then.
  bit      miso_judged = 1'b0;
  realtime miso_settled_ns = 0;

  function automatic void check_miso_low();
    if (!miso_judged || $realtime < miso_settled_ns || spi_miso === 1'b0)
      return;
    if (spi_cs_n === 1'b1 && !scan_mode)
      bench.fail($sformatf("spi_miso is %b with spi_cs_n high", spi_miso));
    else if (spi_in_reset())
      bench.fail($sformatf("spi_miso is %b with the SPI domain in reset", spi_miso));
  endfunction

  always @(posedge spi_cs_n)
    miso_settled_ns = $realtime + 5.0;

  always @(negedge rst_n) begin
    miso_settled_ns = $realtime + 5.0;
    #5;
    check_miso_low();
  end

  always @(spi_miso)
    check_miso_low();

  // One process drives every frame, so that the simulator builds the frame
  // code once rather than at each of the many register accesses.
  bit        spi_request = 1'b0;
  bit [31:0] spi_word = 0;
  int        spi_bits = 0;
  int        spi_cut = 0;
  bit [31:0] spi_captured = 0;

  initial forever begin : spi_master
    wait (spi_request);
    spi_captured = 0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < spi_bits; i++) begin
      spi_mosi = spi_word[31 - i];
      #(SPI_HALF);
      spi_captured = {spi_captured[30:0], spi_miso === 1'b1};
      if (miso_judged && i < 16 && spi_miso !== 1'b0)
        bench.fail($sformatf("spi_miso is %b in bit %0d of a frame, expected low in the first 16", spi_miso, i));
      else if (miso_judged && spi_in_reset() && spi_miso !== 1'b0)
        bench.fail($sformatf("spi_miso is %b in bit %0d with the SPI domain in reset", spi_miso, i));
      if (four_state && i >= 16 && $isunknown(spi_miso))
        bench.fail($sformatf("spi_miso unknown in data bit %0d", i));
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
      if (i + 1 == spi_cut)
        break;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #5;
    miso_judged = 1'b1;
    if (spi_miso !== 1'b0)
      bench.fail($sformatf("spi_miso is %b with spi_cs_n high", spi_miso));
    #95;
    spi_request = 1'b0;
  end

  task automatic spi_frame(input bit [31:0] word, input int bits, input int cut,
                           output bit [31:0] captured);
    spi_word = word;
    spi_bits = bits;
    spi_cut = cut;
    spi_request = 1'b1;
    wait (!spi_request);
    captured = spi_captured;
  endtask

  task automatic spi_write(bit [6:0] address, bit [15:0] value);
    bit [31:0] captured;
    spi_frame({1'b0, address, value, 8'h00}, 24, 0, captured);
  endtask

  task automatic spi_read(bit [6:0] address, output bit [15:0] value);
    bit [31:0] captured;
    spi_frame({1'b1, address, 24'(32'($urandom))}, 32, 0, captured);
    value = captured[15:0];
  endtask

  task automatic expect_register(bit [6:0] address, bit [15:0] want, string why);
    bit [15:0] value;
    spi_read(address, value);
    if (value !== want)
      bench.fail($sformatf("%s: register 0x%h reads 0x%h, expected 0x%h", why, address, value, want));
  endtask

  // In scan mode the SPI port runs on core_clk, so a frame is shifted one
  // bit per core cycle with spi_sck left low.
  task automatic scan_read(bit [6:0] address, output bit [15:0] value);
    bit [31:0] word = {1'b1, address, 24'h0};
    bit [31:0] captured = 0;
    @(negedge core_clk);
    spi_cs_n = 1'b0;
    for (int i = 0; i < 32; i++) begin
      spi_mosi = word[31 - i];
      @(posedge core_clk);
      captured = {captured[30:0], spi_miso === 1'b1};
      @(negedge core_clk);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    core_cycles(4);
    value = captured[15:0];
  endtask

  task automatic set_register(bit [6:0] address, int value);
    spi_write(address, 16'(value));
    bench.note_register(address, value);
  endtask

  task automatic wait_register(bit [6:0] address, bit [15:0] want, int limit_cycles, string why);
    bit [15:0] value;
    realtime limit = $realtime + limit_cycles * core_period;
    do begin
      spi_read(address, value);
      if (value == want)
        return;
    end while ($realtime < limit);
    bench.fail($sformatf("%s: register 0x%h still 0x%h after %0d cycles, expected 0x%h",
                   why, address, value, limit_cycles, want));
  endtask

  // ==========================================================================
  // Reset and counters
  // ==========================================================================

  // A two-state simulator starts every register at a drawn value, and a
  // clear that is already asserted then never acts, because it has no edge.
  // rst_n is therefore held high for two bus cycles, so that each domain's
  // reset synchronizer releases, and only then asserted. spi_sck is pulsed
  // once inside that reset, because spi_cs_n has been high since time 0 and
  // the registers that it clears take the clear only at a clock edge.
  task automatic start_reset();
    rst_n = 1'b1;
    #(2 * BUS_PERIOD);
    rst_n = 1'b0;
    #(SPI_HALF);
    spi_sck = 1'b1;
    #(SPI_HALF);
    spi_sck = 1'b0;
  endtask

  // Hold reset over several edges of every running clock, then release it
  // between edges and time the rise of cmd_ready at the pins.
  task automatic reset_chip(bit offer_command = 1'b1);
    realtime released;
    realtime limit;
    rst_n = 1'b0;
    #1;
    drop_traffic();
    if (judging) begin
      bench.check(cmd_ready === 1'b0, "cmd_ready high during rst_n");
      bench.check(res_valid === 1'b0, "res_valid high during rst_n");
    end
    model.reset();
    bench.drain_reports();
    ready_mode = 0;
    #(4 * BUS_PERIOD + 7 * core_period + 1.7);

    // A command is already offered when reset ends
    if (offer_command)
      void'(bench.read(64'd77, 3));
    rst_n = 1'b1;
    released = $realtime;
    judging = 1'b1;
    limit = released + INIT_LIMIT * core_period + 4 * BUS_PERIOD;
    while (cmd_ready !== 1'b1 && $realtime < limit + 200) begin
      #1;
      if (cmd_ready === 1'b1)
        break;
      bench.check(res_valid !== 1'b1, "res_valid high before the bus domain is ready");
    end
    if ($realtime > limit)
      bench.fail($sformatf("cmd_ready rose %0.1f core cycles after reset, limit %0d core and 4 bus cycles",
                     to_cycles($realtime - released), INIT_LIMIT));
    if (offer_command)
      wait_quiet();
  endtask

  task automatic check_counters(string why, int base_commands = 0);
    bit [15:0] value;
    int least;
    int most;
    wait_quiet();

    spi_read(REG_FREE_PAGES, value);
    least = model.directory.free_pages();
    most = model.directory.free_pages_most();
    if (value < least || value > most)
      bench.fail($sformatf("%s: FREE_PAGES %0d, model %0d to %0d", why, value, least, most));

    spi_read(REG_FREE_SLOTS, value);
    least = model.free_slots_least();
    most = model.free_slots_most();
    if (value < least || value > most)
      bench.fail($sformatf("%s: FREE_SLOTS %0d, model %0d to %0d", why, value, least, most));

    expect_register(REG_DIRTY_EXTENTS, 16'(model.directory.dirty_count), {why, ": DIRTY_EXTENTS"});
    expect_register(REG_COMMANDS, 16'(base_commands + model.commands), {why, ": COMMANDS"});
    if (!model.background_possible())
      expect_register(REG_STATUS, 16'h0001, {why, ": STATUS when idle"});
  endtask

  // Force every dirty extent out and compare the disk with the host's view
  task automatic flush_and_check(string why, int base_commands = 0);
    wait_quiet();
    set_register(REG_DESTAGE_THRESHOLD, 0);
    wait_register(REG_DIRTY_EXTENTS, 16'h0000, 60000 + 600 * model.directory.dirty_count,
                  {why, ": flush"});
    wait_quiet();
    bench.check(model.directory.dirty_count == 0,
          $sformatf("%s: model still has %0d dirty extents after the flush", why, model.directory.dirty_count));
    model.data.drain();
    model.data.check_disk();
    bench.drain_reports();
    check_counters(why, base_commands);
  endtask

  // Reset values, masks, read-only and unlisted addresses
  task automatic check_register_file();
    bit [15:0] value;
    expect_register(REG_ID,                CHIP_ID,  "ID");
    expect_register(REG_PREFETCH_DEPTH,    16'd64,   "PREFETCH_DEPTH reset");
    expect_register(REG_SECTORS_PER_TRACK, 16'd256,  "SECTORS_PER_TRACK reset");
    expect_register(REG_DESTAGE_THRESHOLD, 16'd256,  "DESTAGE_THRESHOLD reset");
    expect_register(REG_RECLAIM_PAGES,     16'd256,  "RECLAIM_PAGES reset");
    expect_register(REG_RECLAIM_SLOTS,     16'd64,   "RECLAIM_SLOTS reset");
    expect_register(REG_FREE_PAGES,        16'(model.directory.free_pages()), "FREE_PAGES after reset");
    expect_register(REG_FREE_SLOTS,        16'(model.free_slots_least()),     "FREE_SLOTS after reset");
    expect_register(REG_DIRTY_EXTENTS,     16'd0,                             "DIRTY_EXTENTS after reset");
    expect_register(REG_COMMANDS,          16'(model.commands),               "COMMANDS after reset");
    expect_register(REG_BIST_CYCLES,       16'd0,    "BIST_CYCLES reset");
    for (int k = 0; k < 10; k++)
      expect_register(REG_BIST_RESULT + 7'(k), 16'd0, $sformatf("BIST_RESULT_%0d reset", k));
    expect_register(REG_STATUS, 16'h0001, "STATUS after initialization");
  endtask

  // ==========================================================================
  // Self-test and core observation
  // ==========================================================================

  bit      bist_expected = 1'b0;
  realtime bist_released = 0;
  realtime bist_done_ns = 0;
  bit      bist_reported = 1'b0;

  always @(negedge core_clk) begin
    if (judging && !bist_mode && !bist_expected && !bist_reported)
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        bench.fail($sformatf("bist_done=%b bist_fail=%b in functional mode", bist_done, bist_fail));
        bist_reported = 1'b1;
      end
    if (judging && bist_expected && bist_done === 1'b1 && bist_done_ns == 0)
      bist_done_ns = $realtime;
    if (judging && bist_expected && bist_done === 1'b1 && bist_fail !== 1'b0)
      bench.fail("bist_fail high on fault-free memories");
  end

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  task automatic strobe_servo(int position);
    model.set_servo(position);
    servo_pos = 7'(position);
    #(3 * core_period);
    servo_strobe = 1'b1;
    #(6 * core_period);
    servo_strobe = 1'b0;
    #(3 * core_period);
  endtask

  task automatic use_quiet_settings(int destage = 4095);
    set_register(REG_RECLAIM_PAGES, 0);
    set_register(REG_RECLAIM_SLOTS, 0);
    set_register(REG_DESTAGE_THRESHOLD, destage);
  endtask

  function automatic int random_length(int longest);
    int pick = $urandom_range(99, 0);
    if (pick < 70)
      return $urandom_range(16, 1);
    if (pick < 95)
      return $urandom_range(64, 1);
    return $urandom_range(longest, 1);
  endfunction

  // ==========================================================================
  // Test: sustained read workload
  // ==========================================================================

  task automatic test_workload();
    bcm_command command;
    bcm_command window[$];
    bit [15:0] lookup_max;
    realtime start_ns;
    realtime end_ns;
    real rate;
    int reads = 200;
    longint streams[4];

    check_register_file();
    use_quiet_settings(256);

    // Warm the cache
    for (int i = 0; i < 48; i++)
      void'(bench.read(100_000 + i * 64, 24));
    wait_quiet();

    // Isolated lookups: hit, partial hit, miss
    set_register(REG_LOOKUP_MAX, 0);
    expect_register(REG_LOOKUP_MAX, 16'd0, "LOOKUP_MAX after clear");
    for (int i = 0; i < 8; i++) begin
      isolate();
      case (i % 4)
        0: command = bench.read(100_000 + i * 64 + 2, 12);
        1: command = bench.read(100_000 + i * 64 + 16, 16);
        2: command = bench.read(300_000 + i * 64, 8);
        default: command = bench.read(100_000 + i * 64, 24);
      endcase
      wait_quiet();
    end
    spi_read(REG_LOOKUP_MAX, lookup_max);
    if (lookup_max > single_read_max + 1 && lookup_max > read_latency_max + 1)
      bench.fail($sformatf("LOOKUP_MAX %0d exceeds every isolated lookup seen at the pins (%0.1f cycles)",
                     lookup_max, read_latency_max));
    if (lookup_max + slack_cycles < single_read_max)
      bench.fail($sformatf("LOOKUP_MAX %0d is below a single-record lookup of %0.1f cycles at the pins",
                     lookup_max, single_read_max));
    bench.check(lookup_max != 0, "LOOKUP_MAX is 0 after lookups");
    $display("isolated lookups: LOOKUP_MAX %0d, pins %0.1f (one record) to %0.1f cycles",
             lookup_max, single_read_max, read_latency_max);

    // Sustained window: hits with a few sequential streams
    foreach (streams[i])
      streams[i] = 900_000 + i * 10_000;
    set_register(REG_LOOKUP_MAX, 0);
    wait_quiet();
    for (int i = 0; i < reads; i++) begin
      if (i % 8 == 7) begin
        int s = (i / 8) % 4;
        window.push_back(bench.read(streams[s], 16));
        streams[s] += 16;
      end else begin
        int extent = $urandom_range(47, 0);
        int offset = $urandom_range(20, 0);
        window.push_back(bench.read(100_000 + extent * 64 + offset, $urandom_range(24 - offset, 1)));
      end
    end
    wait_quiet();
    start_ns = window[0].first_ns;
    end_ns = window[reads - 1].end_ns;
    rate = reads / ((end_ns - start_ns) * 1.0e-9);
    $display("FIGURE lookups_per_second %0d", longint'(rate));
    if (rate < LOOKUP_RATE_MIN)
      bench.fail($sformatf("%0d reads per second, the specification asks at least %0d", longint'(rate), LOOKUP_RATE_MIN));

    spi_read(REG_LOOKUP_MAX, lookup_max);
    $display("FIGURE lookup_cycles %0d", lookup_max);
    bench.check(lookup_max != 0, "LOOKUP_MAX is 0 after the workload");
    if (lookup_max > LOOKUP_LIMIT)
      bench.fail($sformatf("LOOKUP_MAX %0d above %0d", lookup_max, LOOKUP_LIMIT));
    flush_and_check("workload");
  endtask

  // ==========================================================================
  // Test: writes and overlaps
  // ==========================================================================

  task automatic test_writes();
    bcm_command command;
    bcm_command first;
    bit [15:0] write_max;
    bit [15:0] lookup_max;
    bit [15:0] value;
    real span;

    check_register_file();
    use_quiet_settings();
    set_register(REG_WRITE_MAX, 0);
    expect_register(REG_WRITE_MAX, 16'd0, "WRITE_MAX after clear");

    // R1: clean B after dirty A, with the allocator's run at A's page end.
    // The write into B must go in place and never extend A.
    settled_read(108, 32, command);
    bench.expect_kind(command, READ_FILL, "R1 clean extent B");
    settled_write(100, 8, command);
    bench.expect_kind(command, WRITE_ALLOC, "R1 dirty extent A");
    settled_write(108, 8, command);
    bench.expect_kind(command, WRITE_HIT, "R1 write covered by B");
    isolate();
    command = bench.read(100, 40);
    wait_quiet();
    bench.check(command.records == 2, $sformatf("R1 read over A and B gave %0d records", command.records));

    // R2, R16: a fill followed at once by a covered write to the same pages
    settle();
    first = bench.read(500, 8);
    command = bench.write(500, 8);
    wait_quiet();
    bench.expect_kind(first, READ_FILL, "R2 fill");
    bench.expect_kind(command, WRITE_HIT, "R2 covered write");
    void'(bench.read(500, 8));
    wait_quiet();

    // Extension of a dirty extent and its length limit
    settled_write(2000, 10, command);
    settled_write(2010, 10, command);
    settled_write(3000, 600, command);
    settled_write(3600, 500, command);
    isolate();
    command = bench.read(3050, 1000);
    wait_quiet();
    bench.check(command.records == 2, "extension beyond 1023 sectors");

    // Head, tail and interior cuts
    settled_write(5000, 100, command);
    isolate();
    command = bench.write(5050, 100);
    wait_quiet();
    settled_read(6000, 100, command);
    isolate();
    command = bench.write(5950, 100);
    wait_quiet();
    settled_read(7000, 10, command);
    settled_read(7020, 10, command);
    settled_write(7040, 10, command);
    isolate();
    command = bench.write(6990, 70);
    wait_quiet();
    void'(bench.read(4990, 1023));
    void'(bench.read(5900, 300));
    void'(bench.read(6980, 100));
    wait_quiet();

    // Slots of dropped interior extents come back with the reclaim thresholds
    // at 0. The error command queued behind the write ends a pass that counts
    // no rows, so the wait for release must outlast it.
    settle();
    check_counters("interior extents released");
    settled_read(7500, 10, command);
    isolate();
    void'(bench.write(7490, 30));
    void'(bench.read(7600, 0));
    wait_quiet();
    settle();
    check_counters("interior extent released after an error command");
    bench.next_settled = 0;
    bench.next_isolated = 0;

    // R10: allocation straight after a large free, while the map is rescanned.
    // Head and tail cuts free their pages at once.
    settled_read(8000, 200, command);
    settled_read(8300, 200, command);
    void'(bench.write(8100, 300));
    for (int i = 0; i < 6; i++)
      void'(bench.read(9000 + i * 100, 50));
    wait_quiet();

    // Covering writes, exact and inner
    settled_read(10_000, 64, command);
    settled_write(10_000, 64, command);
    bench.expect_kind(command, WRITE_HIT, "exact cover");
    settled_write(10_010, 4, command);
    bench.expect_kind(command, WRITE_HIT, "inner cover");
    settled_write(10_060, 4, command);
    bench.expect_kind(command, WRITE_HIT, "cover at the end");

    // Write over a prefetch extent
    set_register(REG_PREFETCH_DEPTH, 32);
    settled_read(12_000, 8, command);
    settled_read(12_008, 8, command);
    settled_write(12_020, 8, command);
    bench.expect_kind(command, WRITE_HIT, "write into a prefetch extent");

    // Write over a destaged extent
    settled_write(14_000, 16, command);
    set_register(REG_DESTAGE_THRESHOLD, 0);
    wait_register(REG_DIRTY_EXTENTS, 16'd0, 100_000, "destage before rewrite");
    set_register(REG_DESTAGE_THRESHOLD, 4095);
    settled_write(14_004, 8, command);
    bench.expect_kind(command, WRITE_HIT, "write over a destaged extent");

    // A write, then a read queued right behind it
    isolate();
    first = bench.write(16_000, 40);
    command = bench.read(16_000, 40);
    wait_quiet();
    span = to_cycles(command.last_start_ns - first.done_ns);
    if (span > WRITE_LIMIT + LOOKUP_LIMIT + WAIT_PENALTY * command.records + slack_cycles)
      bench.fail($sformatf("read behind a write finished %0.1f cycles after the write", span));

    // Mixed sizes back to back
    for (int i = 0; i < 40; i++) begin
      longint lba = 20_000 + $urandom_range(2000, 0);
      if ($urandom_range(1, 0))
        void'(bench.write(lba, random_length(200)));
      else
        void'(bench.read(lba, random_length(200)));
    end
    wait_quiet();

    // Buffer exhausted: large writes until the next has no free run
    for (int i = 0; i < 5; i++) begin
      settled_write(100_000 + i * 2000, 1023, command);
      if (command.first_kind == WRITE_THROUGH)
        break;
    end
    bench.expect_kind(command, WRITE_THROUGH, "write with no free run");
    settled_write(10_020, 20, command);
    bench.expect_kind(command, WRITE_HIT, "covered write with a full buffer");

    spi_read(REG_WRITE_MAX, write_max);
    $display("FIGURE write_cycles %0d", write_max);
    if (write_max > WRITE_LIMIT)
      bench.fail($sformatf("WRITE_MAX %0d above %0d", write_max, WRITE_LIMIT));
    if (write_max + slack_cycles < write_latency_max)
      bench.fail($sformatf("WRITE_MAX %0d below an isolated write of %0.1f cycles at the pins",
                     write_max, write_latency_max));
    bench.check(write_max != 0, "WRITE_MAX is 0 after writes");

    // Each maximum clears only on a write to its own address
    spi_read(REG_LOOKUP_MAX, lookup_max);
    bench.check(lookup_max != 0, "LOOKUP_MAX is 0 after isolated reads");
    set_register(REG_PREFETCH_DEPTH, 32);
    set_register(REG_SECTORS_PER_TRACK, 256);
    set_register(REG_RECLAIM_SLOTS, 0);
    spi_write(REG_ID, 16'hFFFF);
    spi_write(REG_COMMANDS, 16'hFFFF);
    spi_write(7'h0E, 16'hFFFF);
    for (int address = 0; address < 16; address++)
      spi_read(7'(address), value);
    expect_register(REG_WRITE_MAX, write_max, "WRITE_MAX after other accesses");
    expect_register(REG_LOOKUP_MAX, lookup_max, "LOOKUP_MAX after other accesses");
    set_register(REG_LOOKUP_MAX, 16'hFFFF);
    expect_register(REG_LOOKUP_MAX, 16'd0, "LOOKUP_MAX after its clear");
    expect_register(REG_WRITE_MAX, write_max, "WRITE_MAX after the LOOKUP_MAX clear");
    set_register(REG_WRITE_MAX, 16'hFFFF);
    expect_register(REG_WRITE_MAX, 16'd0, "WRITE_MAX after its clear");
    flush_and_check("writes");
  endtask

  // ==========================================================================
  // Test: memory self-test
  // ==========================================================================

  task automatic test_bist();
    bit [15:0] value;
    bit [15:0] cycles;
    int pins;
    realtime limit;

    // Tester sequence with the bus clock stopped
    rst_n = 1'b0;
    #1;
    drop_traffic();
    bist_mode = 1'b1;
    bus_running = 1'b0;
    bist_expected = 1'b1;
    judging = 1'b1;
    #(10 * core_period + 2.1);
    bench.check(bist_done === 1'b0, "bist_done high during reset");
    rst_n = 1'b1;
    bist_released = $realtime;
    bist_done_ns = 0;
    limit = bist_released + (BIST_LIMIT + 50) * core_period;

    #(4000 * core_period);
    bench.check(bist_done === 1'b0, "bist_done high early");
    spi_read(REG_STATUS, value);
    bench.check(value[1] == 1'b1 && value[2] == 1'b0 && value[3] == 1'b0 && value[0] == 1'b0,
          $sformatf("STATUS 0x%h while the self-test runs", value));
    while (bist_done_ns == 0 && $realtime < limit)
      #(50 * core_period);
    if (bist_done_ns == 0) begin
      bench.fail("bist_done never rose");
      return;
    end

    // Edges from the release to the edge that raised bist_done
    pins = int'((bist_done_ns - core_period / 2.0 - bist_released) / core_period + 0.5);
    $display("FIGURE bist_cycles %0d", pins);
    if (pins > BIST_LIMIT)
      bench.fail($sformatf("self-test took %0d cycles, limit %0d", pins, BIST_LIMIT));
    bench.check(cmd_ready === 1'b0 && res_valid === 1'b0, "bus port active in self-test");

    bus_running = 1'b1;
    #(10 * BUS_PERIOD);
    bench.check(cmd_ready === 1'b0 && res_valid === 1'b0, "bus port active in self-test with bus_clk running");
    spi_read(REG_BIST_CYCLES, cycles);
    if (cycles == 0 || pins < cycles || pins > cycles + BIST_START + 4)
      bench.fail($sformatf("BIST_CYCLES %0d against %0d cycles at the pins", cycles, pins));
    for (int k = 0; k < 10; k++)
      expect_register(REG_BIST_RESULT + 7'(k), 16'h8000, $sformatf("BIST_RESULT_%0d", k));
    expect_register(REG_BIST_RESULT + 7'd10, 16'h0000, "address after BIST_RESULT_9");
    expect_register(REG_STATUS, 16'h0006, "STATUS after the self-test");
    bench.check(bist_done === 1'b1 && bist_fail === 1'b0, "bist_done or bist_fail changed after the test");

    // Functional reset afterwards
    rst_n = 1'b0;
    #(5 * core_period);
    bist_mode = 1'b0;
    bist_expected = 1'b0;
    reset_chip();
    bench.check(bist_done === 1'b0 && bist_fail === 1'b0, "self-test outputs high in functional mode");
    check_register_file();
    for (int i = 0; i < 30; i++)
      void'(bench.send(1000 + $urandom_range(400, 0), random_length(40), $urandom_range(1, 0)));
    wait_quiet();
    flush_and_check("after self-test");
  endtask

  // ==========================================================================
  // Test: memory self-test with faulty memories
  // ==========================================================================

  // Bank 4's victim has address bit 7 set, so that a wrong bit 7 on that
  // bank's self-test address moves the reported address. The free map's
  // fault couples two words, and the hit list's two bits of one word, which
  // only background 5 (groups of 16) sees, on port B.
  function automatic sram_fault_pkg::sram_fault_t planned_fault(int memory);
    sram_fault_pkg::sram_fault_t fault = sram_fault_pkg::NO_FAULT;
    case (memory)
      4: begin
        fault.kind      = sram_fault_pkg::STUCK_AT_0;
        fault.address   = 8'hB4;
        fault.bit_index = 6'd45;
      end
      sram_fault_pkg::MAP: begin
        fault.kind              = sram_fault_pkg::INVERSION_RISE;
        fault.address           = 8'h91;
        fault.bit_index         = 6'd11;
        fault.aggressor_address = 8'h2C;
        fault.aggressor_bit     = 6'd3;
      end
      sram_fault_pkg::HIT_LIST: begin
        fault.kind              = sram_fault_pkg::IDEMPOTENT_RISE_1;
        fault.address           = 8'h5A;
        fault.bit_index         = 6'd4;
        fault.aggressor_address = 8'h5A;
        fault.aggressor_bit     = 6'd20;
      end
      default: ;
    endcase
    return fault;
  endfunction

  task automatic test_bist_faults();
    localparam int MEMORIES = kilsyth_pkg::MACROS;
    sram_fault_pkg::sram_fault_t    faults [MEMORIES];
    sram_fault_pkg::march_failure_t predicted [MEMORIES];
    bit [15:0] expected [MEMORIES];
    bit [15:0] value;
    bit        any_fault = 1'b0;
    int        pins;
    realtime   released;
    realtime   limit;

    // Faults and their predicted results
    for (int k = 0; k < MEMORIES; k++) begin
      faults[k]    = planned_fault(k);
      expected[k]  = 16'h8000;
      predicted[k] = '{found: 1'b0, address: -1, background: -1, element: -1};
      if (sram_fault_pkg::claims[k] != 1)
        bench.fail($sformatf("%s has %0d fault models, expected 1", sram_fault_pkg::memory_name(k),
                       sram_fault_pkg::claims[k]));
      if (faults[k].kind == sram_fault_pkg::FAULT_NONE)
        continue;
      predicted[k] = sram_fault_pkg::first_failure(faults[k], sram_fault_pkg::width_of(k));
      if (!predicted[k].found) begin
        bench.fail($sformatf("%s: March C- never sees %s", sram_fault_pkg::memory_name(k),
                       sram_fault_pkg::kind_name(faults[k].kind)));
        continue;
      end
      expected[k] = {2'b11, 6'd0, 8'(predicted[k].address)};
      any_fault = 1'b1;
    end

    // Tester sequence with the faults armed during reset
    rst_n = 1'b0;
    #1;
    drop_traffic();
    bist_mode = 1'b1;
    bus_running = 1'b0;
    bist_expected = 1'b0;
    for (int k = 0; k < MEMORIES; k++)
      sram_fault_pkg::faults[k] = faults[k];
    #(10 * core_period + 2.1);
    rst_n = 1'b1;
    released = $realtime;
    limit = released + (BIST_LIMIT + 50) * core_period;

    while (bist_done !== 1'b1 && $realtime < limit)
      @(negedge core_clk);
    pins = int'(($realtime - core_period / 2.0 - released) / core_period + 0.5);
    if (bist_done !== 1'b1)
      bench.fail("bist_done never rose with faulty memories");
    else if (pins > BIST_LIMIT)
      bench.fail($sformatf("faulty self-test took %0d cycles, limit %0d", pins, BIST_LIMIT));
    else
      $display("faulty self-test done after %0d cycles", pins);

    // Pins and registers
    bench.check(bist_fail === any_fault, $sformatf("bist_fail %b with faulty memories, expected %b",
                                                   bist_fail, any_fault));
    expect_register(REG_STATUS, {12'd0, any_fault, 3'b110}, "STATUS after the faulty self-test");
    for (int k = 0; k < MEMORIES; k++) begin
      string name = sram_fault_pkg::memory_name(k);
      string fault = "fault-free";
      while (name.len() < 9)
        name = {name, " "};
      if (faults[k].kind != sram_fault_pkg::FAULT_NONE)
        fault = $sformatf("%s at 0x%h bit %0d, first seen in background %0d element %0d",
                          sram_fault_pkg::kind_name(faults[k].kind), faults[k].address,
                          faults[k].bit_index, predicted[k].background, predicted[k].element);
      spi_read(REG_BIST_RESULT + 7'(k), value);
      $display("  BIST_RESULT_%0d  %s  read 0x%h  expected 0x%h  %s", k, name, value, expected[k], fault);
      if (value !== expected[k])
        bench.fail($sformatf("BIST_RESULT_%0d (%s) reads 0x%h, expected 0x%h", k,
                       sram_fault_pkg::memory_name(k), value, expected[k]));
    end
    bench.check(bist_done === 1'b1 && bist_fail === any_fault, "bist_done or bist_fail changed after the faulty test");

    // Fault-free memories and a functional reset afterwards
    for (int k = 0; k < MEMORIES; k++)
      sram_fault_pkg::faults[k] = sram_fault_pkg::NO_FAULT;
    rst_n = 1'b0;
    #(5 * core_period);
    bist_mode = 1'b0;
    bus_running = 1'b1;
    reset_chip();
    bench.check(bist_done === 1'b0 && bist_fail === 1'b0, "self-test outputs high in functional mode");
    check_register_file();
  endtask

  // ==========================================================================
  // Test: streams and read-ahead
  // ==========================================================================

  task automatic test_streams();
    bcm_command command;
    longint base;

    check_register_file();
    use_quiet_settings();
    set_register(REG_PREFETCH_DEPTH, 16);

    // One stream, settled, read-ahead required
    settled_read(10_000, 8, command);
    bench.expect_kind(command, READ_FILL, "stream start");
    settled_read(10_008, 8, command);
    bench.expect_kind(command, READ_FILL, "stream second read");
    bench.check(model.tally[READ_AHEAD] == 1, "no read-ahead after the second read of a stream");
    settled_read(10_016, 8, command);
    bench.expect_kind(command, READ_HIT, "read in a prefetch extent");
    settled_read(10_024, 8, command);
    settled_read(10_032, 8, command);

    // Depth 0 and full depth
    set_register(REG_PREFETCH_DEPTH, 0);
    settled_read(10_040, 8, command);
    settled_read(10_048, 8, command);
    set_register(REG_PREFETCH_DEPTH, 16'hFFFF);
    expect_register(REG_PREFETCH_DEPTH, 16'h03FF, "PREFETCH_DEPTH mask");
    settled_read(10_056, 8, command);

    // End of the LBA space
    set_register(REG_PREFETCH_DEPTH, 16);
    base = LBA_END - 64;
    settled_read(base, 8, command);
    settled_read(base + 8, 8, command);
    settled_read(base + 16, 32, command);
    settled_read(base + 48, 8, command);
    settled_read(base + 56, 8, command);

    // Errors and writes leave the table alone
    settled_read(20_000, 8, command);
    void'(bench.read(20_008, 0));
    void'(bench.write(50_000, 4));
    wait_quiet();
    settled_read(20_008, 8, command);
    bench.check(model.tally[READ_AHEAD] >= 4, "stream broken by an error command or a write");

    // Eight streams interleaved, then nine
    set_register(REG_PREFETCH_DEPTH, 8);
    for (int round = 0; round < 3; round++)
      for (int s = 0; s < 8; s++)
        void'(bench.read(200_000 + s * 10_000 + round * 4, 4));
    wait_quiet();
    for (int round = 0; round < 3; round++)
      for (int s = 0; s < 9; s++)
        void'(bench.read(400_000 + s * 10_000 + round * 4, 4));
    wait_quiet();

    // Read-ahead range blocked by an extent
    settled_read(30_016, 8, command);
    settled_read(30_000, 8, command);
    settled_read(30_008, 8, command);

    // Read-ahead behind a fill that waits for room in the hit list. Error
    // records fill the list without touching the stream table, and the count
    // is stepped because the result port may already hold a word or two.
    set_register(REG_PREFETCH_DEPTH, 16);
    for (int errors = 126; errors <= 130; errors++) begin
      int aheads;
      base = 40_000 + (errors - 126) * 1000;
      settled_read(base, 8, command);
      settle();
      bench.next_settled = 0;
      bench.next_isolated = 0;
      ready_mode = 2;
      for (int i = 0; i < errors; i++)
        void'(bench.read(base + 500 + i, 0));
      bench.next_settled = 1;
      command = bench.read(base + 8, 8);
      aheads = model.tally[READ_AHEAD];
      core_cycles(12_000);
      ready_mode = 0;
      wait_quiet();
      bench.expect_kind(command, READ_FILL, "stream read behind a full hit list");
      bench.check(model.tally[READ_AHEAD] == aheads + 1,
                  $sformatf("no read-ahead after a stream read behind %0d error records", errors));
      check_counters("read-ahead behind a full hit list");
    end

    // Back-to-back streams with data checks
    set_register(REG_PREFETCH_DEPTH, 64);
    for (int i = 0; i < 40; i++)
      void'(bench.read(60_000 + i * 16, 16));
    void'(bench.write(60_100, 20));
    for (int i = 0; i < 10; i++)
      void'(bench.read(60_080 + i * 8, 8));
    wait_quiet();
    flush_and_check("streams");
  endtask

  // ==========================================================================
  // Test: destage order
  // ==========================================================================

  task automatic test_destage();
    bcm_command command;
    bcm_command window[$];
    real rate_floor;
    real rate;
    int destages_before;

    check_register_file();
    use_quiet_settings();
    set_register(REG_SECTORS_PER_TRACK, 128);
    strobe_servo(20);

    // Dirty extents at known positions
    for (int k = 0; k < 12; k++)
      void'(bench.write(128 * (20 + k * 3) + (k * 37) % 128, 4));
    wait_quiet();

    // R12: the trimmed tail takes the position of its new start
    settled_write(1000, 40, command);
    settled_write(990, 20, command);
    strobe_servo(105);
    wait_quiet();
    model.settle_settings();

    set_register(REG_DESTAGE_THRESHOLD, 8);
    wait_register(REG_DIRTY_EXTENTS, 16'd8, 40_000, "destage down to the threshold");
    wait_quiet();
    strobe_servo(60);
    model.settle_settings();
    set_register(REG_DESTAGE_THRESHOLD, 3);
    wait_register(REG_DIRTY_EXTENTS, 16'd3, 40_000, "destage down to 3");
    wait_quiet();

    // Position 0 for every block
    set_register(REG_DESTAGE_THRESHOLD, 4095);
    set_register(REG_SECTORS_PER_TRACK, 1);
    for (int k = 0; k < 6; k++)
      void'(bench.write(70_000 + k * 50, 8));
    wait_quiet();
    set_register(REG_DESTAGE_THRESHOLD, 2);
    wait_register(REG_DIRTY_EXTENTS, 16'd2, 40_000, "destage with one track sector");
    wait_quiet();

    // Odd track length, servo moved while passes run
    set_register(REG_DESTAGE_THRESHOLD, 4095);
    set_register(REG_SECTORS_PER_TRACK, 1000);
    for (int k = 0; k < 10; k++)
      void'(bench.write(80_000 + k * 157, 8));
    wait_quiet();
    set_register(REG_DESTAGE_THRESHOLD, 0);
    for (int k = 0; k < 6; k++) begin
      strobe_servo($urandom_range(127, 0));
      core_cycles(300);
    end
    wait_register(REG_DIRTY_EXTENTS, 16'd0, 40_000, "destage with the servo moving");
    wait_quiet();
    model.settle_settings();

    // Forced passes under sustained reads
    set_register(REG_DESTAGE_THRESHOLD, 4095);
    set_register(REG_SECTORS_PER_TRACK, 256);
    for (int k = 0; k < 40; k++)
      void'(bench.write(90_000 + k * 20, 10));
    for (int k = 0; k < 4; k++)
      void'(bench.read(120_000 + k * 100, 50));
    wait_quiet();
    set_register(REG_DESTAGE_THRESHOLD, 0);
    destages_before = model.tally[DESTAGE];
    for (int i = 0; i < 96; i++)
      window.push_back(bench.read(120_000 + (i % 4) * 100 + $urandom_range(40, 0), 8));
    wait_quiet();
    rate = 96.0 / to_cycles(window[95].end_ns - window[0].first_ns);
    rate_floor = 16.0 / (16 * 267 + 265 + 520);
    $display("reads under forced passes: %0.5f per cycle, floor %0.5f, %0d destages",
             rate, rate_floor, model.tally[DESTAGE] - destages_before);
    if (rate < rate_floor)
      bench.fail($sformatf("reads under forced passes at %0.5f per cycle, floor %0.5f", rate, rate_floor));
    bench.check(model.tally[DESTAGE] - destages_before >= 4, "too few destages forced among 96 reads");
    flush_and_check("destage");
  endtask

  // ==========================================================================
  // Test: reclaim
  // ==========================================================================

  task automatic test_reclaim();
    bcm_command command;
    bcm_command misses_sent[$];
    bit [15:0] free_now;
    int plain = 0;
    int fills;

    check_register_file();
    use_quiet_settings(4095);
    set_register(REG_PREFETCH_DEPTH, 64);

    // Second chance: plain clean extents go in the first round, prefetch
    // extents only lose their flag.
    for (int i = 0; i < 4; i++)
      settled_read(1000 + i * 100, 32, command);
    for (int s = 0; s < 2; s++) begin
      settled_read(5000 + s * 1000, 8, command);
      settled_read(5008 + s * 1000, 8, command);
    end
    settled_write(9000, 16, command);
    bench.check(model.tally[READ_AHEAD] == 2, "prefetch extents for the reclaim case");
    wait_quiet();
    plain = 0;
    foreach (model.directory.slots[i])
      if (model.directory.slots[i] != null && !model.directory.slots[i].dirty &&
          !model.directory.slots[i].prefetch)
        plain += model.directory.slots[i].len;
    spi_read(REG_FREE_PAGES, free_now);
    set_register(REG_RECLAIM_PAGES, free_now + plain);
    core_cycles(12_000);
    wait_quiet();
    expect_register(REG_FREE_PAGES, 16'(free_now + plain), "reclaim frees exactly the plain extents");
    expect_register(REG_FREE_SLOTS, 16'(2048 - 3), "reclaim keeps prefetch and dirty extents");
    set_register(REG_RECLAIM_PAGES, 0);
    model.settle_settings();
    for (int s = 0; s < 2; s++) begin
      isolate();
      command = bench.read(5016 + s * 1000, 64);
      wait_quiet();
      bench.expect_kind(command, READ_HIT, "prefetch extent after one reclaim round");
    end
    settled_read(1000, 32, command);
    bench.check(command.first_kind != READ_HIT, "plain clean extent survived its reclaim round");

    // Second visit drops the former prefetch extents, never the dirty one
    set_register(REG_RECLAIM_PAGES, 8191);
    core_cycles(20_000);
    wait_quiet();
    expect_register(REG_FREE_SLOTS, 16'(2048 - 1), "reclaim leaves only the dirty extent");
    expect_register(REG_FREE_PAGES, 16'(4096 - 16), "reclaim frees every clean page");
    expect_register(REG_STATUS, 16'h0001, "reclaim stops after a round that frees nothing");
    set_register(REG_RECLAIM_PAGES, 0);
    model.settle_settings();
    isolate();
    command = bench.read(9000, 16);
    wait_quiet();
    bench.expect_kind(command, READ_HIT, "dirty extent after reclaim");

    // Abandoned streams until the pool runs low
    set_register(REG_RECLAIM_PAGES, 256);
    set_register(REG_RECLAIM_SLOTS, 64);
    for (int s = 0; s < 60; s++) begin
      void'(bench.read(200_000 + s * 5000, 8));
      void'(bench.read(200_008 + s * 5000, 8));
    end
    wait_quiet();
    core_cycles(30_000);
    wait_quiet();
    spi_read(REG_FREE_PAGES, free_now);
    if (free_now < 256)
      bench.fail($sformatf("FREE_PAGES %0d after reclaim with abandoned streams, RECLAIM_PAGES 256", free_now));
    settle();
    command = bench.read(600_000, 4);
    wait_quiet();
    bench.expect_kind(command, READ_FILL, "fill after reclaim of abandoned streams");

    // Sustained misses: forced reclaim every 16 commands lets fills resume
    set_register(REG_PREFETCH_DEPTH, 0);
    for (int i = 0; i < 200; i++)
      misses_sent.push_back(bench.read(1_000_000 + i * 40, 32));
    wait_quiet();
    fills = 0;
    for (int i = 150; i < 200; i++)
      if (misses_sent[i].first_kind == READ_FILL)
        fills++;
    spi_read(REG_FREE_PAGES, free_now);
    $display("sustained misses: %0d fills among the last 50, FREE_PAGES %0d", fills, free_now);
    bench.check(fills > 0, "no fill among the last 50 of 200 sustained misses");
    flush_and_check("reclaim");
  endtask

  // ==========================================================================
  // Test: a reclaim threshold written just ahead of a command
  // ==========================================================================

  // The read's first byte is taken at the first bus edge after the 24th bit
  // of the frame that raises RECLAIM_SLOTS. The command FIFO is empty until
  // then, so the reclaim pass that the new value calls for must run ahead of
  // the read and drop the clean extent of exactly one bank.
  task automatic test_slots_write();
    bcm_command command;
    int hits;

    reset_chip();
    use_quiet_settings();
    set_register(REG_PREFETCH_DEPTH, 0);

    // One clean extent in each bank
    for (int i = 0; i < 8; i++)
      settled_read(40_000 + i * 16, 16, command);
    wait_quiet();
    wait_passes();
    expect_register(REG_FREE_SLOTS, 16'(2048 - 9), "slots before the threshold write");

    hits = model.tally[READ_HIT];
    cmd_hold = 1'b1;
    command = bench.read(40_000, 128);
    fork
      set_register(REG_RECLAIM_SLOTS, 4095);
      begin
        @(negedge spi_cs_n);
        repeat (24)
          @(posedge spi_sck);
        cmd_hold = 1'b0;
      end
    join
    wait_quiet();
    hits = model.tally[READ_HIT] - hits;
    if (hits != 7)
      bench.fail($sformatf("%s after RECLAIM_SLOTS 4095: %0d of 8 extents hit, expected 7 after one reclaim pass",
                           command.text(), hits));

    set_register(REG_RECLAIM_SLOTS, 0);
    wait_passes();
    model.settle_settings();
    flush_and_check("threshold written ahead of a command");
  endtask

  // ==========================================================================
  // Fill from a run cache that a free has made stale
  // ==========================================================================

  // Pages are taken so that the top map word ends up with a 13-page free run
  // between used pages. That word is the last one a scan reads, and a stale
  // copy of its run must never reach the run cache.
  task automatic free_top_run(longint base);
    bcm_command command;
    bit [15:0] free_now;
    int lower;

    // Pool used up in order, leaving the top word
    spi_read(REG_FREE_PAGES, free_now);
    lower = free_now - 16;
    for (int k = 0; k < 4; k++) begin
      settled_read(base + k * 2000, k < 3 ? 1020 : lower - 3 * 1020, command);
      bench.expect_kind(command, READ_FILL, "fill of the lower map");
    end
    settled_read(base + 8000, 1, command);
    bench.expect_kind(command, READ_FILL, "fill below the top run");
    settled_read(base + 10_000, 14, command);
    bench.expect_kind(command, READ_FILL, "fill of the top run");
    settled_read(base + 12_000, 1, command);
    bench.expect_kind(command, READ_FILL, "fill above the top run");
    expect_register(REG_FREE_PAGES, 16'd0, "pool used up before the cuts");

    // Head cut inside the top word
    settled_write(base + 10_001, 20, command);
    bench.expect_kind(command, WRITE_THROUGH, "head cut of the top run");
  endtask

  task automatic free_whole_pool(string why);
    set_register(REG_RECLAIM_PAGES, 8191);
    core_cycles(20_000);
    wait_quiet();
    expect_register(REG_FREE_PAGES, 16'd4096, why);
    set_register(REG_RECLAIM_PAGES, 0);
    model.settle_settings();
  endtask

  task automatic stale_cache_fill();
    localparam longint BASE = 7_000_000;
    bcm_command fills[$];

    free_top_run(BASE);

    // Head cut of 20 pages, fills straight after
    settle();
    void'(bench.write(BASE + 5000, 40));
    for (int i = 0; i < 3; i++)
      fills.push_back(bench.read(BASE + 20_000 + i * 2000, 13));
    wait_quiet();
    bench.check(fills[0].first_kind == READ_FILL, "no fill after the head cuts");

    free_whole_pool("reclaim after the stale cache case");
  endtask

  // ==========================================================================
  // Short runs below the top run
  // ==========================================================================

  // Two 5-page runs are freed below the top word's 13-page run. The scan
  // reads the top word last, and its idle stages still carry that run while
  // the found runs are trimmed, sized and sorted, so the short runs must come
  // out of the scan unchanged.
  task automatic short_runs_fill();
    localparam longint BASE = 8_000_000;
    bcm_command command;

    free_top_run(BASE);

    // Head cuts of 5 pages from the first two extents
    settled_write(BASE + 1015, 20, command);
    bench.expect_kind(command, WRITE_THROUGH, "head cut of the first extent");
    settled_write(BASE + 3015, 20, command);
    bench.expect_kind(command, WRITE_THROUGH, "head cut of the second extent");

    settled_read(BASE + 20_000, 13, command);
    bench.expect_kind(command, READ_FILL, "fill beside the short runs");
    expect_register(REG_FREE_PAGES, 16'd10, "short runs after the fill");

    free_whole_pool("reclaim after the short runs case");
  endtask

  // ==========================================================================
  // Test: malformed commands
  // ==========================================================================

  task automatic test_errors();
    bcm_command command;

    check_register_file();
    use_quiet_settings();
    stale_cache_fill();
    short_runs_fill();

    // Every tag on an error
    for (int i = 0; i < 32; i++)
      void'(bench.send(i * 1000, 0, i % 2));
    void'(bench.read(LBA_END - 1, 2));
    void'(bench.write(LBA_END - 256, 512));
    void'(bench.read(LBA_END - 1, 1023));
    void'(bench.write(64'hFFFF_0000, 1023));
    wait_quiet();

    // Exactly at the end of the LBA space
    settled_read(LBA_END - 16, 16, command);
    bench.expect_kind(command, READ_FILL, "read ending at 2^32");
    settled_write(LBA_END - 8, 8, command);
    bench.expect_kind(command, WRITE_HIT, "write ending at 2^32");
    settled_read(LBA_END - 1, 1, command);
    bench.expect_kind(command, READ_HIT, "read of the last block");
    settled_write(LBA_END - 1023, 1023, command);

    // Errors between the reads of a stream
    settled_read(3000, 8, command);
    void'(bench.read(3008, 0));
    void'(bench.write(LBA_END - 2, 9));
    wait_quiet();
    settled_read(3008, 8, command);
    bench.check(model.tally[READ_AHEAD] == 1, "error commands broke a stream");

    // Errors mixed into back-to-back traffic
    for (int i = 0; i < 40; i++) begin
      case ($urandom_range(3, 0))
        0: void'(bench.send(LBA_END - $urandom_range(10, 1), $urandom_range(1023, 11), $urandom_range(1, 0)));
        1: void'(bench.send($urandom_range(5000, 0), 0, $urandom_range(1, 0)));
        default: void'(bench.send(4000 + $urandom_range(500, 0), random_length(30), $urandom_range(1, 0)));
      endcase
    end
    wait_quiet();
    bench.check(model.tally[ERROR] >= 36, "error records missing");
    flush_and_check("errors");
  endtask

  // ==========================================================================
  // Test: resets and the SPI port
  // ==========================================================================

  task automatic test_resets();
    bcm_command command;
    bit [15:0] value;
    bit [31:0] captured;
    realtime start;
    realtime limit;

    // Register file
    check_register_file();
    set_register(REG_PREFETCH_DEPTH, 16'hFFFF);
    expect_register(REG_PREFETCH_DEPTH, 16'h03FF, "PREFETCH_DEPTH mask");
    set_register(REG_SECTORS_PER_TRACK, 16'hFFFF);
    expect_register(REG_SECTORS_PER_TRACK, 16'h03FF, "SECTORS_PER_TRACK mask");
    set_register(REG_DESTAGE_THRESHOLD, 16'hFFFF);
    expect_register(REG_DESTAGE_THRESHOLD, 16'h0FFF, "DESTAGE_THRESHOLD mask");
    set_register(REG_RECLAIM_PAGES, 16'hA000);
    expect_register(REG_RECLAIM_PAGES, 16'h0000, "RECLAIM_PAGES mask");
    set_register(REG_RECLAIM_SLOTS, 16'hF000);
    expect_register(REG_RECLAIM_SLOTS, 16'h0000, "RECLAIM_SLOTS mask");
    spi_write(REG_ID, 16'h1234);
    spi_write(REG_FREE_PAGES, 16'h0000);
    spi_write(REG_COMMANDS, 16'h00FF);
    spi_write(7'h07, 16'hFFFF);
    expect_register(REG_ID, CHIP_ID, "ID after a write");
    expect_register(REG_FREE_PAGES, 16'(model.directory.free_pages()), "FREE_PAGES after a write");
    expect_register(REG_COMMANDS, 16'(model.commands), "COMMANDS after a write");
    expect_register(7'h07, 16'h0000, "unlisted address 0x07");
    expect_register(7'h0E, 16'h0000, "unlisted address 0x0E");
    expect_register(7'h1A, 16'h0000, "unlisted address 0x1A");
    expect_register(7'h7F, 16'h0000, "unlisted address 0x7F");
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      set_register(REG_PREFETCH_DEPTH, 1 << bit_index);
      expect_register(REG_PREFETCH_DEPTH, 16'(1 << bit_index), "PREFETCH_DEPTH bit");
      set_register(REG_SECTORS_PER_TRACK, 1 << bit_index);
      expect_register(REG_SECTORS_PER_TRACK, 16'(1 << bit_index), "SECTORS_PER_TRACK bit");
    end
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      set_register(REG_RECLAIM_PAGES, 1 << bit_index);
      expect_register(REG_RECLAIM_PAGES, 16'(1 << bit_index), "RECLAIM_PAGES bit");
    end
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      set_register(REG_DESTAGE_THRESHOLD, 1 << bit_index);
      expect_register(REG_DESTAGE_THRESHOLD, 16'(1 << bit_index), "DESTAGE_THRESHOLD bit");
      set_register(REG_RECLAIM_SLOTS, 1 << bit_index);
      expect_register(REG_RECLAIM_SLOTS, 16'(1 << bit_index), "RECLAIM_SLOTS bit");
    end
    use_quiet_settings();
    set_register(REG_PREFETCH_DEPTH, 64);
    set_register(REG_SECTORS_PER_TRACK, 256);

    // R4: frames cut short by spi_cs_n, then back-to-back frames
    spi_frame({1'b0, REG_PREFETCH_DEPTH, 16'h0033, 8'h00}, 24, 16, captured);
    spi_frame({1'b0, REG_PREFETCH_DEPTH, 16'h0033, 8'h00}, 24, 23, captured);
    expect_register(REG_PREFETCH_DEPTH, 16'd64, "write frame cut before its 24th bit");
    spi_frame({1'b1, REG_ID, 24'h0}, 32, 8, captured);
    spi_frame({1'b1, REG_ID, 24'h0}, 32, 20, captured);
    expect_register(REG_ID, CHIP_ID, "read after cut frames");
    spi_frame({1'b0, REG_PREFETCH_DEPTH, 16'h0021, 8'h00}, 32, 0, captured);
    expect_register(REG_PREFETCH_DEPTH, 16'h0021, "bits after the last are ignored");
    for (int i = 0; i < 4; i++) begin
      spi_write(REG_DESTAGE_THRESHOLD, 16'(100 + i));
      expect_register(REG_DESTAGE_THRESHOLD, 16'(100 + i), "back-to-back frames");
    end

    // Frames that leave spi_miso high, whole and cut. PREFETCH_DEPTH at
    // 0x03FF ends its read with ones, and spi_mosi sends ones after the
    // address, so a register that kept its last bit would show a 1 in the
    // first bit of the next frame.
    set_register(REG_PREFETCH_DEPTH, 16'h03FF);
    spi_frame({1'b1, REG_PREFETCH_DEPTH, 24'hFF_FFFF}, 32, 0, captured);
    bench.check(captured[15:0] == 16'h03FF,
                $sformatf("PREFETCH_DEPTH 0x%h read with ones on spi_mosi", captured[15:0]));
    expect_register(REG_ID, CHIP_ID, "read after a frame that ends high");
    spi_frame({1'b1, REG_PREFETCH_DEPTH, 24'hFF_FFFF}, 32, 28, captured);
    bench.check(captured[11:0] == 12'h03F,
                $sformatf("read of PREFETCH_DEPTH cut after bit 28 gave 0x%h", captured[11:0]));
    expect_register(REG_ID, CHIP_ID, "read after a cut frame that ends high");

    // Reset inside a read frame while spi_miso is high, at bit 28
    fork
      spi_frame({1'b1, REG_PREFETCH_DEPTH, 24'hFF_FFFF}, 32, 0, captured);
      begin
        #(56 * SPI_HALF + 10);
        rst_n = 1'b0;
      end
    join
    bench.check(captured[15:0] == 16'h03F0,
                $sformatf("read of PREFETCH_DEPTH cut by reset gave 0x%h", captured[15:0]));
    reset_chip(0);
    expect_register(REG_PREFETCH_DEPTH, 16'd64, "PREFETCH_DEPTH after a reset inside a read");
    use_quiet_settings();
    set_register(REG_DESTAGE_THRESHOLD, 4095);
    set_register(REG_PREFETCH_DEPTH, 64);

    // Counters follow traffic
    set_register(REG_LOOKUP_MAX, 0);
    set_register(REG_WRITE_MAX, 0);
    for (int i = 0; i < 20; i++)
      void'(bench.send(5000 + i * 64, 32, i % 3 == 0));
    wait_quiet();
    check_counters("before resets");

    // Reset in mid-traffic, with an SPI frame cut by it
    for (int i = 0; i < 16; i++)
      void'(bench.send(8000 + i * 40, 40, i % 2));
    #(900 * core_period + 3.3);
    fork
      spi_frame({1'b0, REG_PREFETCH_DEPTH, 16'h0005, 8'h00}, 24, 0, captured);
      begin
        #(400);
        rst_n = 1'b0;
      end
    join
    reset_chip();
    check_register_file();
    void'(bench.read(8000, 40));
    wait_quiet();
    check_counters("after a reset in mid-traffic");
    flush_and_check("after a reset in mid-traffic");

    // R4: frames straight after the release, during initialization
    rst_n = 1'b0;
    #1;
    drop_traffic();
    model.reset();
    #(200);
    rst_n = 1'b1;
    #(30);
    spi_read(REG_STATUS, value);
    bench.check(value[0] == 1'b0, $sformatf("STATUS 0x%h reads initialized during the initialization pass", value));
    spi_read(REG_ID, value);
    bench.check(value == CHIP_ID, $sformatf("ID 0x%h read during initialization", value));
    spi_read(REG_FREE_PAGES, value);
    bench.check(value == 16'd4096, $sformatf("FREE_PAGES %0d during initialization", value));
    spi_read(REG_COMMANDS, value);
    bench.check(value == 16'd0, $sformatf("COMMANDS %0d during initialization", value));
    wait (cmd_ready === 1'b1);
    check_register_file();

    // Bus clock stopped through reset: the bus domain stays in reset
    bus_running = 1'b0;
    #(3 * BUS_PERIOD);
    rst_n = 1'b0;
    #1;
    drop_traffic();
    model.reset();
    #(100);
    rst_n = 1'b1;
    void'(bench.read(12_000, 8));
    start = $realtime;
    while ($realtime < start + 600 * core_period) begin
      #(core_period);
      if (cmd_ready !== 1'b0 || res_valid !== 1'b0) begin
        bench.fail("bus port active while bus_clk is stopped after reset");
        break;
      end
    end
    expect_register(REG_STATUS, 16'h0001, "core initialized while the bus clock is stopped");
    bus_running = 1'b1;
    start = $realtime;
    wait (cmd_ready === 1'b1);
    if ($realtime - start > 4 * BUS_PERIOD + 12)
      bench.fail($sformatf("cmd_ready rose %0.1f ns after bus_clk started, limit 4 bus cycles", $realtime - start));
    wait_quiet();

    // Core clock stopped through reset: no command is taken
    core_running = 1'b0;
    #(3 * core_period);
    rst_n = 1'b0;
    #1;
    drop_traffic();
    model.reset();
    #(100);
    rst_n = 1'b1;
    void'(bench.read(12_100, 8));
    start = $realtime;
    while ($realtime < start + 3000) begin
      #(BUS_PERIOD);
      if (cmd_ready !== 1'b0 || res_valid !== 1'b0) begin
        bench.fail("bus port active while core_clk is stopped after reset");
        break;
      end
    end
    core_running = 1'b1;
    start = $realtime;
    limit = start + INIT_LIMIT * core_period + 4 * BUS_PERIOD;
    wait (cmd_ready === 1'b1);
    if ($realtime > limit)
      bench.fail($sformatf("cmd_ready rose %0.1f core cycles after core_clk started", to_cycles($realtime - start)));
    wait_quiet();

    // Bus clock stopped in mid-traffic, records held in the chip
    for (int i = 0; i < 12; i++)
      void'(bench.send(13_000 + i * 30, 30, i % 2));
    #(1500 * core_period);
    bus_running = 1'b0;
    #(5000);
    bus_running = 1'b1;
    wait_quiet();
    check_counters("after the bus clock stopped");

    // Scan capture: records still in the hit list meet a reset while the
    // clocks are stopped, so no edge clears the result side during reset.
    ready_mode = 2;
    for (int i = 0; i < 6; i++)
      void'(bench.read(17_000 + i * 20, 8));
    core_cycles(3000);
    core_running = 1'b0;
    bus_running = 1'b0;
    #(3 * BUS_PERIOD);
    rst_n = 1'b0;
    #1;
    drop_traffic();
    model.reset();
    ready_mode = 0;
    scan_mode = 1'b1;
    #(100);
    rst_n = 1'b1;
    #(20);
    core_running = 1'b1;
    bus_running = 1'b1;
    start = $realtime;
    while ($realtime < start + 600 * core_period) begin
      #(core_period);
      if (res_valid !== 1'b0) begin
        bench.fail("res_valid high after a reset in scan mode with no command sent");
        break;
      end
    end
    scan_read(REG_ID, value);
    bench.check(value == CHIP_ID, $sformatf("ID 0x%h read over core_clk in scan mode", value));
    scan_read(REG_PREFETCH_DEPTH, value);
    bench.check(value == 16'd64, $sformatf("PREFETCH_DEPTH 0x%h read over core_clk in scan mode", value));
    rst_n = 1'b0;
    #(2 * core_period);
    scan_mode = 1'b0;
    reset_chip();
    check_register_file();

    // A write frame in the first cycles after reset takes effect
    rst_n = 1'b0;
    #1;
    drop_traffic();
    model.reset();
    #(150);
    rst_n = 1'b1;
    #(25);
    set_register(REG_PREFETCH_DEPTH, 12);
    expect_register(REG_PREFETCH_DEPTH, 16'd12, "write frame right after reset");
    wait (cmd_ready === 1'b1);
    for (int i = 0; i < 10; i++)
      void'(bench.send(15_000 + i * 8, 8, 1'b0));
    wait_quiet();
    flush_and_check("after the last reset");
  endtask

  // ==========================================================================
  // Test: straps changed during traffic
  // ==========================================================================

  task automatic test_straps();
    bit [15:0] value;
    realtime start;
    bit [15:0] base;

    check_register_file();
    use_quiet_settings();
    set_register(REG_PREFETCH_DEPTH, 40);

    for (int i = 0; i < 30; i++)
      void'(bench.send(2000 + $urandom_range(1000, 0), random_length(60), $urandom_range(1, 0)));
    #(2000 * core_period);

    // R5: quiet the handshakes, then raise the strap outside reset
    cmd_hold = 1'b1;
    ready_mode = 2;
    #(3 * BUS_PERIOD);
    bist_mode = 1'b1;
    #(4 * BUS_PERIOD);
    drop_traffic();
    model.restart_engine();
    cmd_hold = 1'b0;
    ready_mode = 0;
    bench.check(cmd_ready === 1'b0 && res_valid === 1'b0, "bus port active after bist_mode rose");
    void'(bench.read(2500, 8));
    start = $realtime;
    while ($realtime < start + 25_000 * core_period) begin
      #(100 * core_period);
      if (cmd_ready !== 1'b0 || res_valid !== 1'b0 || bist_done !== 1'b0) begin
        bench.fail("bus port or self-test active with bist_mode raised outside reset");
        break;
      end
    end
    expect_register(REG_ID, CHIP_ID, "ID with bist_mode high");
    spi_read(REG_STATUS, value);
    bench.check(value[1] == 1'b1 && value[2] == 1'b0, $sformatf("STATUS 0x%h with bist_mode high", value));
    expect_register(REG_PREFETCH_DEPTH, 16'd40, "setting kept with bist_mode high");
    drop_traffic();

    // Lowering the strap runs the initialization pass
    bist_mode = 1'b0;
    model.restart_engine();
    start = $realtime;
    wait (cmd_ready === 1'b1);
    if ($realtime - start > INIT_LIMIT * core_period + 4 * BUS_PERIOD)
      bench.fail($sformatf("cmd_ready rose %0.1f cycles after bist_mode fell", to_cycles($realtime - start)));
    expect_register(REG_FREE_PAGES, 16'd4096, "directory cleared after bist_mode fell");
    expect_register(REG_FREE_SLOTS, 16'd2048, "slots cleared after bist_mode fell");
    spi_read(REG_COMMANDS, base);
    for (int i = 0; i < 30; i++)
      void'(bench.send(2000 + $urandom_range(1000, 0), random_length(60), $urandom_range(1, 0)));
    wait_quiet();
    flush_and_check("after bist_mode fell", base);
  endtask

  // ==========================================================================
  // Test: full hit list
  // ==========================================================================

  task automatic test_hitlist();
    realtime start;
    bit ready_fell = 0;

    check_register_file();
    use_quiet_settings();
    set_register(REG_PREFETCH_DEPTH, 0);

    // Forty small extents with gaps
    for (int i = 0; i < 40; i++)
      void'(bench.read(50_000 + i * 10, 4));
    wait_quiet();

    // Long reads give many records each; nothing drains for a long stretch
    ready_mode = 2;
    for (int i = 0; i < 16; i++)
      void'(bench.read(50_000 + (i % 4) * 2, 390));
    start = $realtime;
    while ($realtime < start + 40_000 * core_period) begin
      #(200 * core_period);
      if (cmd_ready === 1'b0 && bench.cmd_bytes.size() > 0)
        ready_fell = 1;
    end
    bench.check(ready_fell, "cmd_ready never fell with the hit list full");
    bench.check(res_valid === 1'b1, "res_valid low with records waiting");
    ready_mode = 0;
    wait_quiet();

    // Random stalls, long and short
    ready_mode = 1;
    ready_percent = 20;
    for (int i = 0; i < 30; i++)
      void'(bench.send(50_000 + $urandom_range(400, 0), random_length(200), $urandom_range(3, 0) == 0));
    #(20_000 * core_period);
    ready_percent = 70;
    bus_running = 1'b0;
    #(3000);
    bus_running = 1'b1;
    wait_quiet();
    ready_mode = 0;
    flush_and_check("hit list");
  endtask

  // ==========================================================================
  // Test: full directory
  // ==========================================================================

  task automatic test_directory();
    bcm_command command;

    check_register_file();
    use_quiet_settings(4095);
    set_register(REG_PREFETCH_DEPTH, 0);

    // Rows 0 to 253: single-sector extents two blocks apart
    for (int i = model.directory.valid_count; i < 2032; i++) begin
      void'(bench.read(10_000 + 2 * i, 1));
      if (i % 256 == 255)
        wait_quiet(50);
    end
    wait_quiet();
    bench.check(model.directory.first_free_slot() == 2032,
          $sformatf("first free slot %0d after 2032 fills", model.directory.first_free_slot()));

    // Row 254 singles, row 255 a head, a tail and six singles
    for (int i = 0; i < 8; i++)
      void'(bench.read(1052 + 2 * i, 1));
    void'(bench.read(990, 15));
    void'(bench.read(1010, 20));
    for (int i = 0; i < 6; i++)
      void'(bench.read(1040 + 2 * i, 1));
    wait_quiet();
    bench.check(model.directory.first_free_slot() < 0, "directory not full");
    check_counters("full directory");

    // R6: head and tail both in row 255
    isolate();
    command = bench.read(1000, 20);
    wait_quiet();
    bench.check(command.records == 3, $sformatf("R6 read gave %0d records", command.records));

    // Records in every lane of rows 254 and 255
    isolate();
    command = bench.read(995, 72);
    wait_quiet();
    bench.check(command.records == 17, $sformatf("read over rows 254 and 255 gave %0d records", command.records));

    // No free slot
    settled_read(500_000, 8, command);
    bench.expect_kind(command, READ_THROUGH, "read miss with no free slot");
    settled_write(500_000, 8, command);
    bench.expect_kind(command, WRITE_THROUGH, "write with no free slot");
    settled_write(10_200, 1, command);
    bench.expect_kind(command, WRITE_HIT, "covered write with no free slot");

    // A write that drops an interior extent, whose slot waits for reclaim
    settled_write(10_201, 3, command);
    void'(bench.read(10_200, 8));
    void'(bench.read(600_000, 2));
    wait_quiet();
    flush_and_check("directory");
  endtask

  // ==========================================================================
  // Test: random mixed traffic
  // ==========================================================================

  task automatic test_random();
    int commands = 360;

    check_register_file();
    model.data.window_depth = 8;
    set_register(REG_DESTAGE_THRESHOLD, $urandom_range(12, 2));
    set_register(REG_RECLAIM_PAGES, 1024 + $urandom_range(1024, 0));
    set_register(REG_RECLAIM_SLOTS, 64);
    set_register(REG_PREFETCH_DEPTH, $urandom_range(40, 1));
    set_register(REG_SECTORS_PER_TRACK, $urandom_range(400, 2));
    strobe_servo($urandom_range(127, 0));
    ready_mode = 1;
    ready_percent = 80;

    for (int i = 0; i < commands; i++) begin
      int pick = $urandom_range(99, 0);
      longint lba = $urandom_range(3000, 0);
      if (pick < 45)
        void'(bench.read(lba, random_length(300)));
      else if (pick < 88)
        void'(bench.write(lba, random_length(300)));
      else if (pick < 93)
        void'(bench.send(lba, 0, $urandom_range(1, 0)));
      else if (pick < 96)
        void'(bench.read(lba + 3000, 8));
      else
        void'(bench.send(LBA_END - $urandom_range(8, 1), 9, $urandom_range(1, 0)));
      if (i % 60 == 59) begin
        wait_quiet();
        strobe_servo($urandom_range(127, 0));
      end
      if (i % 90 == 89)
        settle();
    end
    wait_quiet();
    ready_mode = 0;
    $display("random: %0d transfers reordered, %0d clean extents reclaimed in the model view",
             model.data.reordered, model.reclaim_gone);
    flush_and_check("random");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    #(30_000_000);
    bench.fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    string name;
    model = new();
    bench = new(model);
    four_state = $isunknown(unknown_probe);
    if ($value$plusargs("test=%s", name))
      bench.test_name = name;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    bench.trace = $test$plusargs("trace");

    start_reset();
    slack_cycles = 10.0 * BUS_PERIOD / core_period + 6.0;
    $display("test %s seed %0d core period %0.2f ns", bench.test_name, seed, core_period);

    if (bench.test_name != "bist")
      reset_chip();

    case (bench.test_name)
      "workload":  test_workload();
      "writes":    test_writes();
      "bist": begin
        test_bist();
        test_bist_faults();
      end
      "bist_faults": test_bist_faults();
      "streams":   test_streams();
      "destage":   test_destage();
      "reclaim":   begin test_reclaim(); test_slots_write(); end
      "errors":    test_errors();
      "resets":    test_resets();
      "straps":    test_straps();
      "hitlist":   test_hitlist();
      "directory": test_directory();
      "random":    test_random();
      default:     bench.fail({"unknown test ", bench.test_name});
    endcase

    bench.drain_reports();
    $display("records %0d, commands %0d, data sectors checked %0d, failures %0d",
             records_seen, bench.command_count, model.data.checked_sectors, bench.failures);
    if (bench.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
