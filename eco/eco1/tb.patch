diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -77,10 +77,10 @@
       "+test=reclaim",
       "+test=errors",
       "+test=resets",
-      "+test=straps",
-      "+test=hitlist",
+      "+test=straps,hitlist",
       "+test=directory",
-      "+test=random"
+      "+test=random",
+      "+test=revision,flag_meet,flag_resets"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/model/kilsyth_model_pkg.sv b/model/kilsyth_model_pkg.sv
--- a/model/kilsyth_model_pkg.sv
+++ b/model/kilsyth_model_pkg.sv
@@ -26,6 +26,10 @@
   localparam bit [3:0] DESTAGE       = 4'h8;
   localparam bit [3:0] ERROR         = 4'hF;
 
+  // Metal revision 1: the REVISION register and STATUS bit 5
+  localparam bit [15:0] CHIP_REVISION    = 16'h0001;
+  localparam int        STATUS_MALFORMED = 5;
+
   // ==========================================================================
   // Miss reports
   // ==========================================================================
@@ -592,6 +596,9 @@
     int     tally[16];
     int     reclaim_gone;
 
+    // Malformed-command flag, STATUS bit 5, held in the core domain
+    bit     malformed_seen;
+
     // Read-ahead decision of the last read
     bit         ahead_pending;
     bit         ahead_allowed;
@@ -612,7 +619,8 @@
       reset();
     endfunction
 
-    // The core engine alone restarts: the settings stay
+    // The core engine alone restarts: the settings and the register file,
+    // the malformed-command flag included, stay
     function void restart_engine();
       directory.clear();
       streams.clear();
@@ -640,6 +648,7 @@
       servo_moving = 0;
       commands = 0;
       reclaim_gone = 0;
+      malformed_seen = 0;
       ahead_pending = 0;
       ahead_allowed = 0;
       ahead_required = 0;
@@ -676,6 +685,20 @@
       servo_moving = 0;
     endfunction
 
+    // A write of any value to STATUS clears the flag when no ERROR record
+    // waits; the bench decides the case where the two meet.
+    function void clear_malformed();
+      malformed_seen = 0;
+    endfunction
+
+    // STATUS with the given low bits: initialized, bist_mode, self-test done,
+    // self-test failed and pass running
+    function bit [15:0] status(bit [4:0] low);
+      bit [15:0] value = 16'(low);
+      value[STATUS_MALFORMED] = malformed_seen;
+      return value;
+    endfunction
+
     function void set_servo(int position);
       servo_before = servo;
       servo = position;
@@ -724,9 +747,10 @@
       command.records = records.size();
       commands++;
 
-      if (command.malformed())
+      if (command.malformed()) begin
         check_error(command, records);
-      else if (command.write)
+        malformed_seen = 1;
+      end else if (command.write)
         check_write(command, records);
       else
         check_read(command, records);
diff -ruN a/tb/kilsyth_bench_pkg.sv b/tb/kilsyth_bench_pkg.sv
--- a/tb/kilsyth_bench_pkg.sv
+++ b/tb/kilsyth_bench_pkg.sv
@@ -10,6 +10,7 @@
 
   import kilsyth_model_pkg::*;
 
+  localparam bit [6:0] REG_STATUS            = 7'h01;
   localparam bit [6:0] REG_PREFETCH_DEPTH    = 7'h02;
   localparam bit [6:0] REG_SECTORS_PER_TRACK = 7'h03;
   localparam bit [6:0] REG_DESTAGE_THRESHOLD = 7'h04;
@@ -147,6 +148,7 @@
 
     function void note_register(bit [6:0] address, int value);
       case (address)
