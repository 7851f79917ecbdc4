diff -ruN a/rtl/directory_engine.sv b/rtl/directory_engine.sv
--- a/rtl/directory_engine.sv
+++ b/rtl/directory_engine.sv
@@ -18,6 +18,7 @@
   // Status
   output logic                        init_done,
   output logic                        busy,
+  output logic                        error_pending,
   output logic [11:0]                 free_slots,
   output logic [11:0]                 dirty_extents,
   output logic [15:0]                 commands,
@@ -191,6 +192,7 @@
     .cmd_pop           (cmd_pop),
     .init_done         (init_done),
     .busy              (busy),
+    .error_pending     (error_pending),
     .free_slots        (free_slots),
     .dirty_extents     (dirty_extents),
     .commands          (commands),
diff -ruN a/rtl/kilsyth_core.sv b/rtl/kilsyth_core.sv
--- a/rtl/kilsyth_core.sv
+++ b/rtl/kilsyth_core.sv
@@ -94,6 +94,7 @@
   logic        lookup_max_clear;
   logic        write_max_clear;
   logic        busy;
+  logic        error_pending;
   logic [11:0] free_slots;
   logic [11:0] dirty_extents;
   logic [15:0] commands;
@@ -172,6 +173,7 @@
     .cmd_pop           (cmd_pop),
     .init_done         (init_done),
     .busy              (busy),
+    .error_pending     (error_pending),
     .free_slots        (free_slots),
     .dirty_extents     (dirty_extents),
     .commands          (commands),
@@ -354,6 +356,7 @@
     .write_max_clear   (write_max_clear),
     .init_done         (init_done),
     .busy              (busy),
+    .error_pending     (error_pending),
     .free_pages        (free_pages),
     .free_slots        (free_slots),
     .dirty_extents     (dirty_extents),
diff -ruN a/rtl/kilsyth_pkg.sv b/rtl/kilsyth_pkg.sv
--- a/rtl/kilsyth_pkg.sv
+++ b/rtl/kilsyth_pkg.sv
@@ -81,6 +81,7 @@
   localparam logic [6:0] R_DESTAGE_THRESH = 7'h04;
   localparam logic [6:0] R_RECLAIM_PAGES  = 7'h05;
   localparam logic [6:0] R_RECLAIM_SLOTS  = 7'h06;
+  localparam logic [6:0] R_REVISION       = 7'h07;
   localparam logic [6:0] R_FREE_PAGES     = 7'h08;
   localparam logic [6:0] R_FREE_SLOTS     = 7'h09;
   localparam logic [6:0] R_DIRTY_EXTENTS  = 7'h0A;
@@ -91,5 +92,6 @@
   localparam logic [6:0] R_BIST_RESULT    = 7'h10;
 
   localparam logic [15:0] CHIP_ID = 16'h4B42;
+  localparam logic [15:0] REVISION = 16'h0001;
 
 endpackage
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -29,6 +29,7 @@
   // Engine status
   input  logic                      init_done,
   input  logic                      busy,
+  input  logic                      error_pending,
   input  logic [12:0]               free_pages,
   input  logic [11:0]               free_slots,
   input  logic [11:0]               dirty_extents,
@@ -62,6 +63,8 @@
   logic [11:0] slots_q;
   logic        lookup_clear_q;
   logic        write_clear_q;
+  logic        status_clear;
+  logic        malformed_q;
 
   // Request synchronizer
   sync_bit u_req_sync (
@@ -75,6 +78,8 @@
   // well after the acknowledge, so they are used here unsynchronized.
   assign pending = req_seen != ack_q;
 
+  assign status_clear = pending && req_write && req_addr == R_STATUS;
+
   // ---------------------------------------------------------------------------
   // Read
   // ---------------------------------------------------------------------------
@@ -83,12 +88,13 @@
     read_value = 16'd0;
     case (req_addr)
       R_ID:             read_value = CHIP_ID;
-      R_STATUS:         read_value = {11'd0, busy, bist_fail, bist_done, bist_mode, init_done};
+      R_STATUS:         read_value = {10'd0, malformed_q, busy, bist_fail, bist_done, bist_mode, init_done};
       R_PREFETCH_DEPTH: read_value = {6'd0, prefetch_q};
       R_SECTORS_TRACK:  read_value = {6'd0, sectors_q};
       R_DESTAGE_THRESH: read_value = {4'd0, destage_q};
       R_RECLAIM_PAGES:  read_value = {3'd0, pages_q};
       R_RECLAIM_SLOTS:  read_value = {4'd0, slots_q};
+      R_REVISION:       read_value = REVISION;
       R_FREE_PAGES:     read_value = {3'd0, free_pages};
       R_FREE_SLOTS:     read_value = {4'd0, free_slots};
       R_DIRTY_EXTENTS:  read_value = {4'd0, dirty_extents};
@@ -107,6 +113,22 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Malformed command flag
+  // ---------------------------------------------------------------------------
+
+  // The flag is set in every cycle in which an error record waits in the
+  // sequencer, so a clear in those cycles loses to the set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      malformed_q <= 1'b0;
+    end else if (error_pending) begin
+      malformed_q <= 1'b1;
+    end else if (status_clear) begin
+      malformed_q <= 1'b0;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Access
   // ---------------------------------------------------------------------------
 
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -17,6 +17,7 @@
   // Status
   output logic                        init_done,
   output logic                        busy,
+  output logic                        error_pending,
   output logic [11:0]                 free_slots,
   output logic [11:0]                 dirty_extents,
   output logic [15:0]                 commands,
@@ -1150,6 +1151,7 @@
   end
 
   assign busy              = running_q && state_q != IDLE;
+  assign error_pending     = kind_error_q && final_pending_q;
   assign free_slots        = free_slots_q;
   assign dirty_extents     = dirty_q;
   assign commands          = commands_q;
