--- a/rtl/advance_ctrl.sv
+++ b/rtl/advance_ctrl.sv
@@ -43,6 +43,7 @@
   // Reads
   input  logic [2:0]        read_en,
   input  logic [8:0]        read_addr [3],
+  output logic              read_hold,
 
   // Banks
   output logic [2:0]        bank_en,
@@ -370,6 +371,37 @@
   end
 
   // ==========================================================================
+  // Loader priority
+  // ==========================================================================
+
+  logic       loader_lags;
+  logic       write_blocked;
+  logic [1:0] lag_phase;
+
+  // The loader lags by two or more columns when the demand column lies right
+  // of the even column of the lowest pair still being written.
+  assign loader_lags = window_valid & ({1'b0, demand} > {loaded_pair, 1'b0});
+
+  // The read that a hold displaces is chosen only after the hold is
+  // registered, so the hold is taken where this cycle's read keeps an
+  // in-window beat of its own bank waiting.
+  assign write_blocked = |(write_valid & ~needs_advance & read_en);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lag_phase <= 2'd0;
+      read_hold <= 1'b0;
+    end else begin
+      if (loader_lags) begin
+        lag_phase <= lag_phase + 2'd1;
+      end else begin
+        lag_phase <= 2'd0;
+      end
+      read_hold <= loader_lags & (lag_phase == 2'd2) & write_blocked;
+    end
+  end
+
+  // ==========================================================================
   // Window state
   // ==========================================================================
 
@@ -630,6 +662,14 @@
   assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
     restart_now |-> (table_valid == '0) && !advance);
 
+  // A hold leaves every bank of the list without a read in the next cycle,
+  // and holds are at least four cycles apart
+  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    read_hold |=> (read_en == '0));
+
+  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
+    read_hold |-> !$past(read_hold) && !$past(read_hold, 2) && !$past(read_hold, 3));
+
   // A partition waiting for columns lies right of the oldest pair
   assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
     (front_valid & column_wait) |-> (front.left_pair > oldest_pair));
--- a/rtl/read_align.sv
+++ b/rtl/read_align.sv
@@ -38,6 +38,7 @@
   output logic [2:0]        read_en,
   output logic [8:0]        read_addr [3],
   input  logic [63:0]       bank_rdata [3],
+  input  logic              read_hold,
 
   // Error flags
   input  logic              flag_valid,
@@ -241,7 +242,7 @@
   assign part_end   = phase_chroma & row_end & last_read;
 
   // Read engine wait condition
-  assign read_wait = ~head_valid | ~head_loaded | (first_read & (rows_in_flight >= FLIGHT'(ROW_DEPTH)));
+  assign read_wait = ~head_valid | ~head_loaded | (first_read & (rows_in_flight >= FLIGHT'(ROW_DEPTH))) | read_hold;
   assign issue     = ~read_wait;
   assign queue_pop = issue & part_end;
 
--- a/rtl/window_fetch.sv
+++ b/rtl/window_fetch.sv
@@ -325,6 +325,7 @@
   logic [6:0]        part_right_pair [2];
   logic [1:0]        read_done;
   logic [6:0]        loaded_pair [2];
+  logic [1:0]        read_hold;
 
   advance_ctrl #(
     .LIST (0)
@@ -355,6 +356,7 @@
     .write_grant         (write_grant[0]),
     .read_en             (read_en[0]),
     .read_addr           (read_addr[0]),
+    .read_hold           (read_hold[0]),
     .bank_en             (bank_en[0]),
     .bank_we             (bank_we[0]),
     .bank_addr           (bank_addr[0]),
@@ -409,6 +411,7 @@
     .write_grant         (write_grant[1]),
     .read_en             (read_en[1]),
     .read_addr           (read_addr[1]),
+    .read_hold           (read_hold[1]),
     .bank_en             (bank_en[1]),
     .bank_we             (bank_we[1]),
     .bank_addr           (bank_addr[1]),
@@ -462,6 +465,7 @@
     .read_en             (read_en[0]),
     .read_addr           (read_addr[0]),
     .bank_rdata          (bank_rdata[0]),
+    .read_hold           (read_hold[0]),
     .flag_valid          (flag_valid[0]),
     .flag_chroma         (flag_chroma[0]),
     .flag_row            (flag_row[0]),
@@ -502,6 +506,7 @@
     .read_en             (read_en[1]),
     .read_addr           (read_addr[1]),
     .bank_rdata          (bank_rdata[1]),
+    .read_hold           (read_hold[1]),
     .flag_valid          (flag_valid[1]),
     .flag_chroma         (flag_chroma[1]),
     .flag_row            (flag_row[1]),
