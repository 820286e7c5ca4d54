--- a/rtl/sbt_apb.sv
+++ b/rtl/sbt_apb.sv
@@ -274,14 +274,55 @@
         end
     end
 
+    // Keep the loss-of-lock flags
+    // A flag is set by a snapshot update that shows its arm's lock at 0 where the snapshot
+    // held 1, and only while the channel's fill count is above 0. A channel start clears
+    // the lock and the fill count at one edge, so re-enabling a locked channel is no loss.
+    // A core reset clears the snapshot without an update and sets nothing.
+    logic                status_update;
+    logic                status_clear;
+    logic [CHANNELS-1:0] filled;
+    logic [CHANNELS-1:0] fall_u;
+    logic [CHANNELS-1:0] fall_l;
+    logic [CHANNELS-1:0] lost_u;
+    logic [CHANNELS-1:0] lost_l;
+
+    assign status_update = status_valid && !core_reset_seen;
+    assign status_clear  = local_write && hit_status;
+
+    always_comb begin
+        for (int c = 0; c < CHANNELS; c++) begin
+            filled[c] = status_fill_count[c] != 11'd0;
+            fall_u[c] = status_update && filled[c] && snapshot_lock_u[c] && !status_lock_u[c];
+            fall_l[c] = status_update && filled[c] && snapshot_lock_l[c] && !status_lock_l[c];
+        end
+    end
+
+    // Let a set win over a clearing write in the same cycle
+    always_ff @(posedge pclk or negedge apb_rst_n) begin
+        if (!apb_rst_n) begin
+            lost_u <= '0;
+            lost_l <= '0;
+        end else begin
+            for (int c = 0; c < CHANNELS; c++) begin
+                lost_u[c] <= fall_u[c] || (lost_u[c] && !(status_clear && apb_pwdata[8+2*c]));
+                lost_l[c] <= fall_l[c] || (lost_l[c] && !(status_clear && apb_pwdata[9+2*c]));
+            end
+        end
+    end
+
     // Assemble the packed status words
+    logic [31:0] status_word;
     logic [31:0] lock_word;
     logic [31:0] pred_status_word;
 
     always_comb begin
+        status_word      = {29'd0, mirror_valid, core_was_reset, core_reset_seen};
         lock_word        = '0;
         pred_status_word = '0;
         for (int c = 0; c < CHANNELS; c++) begin
+            status_word[8+2*c]    = lost_u[c];
+            status_word[9+2*c]    = lost_l[c];
             lock_word[2*c]        = snapshot_lock_u[c];
             lock_word[2*c+1]      = snapshot_lock_l[c];
             lock_word[16+c]       = snapshot_decision[c];
@@ -313,10 +354,10 @@
 
     always_comb begin
         case (word)
-            WORD_ID:          read_data = {16'h5342, 8'd1, 8'(CHANNELS)};
+            WORD_ID:          read_data = {16'h5342, 8'd2, 8'(CHANNELS)};
             WORD_CTRL:        read_data = 32'(mirror_enable);
             WORD_VOTE:        read_data = mirror_vote_threshold;
-            WORD_STATUS:      read_data = {29'd0, mirror_valid, core_was_reset, core_reset_seen};
+            WORD_STATUS:      read_data = status_word;
             WORD_DUMP:        read_data = {16'd0, snapshot_dump_count};
             WORD_OVERRUN:     read_data = {16'd0, snapshot_overrun_count};
             WORD_LOCK:        read_data = lock_word;
