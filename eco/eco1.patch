--- a/rtl/wcb_evict.sv
+++ b/rtl/wcb_evict.sv
@@ -101,6 +101,15 @@
   logic                        wait_valid;
   logic [WB_IDX_W-1:0]         wait_entry;
   logic [6:0]                  wait_count;
+  logic                        wait_ends;
+  logic [WB_LINES-1:0]         waiting;
+  logic [WB_IDX_W-1:0]         track_pointer;
+  logic [WB_LINES-1:0]         passed_over;
+  (* keep *) logic             close_refused;
+  logic                        track_free;
+  logic                        outcome_valid;
+  logic                        outcome_refused;
+  logic [WB_IDX_W-1:0]         outcome_entry;
 
   logic [HZ_ENTRIES-1:0]       releasable;
   logic [HZ_IDX_W-1:0]         release_pick;
@@ -210,34 +219,95 @@
   assign insert_check_ready = acquire_sub_valid;
   assign insert_slot = acquire_slot;
 
-  // close held back by reads. the first entry refused only by reads of its ECC line (a read pin,
-  // or a read of its line in R2 or R3) is tracked, and once it has waited CLOSE_HOLD_WAIT cycles
+  // close held back by reads. an entry refused only by reads of its ECC line (a read pin, or a read
+  // of its line in R2 or R3) is tracked as given below, and once it has waited CLOSE_HOLD_WAIT cycles
   // R1 stops reads of that ECC line until the entry is closed, is no longer eligible or is refused
   // by a write of its line
   assign read_refused = try_valid & open_entries[try_entry] & insert_ready & ~write_overtakes &
                         (read_overtakes | acquire_pinned);
 
+  // fair tracking. an entry whose last attempt was refused only by reads is waiting, and a tracking starts
+  // only for the first waiting entry counted from the one after the entry tracked last, so an entry whose
+  // eligibility comes and goes cannot keep the tracking from the others
+  always_comb begin
+    for (int entry = 0; entry < WB_LINES; entry++) begin
+      if (track_pointer <= try_entry) begin
+        passed_over[entry] = (WB_IDX_W'(entry) >= track_pointer) & (WB_IDX_W'(entry) < try_entry);
+      end else begin
+        passed_over[entry] = (WB_IDX_W'(entry) >= track_pointer) | (WB_IDX_W'(entry) < try_entry);
+      end
+    end
+  end
+
+  // an attempt refused only by reads while nothing is tracked, as in release 1.0; kept as a net of its own
+  assign close_refused = ~wait_valid & read_refused;
+  assign track_free = ~|(waiting & passed_over);
+  assign wait_ends = ~open_entries[wait_entry] | ~eligible[wait_entry] |
+                     (try_valid & (try_entry == wait_entry) & write_overtakes);
+
+  // the outcome of an attempt reaches its waiting bit one cycle later, through these registers. Two
+  // attempts are never in consecutive cycles (a pick waits until neither a fetch nor an attempt is in
+  // flight; attempt_spacing below), so every attempt reads the waiting bits as they would be had the
+  // outcome been written in its own cycle: the bit of an entry that was not open or not eligible at its
+  // attempt is cleared, as outcome_refused is 0 for it
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      outcome_valid <= 1'b0;
+      outcome_refused <= 1'b0;
+      outcome_entry <= '0;
+    end else begin
+      outcome_valid <= try_valid;
+      outcome_refused <= read_refused & eligible[try_entry];
+      outcome_entry <= try_entry;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      waiting <= '0;
+      track_pointer <= '0;
+    end else begin
+      // any other outcome of an attempt clears the bit, since a bit kept by an entry that the ECC cache
+      // refuses would hold back every waiting entry after it
+      for (int entry = 0; entry < WB_LINES; entry++) begin
+        if (~open_entries[entry] | ~eligible[entry]) begin
+          waiting[entry] <= 1'b0;
+        end else if (outcome_valid & (outcome_entry == WB_IDX_W'(entry))) begin
+          waiting[entry] <= outcome_refused;
+        end
+      end
+      // the pointer is read only while nothing is tracked, so it follows the tracked entry throughout
+      if (wait_valid) begin
+        track_pointer <= (wait_entry == WB_IDX_W'(WB_LINES - 1)) ? '0 : wait_entry + WB_IDX_W'(1);
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       wait_valid <= 1'b0;
       wait_count <= '0;
     end else if (wait_valid) begin
       // a write of its line in flight refuses it too, and holding reads cannot cure that
-      if (~open_entries[wait_entry] | ~eligible[wait_entry] |
-          (try_valid & (try_entry == wait_entry) & write_overtakes)) begin
+      if (wait_ends) begin
         wait_valid <= 1'b0;
       end
       if (~read_hold) begin
         wait_count <= wait_count + 7'd1;
       end
-    end else if (read_refused) begin
-      wait_valid <= 1'b1;
+    end else if (close_refused) begin
+      // the count restarts at every attempt refused only by reads while nothing is tracked, as in release
+      // 1.0, and a tracking starts only where no waiting entry was passed over
+      wait_valid <= track_free;
       wait_count <= '0;
     end
   end
 
+  // loaded at every attempt refused only by reads while nothing is tracked, as in release 1.0. The count,
+  // the entry and its line are read only while an entry is tracked (read_hold, wait_ends, the pointer),
+  // and a tracking starts in a cycle that loads them, so they hold the tracked entry's values throughout
   always_ff @(posedge clk) begin
-    if (~wait_valid & read_refused) begin
+    if (close_refused) begin
       wait_entry <= try_entry;
       read_hold_xline <= try_line[LINE_AW-1:3];
     end
@@ -245,6 +315,8 @@
 
   assign read_hold = wait_valid & (wait_count == 7'(CLOSE_HOLD_WAIT));
 
+  attempt_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(try_valid & outcome_valid));
+
   // check bytes needed to correct a read-modify-write fill
   always_comb begin
     fill_pick = '0;
--- a/design.json
+++ b/design.json
@@ -40,7 +40,7 @@
       "+test=workload",
       "+test=read_hit",
       "+test=partial_rmw",
-      "+test=evict_reads +flush_bound=1192 +close_bound=512 +read_bound=480",
+      "+test=evict_reads +flush_bound=1192 +close_bound=512 +read_bound=480 +close_flicker +flicker_bound=1000",
       "+test=ecc_errors",
       "+test=alloc",
       "+test=csr",