+        REG_STATUS:            model.clear_malformed();
         REG_PREFETCH_DEPTH:    model.depth = value & 'h3FF;
         REG_SECTORS_PER_TRACK: model.tracks = value & 'h3FF;
         REG_DESTAGE_THRESHOLD: model.set_destage_threshold(value & 'hFFF);
diff -ruN a/tb/kilsyth_tb.sv b/tb/kilsyth_tb.sv
--- a/tb/kilsyth_tb.sv
+++ b/tb/kilsyth_tb.sv
@@ -21,6 +21,7 @@
   localparam bit [6:0] REG_DESTAGE_THRESHOLD = 7'h04;
   localparam bit [6:0] REG_RECLAIM_PAGES     = 7'h05;
   localparam bit [6:0] REG_RECLAIM_SLOTS     = 7'h06;
+  localparam bit [6:0] REG_REVISION          = 7'h07;
   localparam bit [6:0] REG_FREE_PAGES        = 7'h08;
   localparam bit [6:0] REG_FREE_SLOTS        = 7'h09;
   localparam bit [6:0] REG_DIRTY_EXTENTS     = 7'h0A;
@@ -630,7 +631,7 @@
     expect_register(REG_DIRTY_EXTENTS, 16'(model.directory.dirty_count), {why, ": DIRTY_EXTENTS"});
     expect_register(REG_COMMANDS, 16'(base_commands + model.commands), {why, ": COMMANDS"});
     if (!model.background_possible())
-      expect_register(REG_STATUS, 16'h0001, {why, ": STATUS when idle"});
+      expect_register(REG_STATUS, model.status(5'b00001), {why, ": STATUS when idle"});
   endtask
 
   // Force every dirty extent out and compare the disk with the host's view
@@ -652,6 +653,7 @@
   task automatic check_register_file();
     bit [15:0] value;
     expect_register(REG_ID,                CHIP_ID,  "ID");
+    expect_register(REG_REVISION,          CHIP_REVISION, "REVISION");
     expect_register(REG_PREFETCH_DEPTH,    16'd64,   "PREFETCH_DEPTH reset");
     expect_register(REG_SECTORS_PER_TRACK, 16'd256,  "SECTORS_PER_TRACK reset");
     expect_register(REG_DESTAGE_THRESHOLD, 16'd256,  "DESTAGE_THRESHOLD reset");
@@ -664,7 +666,7 @@
     expect_register(REG_BIST_CYCLES,       16'd0,    "BIST_CYCLES reset");
     for (int k = 0; k < 10; k++)
       expect_register(REG_BIST_RESULT + 7'(k), 16'd0, $sformatf("BIST_RESULT_%0d reset", k));
-    expect_register(REG_STATUS, 16'h0001, "STATUS after initialization");
+    expect_register(REG_STATUS, model.status(5'b00001), "STATUS after initialization");
   endtask
 
   // ==========================================================================
@@ -1025,7 +1027,7 @@
     for (int k = 0; k < 10; k++)
       expect_register(REG_BIST_RESULT + 7'(k), 16'h8000, $sformatf("BIST_RESULT_%0d", k));
     expect_register(REG_BIST_RESULT + 7'd10, 16'h0000, "address after BIST_RESULT_9");
-    expect_register(REG_STATUS, 16'h0006, "STATUS after the self-test");
+    expect_register(REG_STATUS, model.status(5'b00110), "STATUS after the self-test");
     bench.check(bist_done === 1'b1 && bist_fail === 1'b0, "bist_done or bist_fail changed after the test");
 
     // Functional reset afterwards
@@ -1135,7 +1137,7 @@
     // Pins and registers
     bench.check(bist_fail === any_fault, $sformatf("bist_fail %b with faulty memories, expected %b",
                                                    bist_fail, any_fault));
-    expect_register(REG_STATUS, {12'd0, any_fault, 3'b110}, "STATUS after the faulty self-test");
+    expect_register(REG_STATUS, model.status({1'b0, any_fault, 3'b110}), "STATUS after the faulty self-test");
     for (int k = 0; k < MEMORIES; k++) begin
       string name = sram_fault_pkg::memory_name(k);
       string fault = "fault-free";
@@ -1405,7 +1407,7 @@
     wait_quiet();
     expect_register(REG_FREE_SLOTS, 16'(2048 - 1), "reclaim leaves only the dirty extent");
     expect_register(REG_FREE_PAGES, 16'(4096 - 16), "reclaim frees every clean page");
-    expect_register(REG_STATUS, 16'h0001, "reclaim stops after a round that frees nothing");
+    expect_register(REG_STATUS, model.status(5'b00001), "reclaim stops after a round that frees nothing");
     set_register(REG_RECLAIM_PAGES, 0);
     model.settle_settings();
     isolate();
@@ -1655,11 +1657,11 @@
     spi_write(REG_ID, 16'h1234);
     spi_write(REG_FREE_PAGES, 16'h0000);
     spi_write(REG_COMMANDS, 16'h00FF);
-    spi_write(7'h07, 16'hFFFF);
+    spi_write(REG_REVISION, 16'hFFFF);
     expect_register(REG_ID, CHIP_ID, "ID after a write");
     expect_register(REG_FREE_PAGES, 16'(model.directory.free_pages()), "FREE_PAGES after a write");
     expect_register(REG_COMMANDS, 16'(model.commands), "COMMANDS after a write");
-    expect_register(7'h07, 16'h0000, "unlisted address 0x07");
+    expect_register(REG_REVISION, CHIP_REVISION, "REVISION after a write");
     expect_register(7'h0E, 16'h0000, "unlisted address 0x0E");
     expect_register(7'h1A, 16'h0000, "unlisted address 0x1A");
     expect_register(7'h7F, 16'h0000, "unlisted address 0x7F");
@@ -1790,7 +1792,7 @@
         break;
       end
     end
-    expect_register(REG_STATUS, 16'h0001, "core initialized while the bus clock is stopped");
+    expect_register(REG_STATUS, model.status(5'b00001), "core initialized while the bus clock is stopped");
     bus_running = 1'b1;
     start = $realtime;
     wait (cmd_ready === 1'b1);
@@ -2101,6 +2103,553 @@
   endtask
 
   // ==========================================================================
+  // Metal revision 1: malformed-command flag
+  // ==========================================================================
+
+  // STATUS with the chip initialized: bit 5 as wanted, bit 0 set, bit 4
+  // (a pass is running) either way and every other bit clear
+  task automatic expect_flag(bit want, string why);
+    bit [15:0] value;
+    spi_read(REG_STATUS, value);
+    if (value[STATUS_MALFORMED] !== want)
+      bench.fail($sformatf("%s: STATUS 0x%h, malformed-command flag %b, expected %b",
+                           why, value, value[STATUS_MALFORMED], want));
+    else if ((value & ~16'h0010) !== 16'({want, 5'b00001}))
+      bench.fail($sformatf("%s: STATUS 0x%h, expected 0x%h", why, value, 16'({want, 5'b00001})));
+  endtask
+
+  // Every address from 0x00 to 0x1F, read in one sweep once no pass runs
+  task automatic read_map(output bit [15:0] values[32]);
+    wait_passes();
+    for (int address = 0; address < 32; address++)
+      spi_read(7'(address), values[address]);
+  endtask
+
+  // Every register reads as before, STATUS bit 5 aside
+  task automatic expect_map(bit [15:0] earlier[32], string why);
+    bit [15:0] after[32];
+    bit [15:0] mask;
+    read_map(after);
+    for (int address = 0; address < 32; address++) begin
+      mask = (address == REG_STATUS) ? ~(16'd1 << STATUS_MALFORMED) : 16'hFFFF;
+      if ((after[address] & mask) !== (earlier[address] & mask))
+        bench.fail($sformatf("%s: register 0x%h reads 0x%h, 0x%h before", why, address,
+                             after[address], earlier[address]));
+    end
+  endtask
+
+  // A malformed command, answered by one ERROR record, sets the flag
+  task automatic send_malformed(longint lba, int count, bit write, string why);
+    bcm_command command;
+    command = bench.send(lba, count, write);
+    wait_quiet(60);
+    bench.check(command.malformed(), $sformatf("bench error: %s is not malformed", command.text()));
+    bench.expect_kind(command, ERROR, why);
+    bench.check(model.malformed_seen, $sformatf("%s: model flag not set", why));
+    expect_flag(1'b1, $sformatf("%s, lba=%0d count=%0d", why, lba, count));
+  endtask
+
+  // A legal command leaves the flag as it is
+  task automatic send_legal(longint lba, int count, bit write, bit flag, string why);
+    bcm_command command;
+    command = bench.send(lba, count, write);
+    wait_quiet(60);
+    bench.check(!command.malformed(), $sformatf("bench error: %s is malformed", command.text()));
+    if (command.first_kind == ERROR)
+      bench.fail($sformatf("%s: %s answered with ERROR", why, command.text()));
+    expect_flag(flag, $sformatf("%s, lba=%0d count=%0d", why, lba, count));
+  endtask
+
+  // ==========================================================================
+  // Test: REVISION and the malformed-command flag
+  // ==========================================================================
+
+  task automatic test_revision();
+    bit [15:0] earlier[32];
+    bit [15:0] value;
+    bit [31:0] captured;
+    bit [15:0] clears[8] = '{16'h0000, 16'hFFFF, 16'h0020, 16'hFFDF, 16'h5A5A, 16'hA5A5, 16'h0001, 16'h8000};
+    bit [6:0]  others[10] = '{7'h00, 7'h02, 7'h07, 7'h0B, 7'h0C, 7'h0E, 7'h11, 7'h21, 7'h41, 7'h7F};
+
+    // Identity of metal revision 1
+    check_register_file();
+    expect_register(REG_ID, CHIP_ID, "ID of metal revision 1");
+    expect_register(REG_REVISION, CHIP_REVISION, "REVISION of metal revision 1");
+    use_quiet_settings();
+    set_register(REG_PREFETCH_DEPTH, 24);
+    set_register(REG_SECTORS_PER_TRACK, 100);
+
+    // Legal commands up to the end of the LBA space: flag stays clear
+    send_legal(0, 1023, 1'b0, 1'b0, "count 1023 at LBA 0");
+    send_legal(LBA_END - 16, 16, 1'b0, 1'b0, "read with S+N = 2^32");
+    send_legal(LBA_END - 1, 1, 1'b1, 1'b0, "write of the last block, S+N = 2^32");
+    send_legal(LBA_END - 1023, 1023, 1'b0, 1'b0, "count 1023 with S+N = 2^32");
+    send_legal(LBA_END - 1023, 1023, 1'b1, 1'b0, "write of 1023 with S+N = 2^32");
+    send_legal(5000, 40, 1'b1, 1'b0, "write in the middle");
+    send_legal(5010, 20, 1'b0, 1'b0, "read in the middle");
+    expect_register(REG_COMMANDS, 16'(model.commands), "COMMANDS after legal commands");
+
+    // Writes to REVISION and ID are ignored and change nothing else
+    read_map(earlier);
+    bench.check(earlier[REG_REVISION] == CHIP_REVISION, $sformatf("REVISION 0x%h in the map", earlier[REG_REVISION]));
+    bench.check(earlier[REG_ID] == CHIP_ID, $sformatf("ID 0x%h in the map", earlier[REG_ID]));
+    foreach (clears[i]) begin
+      spi_write(REG_REVISION, clears[i]);
+      expect_register(REG_REVISION, CHIP_REVISION, $sformatf("REVISION after a write of 0x%h", clears[i]));
+      spi_write(REG_ID, clears[i]);
+      expect_register(REG_ID, CHIP_ID, $sformatf("ID after a write of 0x%h", clears[i]));
+    end
+    expect_map(earlier, "writes to REVISION and ID");
+    expect_flag(1'b0, "writes to REVISION and ID");
+
+    // Each malformed kind sets the flag; a write to STATUS clears it
+    send_malformed(0, 0, 1'b0, "read of count 0");
+    set_register(REG_STATUS, 16'h0000);
+    expect_flag(1'b0, "clear after a count of 0");
+    send_malformed(123_456, 0, 1'b1, "write of count 0");
+    set_register(REG_STATUS, 16'h0000);
+    send_malformed(LBA_END - 1, 0, 1'b0, "count 0 at the last block");
+    set_register(REG_STATUS, 16'h0000);
+    send_legal(LBA_END - 2, 2, 1'b0, 1'b0, "S+N = 2^32, boundary");
+    send_malformed(LBA_END - 2, 3, 1'b0, "read with S+N = 2^32 + 1");
+    set_register(REG_STATUS, 16'h0000);
+    send_legal(LBA_END - 1022, 1022, 1'b1, 1'b0, "write with S+N = 2^32, boundary");
+    send_malformed(LBA_END - 1022, 1023, 1'b1, "write with S+N = 2^32 + 1");
+    set_register(REG_STATUS, 16'h0000);
+    send_malformed(LBA_END - 1, 2, 1'b1, "write of 2 from the last block");
+    set_register(REG_STATUS, 16'h0000);
+    send_malformed(LBA_END - 512, 1023, 1'b0, "read of 1023 across 2^32");
+    set_register(REG_STATUS, 16'h0000);
+    send_malformed(64'hFFFF_FFFF, 1023, 1'b0, "largest S+N");
+    set_register(REG_STATUS, 16'h0000);
+    expect_flag(1'b0, "clear after every malformed kind");
+
+    // Not cleared by reads of STATUS, of other registers or cut read frames
+    send_malformed(777, 0, 1'b0, "set before the reads");
+    expect_flag(1'b1, "first read of STATUS");
+    expect_flag(1'b1, "second read of STATUS");
+    read_map(earlier);
+    spi_frame({1'b1, REG_STATUS, 24'h0}, 32, 8, captured);
+    spi_frame({1'b1, REG_STATUS, 24'h0}, 32, 20, captured);
+    spi_frame({1'b1, REG_STATUS, 24'hFF_FFFF}, 32, 0, captured);
+    bench.check(captured[15:0] == 16'h0021, $sformatf("STATUS 0x%h read with ones on spi_mosi", captured[15:0]));
+    expect_flag(1'b1, "STATUS read five times and the map once");
+
+    // Not cleared by writes elsewhere or by write frames to STATUS cut short
+    foreach (others[i]) begin
+      spi_write(others[i], 16'hFFFF);
+      expect_flag(1'b1, $sformatf("write to 0x%h", others[i]));
+    end
+    set_register(REG_PREFETCH_DEPTH, 24);
+    spi_frame({1'b0, REG_STATUS, 16'h0000, 8'h00}, 24, 16, captured);
+    expect_flag(1'b1, "write frame to STATUS cut after 16 bits");
+    spi_frame({1'b0, REG_STATUS, 16'h0000, 8'h00}, 24, 23, captured);
+    expect_flag(1'b1, "write frame to STATUS cut after 23 bits");
+
+    // Not cleared by legal traffic
+    send_legal(5000, 8, 1'b0, 1'b1, "read after the flag was set");
+    send_legal(5004, 8, 1'b1, 1'b1, "write after the flag was set");
+
+    // Cleared by a write of any value, which changes nothing else
+    foreach (clears[i]) begin
+      if (i > 0)
+        send_malformed(LBA_END - 3, 4 + i, i % 2, "set before a clear");
+      read_map(earlier);
+      bench.check(earlier[REG_STATUS][STATUS_MALFORMED], "flag clear in the map before a clear");
+      set_register(REG_STATUS, clears[i]);
+      expect_flag(1'b0, $sformatf("write of 0x%h to STATUS", clears[i]));
+      expect_map(earlier, $sformatf("write of 0x%h to STATUS", clears[i]));
+      expect_flag(1'b0, $sformatf("map read after a write of 0x%h to STATUS", clears[i]));
+    end
+
+    // A write with the flag already clear changes nothing
+    read_map(earlier);
+    set_register(REG_STATUS, 16'hFFFF);
+    expect_map(earlier, "write to STATUS with the flag clear");
+    expect_flag(1'b0, "write to STATUS with the flag clear");
+
+    // Errors mixed into traffic, the flag left set for the final check
+    for (int i = 0; i < 30; i++)
+      void'(bench.send(6000 + $urandom_range(800, 0), random_length(40), $urandom_range(1, 0)));
+    void'(bench.read(LBA_END - 4, 5));
+    for (int i = 0; i < 10; i++)
+      void'(bench.send(6000 + $urandom_range(800, 0), random_length(40), $urandom_range(1, 0)));
+    wait_quiet();
+    expect_flag(1'b1, "error among traffic");
+    flush_and_check("revision");
+  endtask
+
+  // ==========================================================================
+  // Test: a STATUS write that meets a waiting ERROR record
+  // ==========================================================================
+
+  // A malformed command is offered at a time aligned to both the core and
+  // the bus clock, so that it leaves the command FIFO at the same core edge
+  // E in every trial. One frame on STATUS completes its request (8th rising
+  // edge of a read, 24th of a write) at an offset from that time, swept in
+  // steps of a third of a core cycle. The access is applied at a core edge
+  // X(offset); one core cycle later in the offset gives X + 1.
+  //
+  //   read  applied at X returns the flag of edge X - 1: 1 once X >= E + 2
+  //   write applied at X: the flag ends at 1 for X <= Q, where the record
+  //         enters the queue at Q >= E + 1 (rule 1 over rule 2)
+  //
+  // So a read that sees 0 at an offset marks X <= E + 1, and the write at
+  // that offset must leave the flag set. A read that sees 0 where the read
+  // one core cycle later sees 1 marks X = E + 1 exactly: the write of that
+  // offset meets the waiting record. A write that leaves 1 where the read
+  // sees 1 was applied between E + 2 and Q: it meets as well. A read and a
+  // write whose requests complete at the same time are taken to be applied
+  // at the same edge, as section 9.3 gives one rule for both.
+  localparam int MEET_STEPS  = 3;
+  localparam int MEET_CYCLES = 32;
+
+  // Least common multiple of the core and bus periods, in picoseconds
+  function automatic longint clock_grid_ps();
+    longint a = longint'(core_period * 1000.0);
+    longint b = longint'(BUS_PERIOD * 1000.0);
+    longint x = a;
+    longint y = b;
+    longint t;
+    while (y != 0) begin
+      t = x % y;
+      x = y;
+      y = t;
+    end
+    return a / x * b;
+  endfunction
+
+  // One trial: returns bit 5 as the read frame saw it, or as a read after
+  // the write frame sees it
+  task automatic meet_trial(bit write_frame, realtime offset, output bit seen);
+    bcm_command command;
+    bit [15:0] value;
+    bit [31:0] captured;
+    longint grid = clock_grid_ps();
+    longint now_ps;
+    realtime command_at;
+    realtime frame_at;
+    realtime start_at;
+    realtime lead;
+
+    // Forced passes may run ahead of every 17th command, so no trial takes
+    // that place
+    if (model.commands % 16 == 0) begin
+      void'(bench.read(64'd100, 4));
+      wait_quiet(60);
+    end
+
+    // Aligned start, far enough ahead for the longest frame lead
+    lead = (write_frame ? 47 : 15) * SPI_HALF;
+    now_ps = longint'($realtime * 1000.0);
+    command_at = (now_ps / grid + 1 + (1500_000 + grid - 1) / grid) * grid / 1000.0;
+    frame_at = command_at + offset - lead;
+    start_at = (frame_at < command_at) ? frame_at : command_at;
+    #(start_at - $realtime);
+    fork
+      begin
+        if (command_at > start_at)
+          #(command_at - start_at);
+        command = bench.read(64'd900, 0);
+      end
+      begin
+        if (frame_at > start_at)
+          #(frame_at - start_at);
+        if (write_frame)
+          spi_frame({1'b0, REG_STATUS, 16'h0000, 8'h00}, 24, 0, captured);
+        else
+          spi_frame({1'b1, REG_STATUS, 24'h0}, 32, 0, captured);
+      end
+    join
+    wait_quiet(60);
+    bench.expect_kind(command, ERROR, "malformed command of a meeting trial");
+
+    // Outcome, then the flag cleared for the next trial
+    spi_read(REG_STATUS, value);
+    if (write_frame) begin
+      seen = value[STATUS_MALFORMED];
+      bench.check(value[3:0] == 4'b0001 && value[15:6] == 0,
+                  $sformatf("offset %0.1f ns: STATUS 0x%h after a meeting write", offset, value));
+    end else begin
+      seen = captured[STATUS_MALFORMED];
+      bench.check(captured[3:0] == 4'b0001 && captured[15:6] == 0,
+                  $sformatf("offset %0.1f ns: STATUS 0x%h read in a meeting trial", offset, captured[15:0]));
+      if ((value & ~16'h0010) !== 16'h0021)
+        bench.fail($sformatf("offset %0.1f ns: STATUS 0x%h after the ERROR record, expected 0x0021",
+                             offset, value));
+    end
+    set_register(REG_STATUS, 16'h0000);
+    expect_flag(1'b0, "clear between meeting trials");
+  endtask
+
+  task automatic test_flag_meet();
+    realtime step = core_period / MEET_STEPS;
+    int count = MEET_CYCLES * MEET_STEPS + 1;
+    bit read_seen[];
+    bit write_seen[];
+    string read_row = "";
+    string write_row = "";
+    int edge_meets = 0;
+    int later_meets = 0;
+    int lost = 0;
+    int first_set = -1;
+    int last_kept = -1;
+    int long_meets;
+    bit [15:0] value;
+
+    check_register_file();
+    use_quiet_settings();
+    set_register(REG_PREFETCH_DEPTH, 0);
+    read_seen = new[count];
+    write_seen = new[count];
+
+    // Sweep: a read and a write at each offset
+    for (int i = 0; i < count; i++) begin
+      meet_trial(1'b0, i * step, read_seen[i]);
+      meet_trial(1'b1, i * step, write_seen[i]);
+      read_row = {read_row, read_seen[i] ? "1" : "0"};
+      write_row = {write_row, write_seen[i] ? "1" : "0"};
+    end
+    $display("meeting sweep, offsets 0 to %0.1f ns in steps of %0.2f ns", (count - 1) * step, step);
+    $display("  read  %s", read_row);
+    $display("  write %s", write_row);
+
+    // The window must hold the set and the end of the wait
+    bench.check(!read_seen[0], "meeting sweep: a read at the first offset already saw the flag");
+    bench.check(read_seen[count - 1], "meeting sweep: a read at the last offset still saw no flag");
+    bench.check(write_seen[0], "meeting sweep: a write before the malformed command left the flag clear");
+    bench.check(!write_seen[count - 1], "meeting sweep: a write long after the ERROR record did not clear the flag");
+
+    // Set over clear, and the trials that met
+    for (int i = 0; i < count; i++) begin
+      if (i > 0 && read_seen[i - 1] && !read_seen[i])
+        bench.fail($sformatf("meeting sweep: read at %0.1f ns saw 0 after a read at an earlier offset saw 1", i * step));
+      if (i > 0 && !write_seen[i - 1] && write_seen[i])
+        bench.fail($sformatf("meeting sweep: write at %0.1f ns left 1 after a write at an earlier offset left 0", i * step));
+      if (!read_seen[i] && !write_seen[i]) begin
+        lost++;
+        bench.fail($sformatf("meeting sweep: write at %0.1f ns applied no later than the set (a read there saw 0) cleared the flag",
+                             i * step));
+      end
+      if (!read_seen[i] && i + MEET_STEPS < count && read_seen[i + MEET_STEPS]) begin
+        edge_meets++;
+        if (!write_seen[i])
+          bench.fail($sformatf("meeting sweep: write at %0.1f ns met the waiting ERROR record at E + 1 and the clear won", i * step));
+      end
+      if (read_seen[i] && write_seen[i])
+        later_meets++;
+      if (read_seen[i] && first_set < 0)
+        first_set = i;
+      if (write_seen[i])
+        last_kept = i;
+    end
+    $display("meeting trials: %0d at the setting edge, %0d later in the wait, %0d lost sets, %0d trials",
+             edge_meets, later_meets, lost, 2 * count);
+    if (edge_meets + later_meets == 0)
+      bench.fail("meeting sweep: no write met a waiting ERROR record, the check is vacuous");
+    if (first_set >= 0 && last_kept >= 0)
+      $display("first read that saw the flag at %0.1f ns, last write that kept it at %0.1f ns",
+               first_set * step, last_kept * step);
+    // Long wait: with res_ready low the hit list fills with ERROR records,
+    // and once cmd_ready stays low with bytes offered, a record waits in the
+    // core for room. Clears in that stretch meet it by construction.
+    ready_mode = 2;
+    for (int i = 0; i < 160; i++)
+      void'(bench.read(64'd2000 + i, 0));
+    core_cycles(6000);
+    long_meets = 0;
+    for (int i = 0; i < 6; i++) begin
+      bench.check(cmd_ready === 1'b0 && bench.cmd_bytes.size() > 0 && res_valid === 1'b1,
+                  "long wait: the hit list is not full");
+      if (cmd_ready === 1'b0 && bench.cmd_bytes.size() > 0)
+        long_meets++;
+      #(i * 1.7);
+      spi_write(REG_STATUS, 16'(i * 16'h3131));
+      spi_read(REG_STATUS, value);
+      if (value[STATUS_MALFORMED] !== 1'b1)
+        bench.fail($sformatf("long wait: STATUS 0x%h after a write while an ERROR record waits for room", value));
+    end
+    ready_mode = 0;
+    wait_quiet();
+    expect_flag(1'b1, "after the long wait");
+    $display("long wait: %0d clears while the core held an ERROR record", long_meets);
+    set_register(REG_STATUS, 16'h0000);
+    expect_flag(1'b0, "clear after the long wait");
+    flush_and_check("flag meeting");
+  endtask
+
+  // ==========================================================================
+  // Test: the flag through the reset of each domain
+  // ==========================================================================
+
+  // Traffic in flight with errors among it, the flag already set
+  task automatic flag_traffic(longint base);
+    send_malformed(base, 0, 1'b0, "flag set before a reset");
+    for (int i = 0; i < 16; i++) begin
+      if (i % 5 == 2)
+        void'(bench.send(LBA_END - 2, 7, i % 2));
+      else
+        void'(bench.send(base + i * 40, 40, i % 2));
+    end
+    #(700 * core_period + 3.3);
+  endtask
+
+  // rst_n with spi_sck stopped: a malformed command offered at the release
+  // sets the flag while the SPI domain alone is still in reset
+  task automatic spi_reset_alone(longint lba, int count);
+    bcm_command command;
+    rst_n = 1'b0;
+    #1;
+    drop_traffic();
+    model.reset();
+    #(150);
+    command = bench.read(lba, count);
+    rst_n = 1'b1;
+    wait (cmd_ready === 1'b1);
+    wait_quiet();
+    bench.expect_kind(command, ERROR, "malformed command offered at the release of rst_n");
+    bench.check(model.malformed_seen, "bench error: model flag not set in the SPI domain's reset");
+    bench.check(spi_release_edges == 0, "bench error: spi_sck ran before the first frame");
+  endtask
+
+  task automatic test_flag_resets();
+    bcm_command command;
+    bit [15:0] value;
+    bit [31:0] captured;
+    realtime start;
+    realtime limit;
+
+    check_register_file();
+    use_quiet_settings();
+
+    // Core: rst_n with core_clk stopped, cutting a write frame to STATUS,
+    // so that the core alone stays in reset after the release
+    flag_traffic(10_000);
+    fork
+      spi_frame({1'b0, REG_STATUS, 16'h0000, 8'h00}, 24, 0, captured);
+      begin
+        #(600);
+        core_running = 1'b0;
+        #(3 * core_period);
+        rst_n = 1'b0;
+      end
+    join
+    #1;
+    drop_traffic();
+    model.reset();
+    #(100);
+    command = bench.read(10_000, 8);
+    rst_n = 1'b1;
+    start = $realtime;
+    while ($realtime < start + 3000) begin
+      #(BUS_PERIOD);
+      if (cmd_ready !== 1'b0 || res_valid !== 1'b0) begin
+        bench.fail("bus port active while the core is held in reset");
+        break;
+      end
+    end
+    core_running = 1'b1;
+    start = $realtime;
+    limit = start + INIT_LIMIT * core_period + 4 * BUS_PERIOD;
+    spi_read(REG_STATUS, value);
+    bench.check(value[STATUS_MALFORMED] == 1'b0,
+                $sformatf("STATUS 0x%h in the first frame after a core reset, flag not cleared", value));
+    wait (cmd_ready === 1'b1);
+    if ($realtime > limit)
+      bench.fail($sformatf("cmd_ready rose %0.1f core cycles after core_clk started", to_cycles($realtime - start)));
+    wait_quiet();
+    bench.expect_kind(command, READ_FILL, "command offered as the core left reset");
+    expect_flag(1'b0, "after a core reset in mid-traffic");
+    check_register_file();
+    send_malformed(LBA_END - 5, 6, 1'b1, "first error after a core reset");
+
+    // Bus: bist_mode raised outside reset resets the bus domain and the
+    // core engine, not the register file
+    flag_traffic(20_000);
+    cmd_hold = 1'b1;
+    ready_mode = 2;
+    #(3 * BUS_PERIOD);
+    bist_mode = 1'b1;
+    #(4 * BUS_PERIOD);
+    drop_traffic();
+    model.restart_engine();
+    cmd_hold = 1'b0;
+    ready_mode = 0;
+    bench.check(cmd_ready === 1'b0 && res_valid === 1'b0, "bus port active after bist_mode rose");
+    spi_read(REG_STATUS, value);
+    bench.check(value[STATUS_MALFORMED] == 1'b1 && value[1] == 1'b1,
+                $sformatf("STATUS 0x%h with the bus domain held by bist_mode, flag lost", value));
+    command = bench.read(20_000, 8);
+    bist_mode = 1'b0;
+    start = $realtime;
+    spi_read(REG_STATUS, value);
+    bench.check(value[STATUS_MALFORMED] == 1'b1,
+                $sformatf("STATUS 0x%h in the first frame after bist_mode fell, flag lost", value));
+    wait (cmd_ready === 1'b1);
+    if ($realtime - start > INIT_LIMIT * core_period + 4 * BUS_PERIOD)
+      bench.fail($sformatf("cmd_ready rose %0.1f cycles after bist_mode fell", to_cycles($realtime - start)));
+    wait_quiet();
+    bench.expect_kind(command, READ_FILL, "command offered as bist_mode fell");
+    expect_flag(1'b1, "after a reset of the bus domain by bist_mode");
+    expect_register(REG_PREFETCH_DEPTH, 16'd64, "setting kept through bist_mode");
+
+    // Bus: rst_n with bus_clk stopped, so that the bus domain alone stays
+    // in reset while the core initializes
+    flag_traffic(30_000);
+    bus_running = 1'b0;
+    #(3 * BUS_PERIOD);
+    rst_n = 1'b0;
+    #1;
+    drop_traffic();
+    model.reset();
+    #(100);
+    rst_n = 1'b1;
+    #(25);
+    spi_read(REG_STATUS, value);
+    bench.check(value[STATUS_MALFORMED] == 1'b0, $sformatf("STATUS 0x%h after rst_n with bus_clk stopped", value));
+    wait_register(REG_STATUS, 16'h0001, 600, "core initialized while the bus domain is in reset");
+    set_register(REG_STATUS, 16'hFFFF);
+    expect_flag(1'b0, "write to STATUS while the bus domain is in reset");
+    bench.check(cmd_ready === 1'b0 && res_valid === 1'b0, "bus port active while bus_clk is stopped after reset");
+    command = bench.read(LBA_END - 1, 2);
+    bus_running = 1'b1;
+    start = $realtime;
+    wait (cmd_ready === 1'b1);
+    if ($realtime - start > 4 * BUS_PERIOD + 12)
+      bench.fail($sformatf("cmd_ready rose %0.1f ns after bus_clk started, limit 4 bus cycles", $realtime - start));
+    wait_quiet();
+    bench.expect_kind(command, ERROR, "malformed command offered as the bus domain left reset");
+    expect_flag(1'b1, "error taken in the first cycles after the bus domain left reset");
+
+    // SPI: after rst_n the SPI domain alone stays in reset until the first
+    // frame; the flag set meanwhile is read by that frame
+    flag_traffic(40_000);
+    spi_reset_alone(LBA_END - 2, 9);
+    spi_read(REG_STATUS, value);
+    bench.check(value == 16'h0021,
+                $sformatf("STATUS 0x%h in the first frame after the SPI domain's reset, expected 0x0021", value));
+    expect_flag(1'b1, "after the SPI domain left reset");
+
+    // SPI: the first frame a write to STATUS cut short by spi_cs_n
+    flag_traffic(50_000);
+    spi_reset_alone(0, 0);
+    spi_frame({1'b0, REG_STATUS, 16'h0000, 8'h00}, 24, 16, captured);
+    expect_flag(1'b1, "first frame after the SPI domain's reset a write to STATUS cut short");
+
+    // SPI: the first frame a whole write to STATUS
+    flag_traffic(55_000);
+    spi_reset_alone(LBA_END - 1, 1023);
+    set_register(REG_STATUS, 16'h0020);
+    expect_flag(1'b0, "first frame after the SPI domain's reset a write to STATUS");
+    check_register_file();
+    for (int i = 0; i < 10; i++)
+      void'(bench.send(60_000 + i * 8, 8, i % 2));
+    void'(bench.read(LBA_END - 8, 9));
+    wait_quiet();
+    flush_and_check("flag through resets");
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -2111,8 +2660,44 @@
     $finish;
   end
 
+  task automatic run_test(string name);
+    case (name)
+      "workload":    test_workload();
+      "writes":      test_writes();
+      "bist": begin
+        test_bist();
+        test_bist_faults();
+      end
+      "bist_faults": test_bist_faults();
+      "streams":     test_streams();
+      "destage":     test_destage();
+      "reclaim":     begin test_reclaim(); test_slots_write(); end
+      "errors":      test_errors();
+      "resets":      test_resets();
+      "straps":      test_straps();
+      "hitlist":     test_hitlist();
+      "directory":   test_directory();
+      "random":      test_random();
+      "revision":    test_revision();
+      "flag_meet":   test_flag_meet();
+      "flag_resets": test_flag_resets();
+      default:       bench.fail({"unknown test ", name});
+    endcase
+  endtask
+
+  // A run may name several tests, separated by commas
+  function automatic void split_tests(string list, ref string names[$]);
+    int from = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list.getc(i) == 8'h2C) begin
+        names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+  endfunction
+
   initial begin : main
     string name;
+    string names[$];
     model = new();
     bench = new(model);
     four_state = $isunknown(unknown_probe);
@@ -2126,28 +2711,14 @@
     slack_cycles = 10.0 * BUS_PERIOD / core_period + 6.0;
     $display("test %s seed %0d core period %0.2f ns", bench.test_name, seed, core_period);
 
-    if (bench.test_name != "bist")
-      reset_chip();
-
-    case (bench.test_name)
-      "workload":  test_workload();
-      "writes":    test_writes();
-      "bist": begin
-        test_bist();
-        test_bist_faults();
-      end
-      "bist_faults": test_bist_faults();
-      "streams":   test_streams();
-      "destage":   test_destage();
-      "reclaim":   begin test_reclaim(); test_slots_write(); end
-      "errors":    test_errors();
-      "resets":    test_resets();
-      "straps":    test_straps();
-      "hitlist":   test_hitlist();
-      "directory": test_directory();
-      "random":    test_random();
-      default:     bench.fail({"unknown test ", bench.test_name});
-    endcase
+    split_tests(bench.test_name, names);
+    foreach (names[i]) begin
+      // Each test from a reset
+      bench.test_name = names[i];
+      if (i > 0 || names[i] != "bist")
+        reset_chip();
+      run_test(names[i]);
+    end
 
     bench.drain_reports();
     $display("records %0d, commands %0d, data sectors checked %0d, failures %0d",
