--- a/model/sbt_model.sv
+++ b/model/sbt_model.sv
@@ -147,6 +147,10 @@
     predict_t pending_predict[CHANNELS][2];
     bit late[CHANNELS];
 
+    // Losses of lock with a nonzero fill count, as arm 2c + a and edge time
+    int loss_arm[$];
+    realtime loss_time[$];
+
     // Counters
     longint cycle;
     int since_release;
@@ -413,6 +417,11 @@
           loop_next[c][a] = wrap48(int1[c][a] + (big_e >>> k1));
           d = abs_int(pi) - abs_int(pq);
           lock_filter[c][a] = wrap18(lock_filter[c][a] + ((d - lock_filter[c][a]) >>> kl));
+          if (locked[c][a] && lock_filter[c][a] <= sext16(lock_t[c]) && fill[c] > 0) begin
+            loss_arm.push_back(2 * c + a);
+            loss_time.push_back($realtime);
+            if (verbose) $display("model: ch%0d arm %0d lost lock at dump %0d", c, a, busy_dump);
+          end
           locked[c][a] = lock_filter[c][a] > sext16(lock_t[c]);
         end
       end
--- a/tb/sbt_tb.sv
+++ b/tb/sbt_tb.sv
@@ -11,8 +11,11 @@
   localparam realtime FLAG_RISE = 200.0;
   localparam realtime FLAG_FALL = 200.0;
   localparam int APB_TIMEOUT = 200;
-  localparam bit [31:0] ID_VALUE = {16'h5342, 8'h01, 8'(CHANNELS)};
+  localparam bit [31:0] ID_VALUE = {16'h5342, 8'h02, 8'(CHANNELS)};
   localparam int LAST = CHANNELS - 1;
+  localparam int ARMS = 2 * CHANNELS;
+  localparam bit [31:0] LOST_MASK = ((32'h1 << ARMS) - 1) << 8;
+  localparam realtime LOCK_LAG = 100.0;
   localparam bit [31:0] ALL = (32'h1 << CHANNELS) - 1;
   localparam real TURN = 281474976710656.0;
   localparam real TWO_PI = 6.28318530717958647692;
@@ -121,6 +124,7 @@
   always @(posedge clk) begin
     model.clock_edge(rst_n, smp_valid, smp_i, smp_q, rec_ready);
     if (model.errors > 0) fail("reference model check");
+    losses_take();
     if (latency_on && model.busy) begin
       automatic longint k = model.cycle - model.dump_edge;
       if (k == 28) latency_reads();
@@ -154,6 +158,7 @@
     end
     rst_n = 0;
     model.reset_assert();
+    losses_core_reset();
     if (reset_end.size() > 0 && reset_end[$] < 0.0) reset_end[$] = $realtime;
     reset_fall.push_back($realtime);
     reset_end.push_back(-1.0);
@@ -202,6 +207,79 @@
     return reload_pending ? 2 : 1;
   endfunction
 
+  // Loss-of-lock flags
+  // A loss that the model logs sets its flag at an update within SNAPSHOT_AGE. A loss next
+  // to a reset may never reach an update, so it is kept as one that may or may not set it.
+  typedef struct {
+    int arm;
+    realtime at;
+    bit sure;
+  } loss_t;
+
+  loss_t losses[$];
+  realtime lost_clear[ARMS];
+  int loss_count = 0;
+  int lost_reads = 0;
+  int lost_reads_set = 0;
+  int lost_reads_open = 0;
+
+  function automatic string arm_name(int arm);
+    return $sformatf("LOST_%s of channel %0d", (arm % 2) ? "L" : "U", arm / 2);
+  endfunction
+
+  function automatic void losses_take();
+    while (model.loss_arm.size() > 0) begin
+      loss_t loss;
+      loss.arm = model.loss_arm.pop_front();
+      loss.at = model.loss_time.pop_front();
+      loss.sure = presetn && loss.at > apb_release_time + SNAPSHOT_AGE;
+      losses.push_back(loss);
+      loss_count++;
+    end
+  endfunction
+
+  function automatic void losses_core_reset();
+    foreach (losses[i]) if (losses[i].at > $realtime - SNAPSHOT_AGE) losses[i].sure = 0;
+  endfunction
+
+  // The snapshot starts again at 0 after presetn, so a lock that fell before the release
+  // sets nothing. The core's lock register may lag the model's edge by up to LOCK_LAG.
+  function automatic void losses_apb_reset();
+    loss_t kept[$];
+    foreach (losses[i]) begin
+      loss_t loss = losses[i];
+      if (loss.at <= apb_release_time - LOCK_LAG) continue;
+      loss.sure = 0;
+      kept.push_back(loss);
+    end
+    losses = kept;
+    foreach (lost_clear[arm]) lost_clear[arm] = apb_release_time;
+  endfunction
+
+  // A write of 1 clears the flag at the edge that samples its setup phase, unless an update
+  // sets the flag at that edge
+  function automatic void losses_write(bit [31:0] data, realtime t);
+    loss_t kept[$];
+    for (int arm = 0; arm < ARMS; arm++) if (data[8 + arm]) lost_clear[arm] = t;
+    foreach (losses[i]) if (losses[i].at + SNAPSHOT_AGE >= lost_clear[losses[i].arm]) kept.push_back(losses[i]);
+    losses = kept;
+  endfunction
+
+  // Flag that a read returns, 2 for either. The response is decided from the setup phase, so
+  // the read shows the sets at edges before the one that samples it (t_setup).
+  function automatic int lost_expect(int arm, realtime t_setup);
+    bit may = 0;
+    bit must = 0;
+    foreach (losses[i]) begin
+      realtime first = losses[i].at;
+      realtime last = losses[i].at + SNAPSHOT_AGE;
+      if (losses[i].arm != arm || first >= t_setup - PCLK_PERIOD) continue;
+      if (last >= lost_clear[arm]) may = 1;
+      if (losses[i].sure && first >= lost_clear[arm] && last <= t_setup - PCLK_PERIOD) must = 1;
+    end
+    return must ? 1 : may ? 2 : 0;
+  endfunction
+
   // APB side state
   bit [31:0] staging[6];
   bit [31:0] unresolved_data[bit [11:0]];
@@ -300,6 +378,7 @@
         if (r.waits > wait_limit) fail($sformatf("%s: %0d wait states on a pclk register", what, r.waits));
         if (write) begin
           if (a == ADDR_STATUS && wdata[1]) status_clear_time = r.t_setup;
+          if (a == ADDR_STATUS) losses_write(wdata, r.t_setup);
           if (a >= ADDR_PRED_PHASE_LO && a <= ADDR_PRED_RATE_HI) begin
             int index = (a - ADDR_PRED_PHASE_LO) >> 2;
             staging[index] = wdata & staging_mask(index);
@@ -310,13 +389,25 @@
           int core_reset = flag;
           int was_reset = was_reset_expect(r.t_setup);
           int valid = mirror_valid_expect();
-          if (r.data[31:3] != 0) fail($sformatf("%s: STATUS 0x%08h has unlisted bits set", what, r.data));
+          bit set = 0;
+          bit open = 0;
+          if ((r.data & ~(32'h7 | LOST_MASK)) != 0) fail($sformatf("%s: STATUS 0x%08h has unlisted bits set", what, r.data));
           if (core_reset != 2 && r.data[0] != core_reset[0])
             fail($sformatf("%s: STATUS.CORE_RESET %0d, expected %0d", what, r.data[0], core_reset));
           if (was_reset != 2 && r.data[1] != was_reset[0])
             fail($sformatf("%s: STATUS.CORE_WAS_RESET %0d, expected %0d", what, r.data[1], was_reset));
           if (valid != 2 && r.data[2] != valid[0])
             fail($sformatf("%s: STATUS.MIRROR_VALID %0d, expected %0d", what, r.data[2], valid));
+          for (int arm = 0; arm < ARMS; arm++) begin
+            int lost = lost_expect(arm, r.t_setup);
+            if (lost != 2 && r.data[8 + arm] != lost[0])
+              fail($sformatf("%s: STATUS.%s %0d, expected %0d", what, arm_name(arm), r.data[8 + arm], lost));
+            set |= lost == 1;
+            open |= lost == 2;
+          end
+          lost_reads++;
+          lost_reads_set += set;
+          lost_reads_open += open;
         end else begin
           int index = (a - ADDR_PRED_PHASE_LO) >> 2;
           if (r.data != staging[index])
@@ -534,6 +625,7 @@
     #(width);
     presetn = 1;
     apb_release_time = $realtime;
+    losses_apb_reset();
     reload_pending = 1;
     first_after_apb_reset = 1;
     drive_now = 1;
@@ -1013,6 +1105,23 @@
     while (model.dump_count != 16'(n)) idle_cycles(16);
   endtask
 
+  // Quiet points of the flag checks are served by one process, so that the polling body is
+  // built once
+  bit quiet_valid = 0;
+  int quiet_dump;
+
+  task automatic quiet_at(int n);
+    quiet_dump = n;
+    quiet_valid = 1;
+    wait (!quiet_valid);
+  endtask
+
+  initial forever begin
+    wait (quiet_valid);
+    quiet_point(quiet_dump);
+    quiet_valid = 0;
+  end
+
   task automatic stage_predict(longint phase, longint freq, longint rate);
     apb_write(ADDR_PRED_PHASE_LO, phase[31:0]);
     apb_write(ADDR_PRED_PHASE_HI, {15'h0, phase[48:32]});
@@ -1168,6 +1277,8 @@
     end
     note($sformatf("%0d records, %0d samples, %0d APB reads, %0d writes, %0d error responses, %0d cycles",
                    received.size(), model.samples_accepted, apb_reads, apb_writes, apb_errors_seen, model.cycle));
+    note($sformatf("%0d losses of lock, %0d STATUS reads, %0d with a flag due, %0d with one left open by an update",
+                   loss_count, lost_reads, lost_reads_set, lost_reads_open));
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1214,6 +1325,277 @@
     return 32'h100 << (2 * c + a);
   endfunction
 
+  // Flag bits in STATUS
+  function automatic bit [31:0] lost_bit(int c, int a);
+    return 32'h100 << (2 * c + a);
+  endfunction
+
+  function automatic bit [31:0] lost_bits(int c);
+    return 32'h300 << (2 * c);
+  endfunction
+
+  // Lock or unlock both arms from the next loop update
+  task automatic hold_lock(int c, bit on);
+    apb_write(lock_addr(c), on ? 32'h00008000 : 32'h00007FFF);
+  endtask
+
+  task automatic expect_locked(int c, bit on, string what);
+    if (model.locked[c][0] != on || model.locked[c][1] != on)
+      fail($sformatf("%s: channel %0d lock %0d%0d in the model, expected %0d%0d", what, c, model.locked[c][0],
+                     model.locked[c][1], on, on));
+  endtask
+
+  // Both flags of channel c, as {LOST_L, LOST_U}
+  task automatic lost_read(int c, bit [1:0] flags, string what);
+    bit [31:0] value;
+    apb_read(ADDR_STATUS, value);
+    if (value[9 + 2 * c -: 2] != flags)
+      fail($sformatf("%s: LOST_L and LOST_U of channel %0d read %02b, expected %02b", what, c, value[9 + 2 * c -: 2], flags));
+  endtask
+
+  // Status handshake followed from the clocks
+  // Only a predicted update edge lets a transfer land on it, so the bench runs its own copy
+  // of the snapshot handshake (two-flop synchronizers both ways, a load on the rising
+  // synchronized request and the acknowledge a cycle after the load) from every start
+  // state, each with every lag of the core's lock register behind the model from LAG_FIRST
+  // to LAG_LAST clk cycles. Reads of a flag around its update rule out the followers that
+  // disagree, and a placement is made only where all that are left agree.
+  localparam int LAG_FIRST = -2;
+  localparam int LAG_LAST = 8;
+
+  typedef struct {
+    bit [7:0] state;
+    int lag;
+  } follower_t;
+
+  follower_t followers[$];
+  bit following = 0;
+  realtime clk_edge_time = 0.0;
+  realtime pclk_edge_time = 0.0;
+
+  // State bits: 0 request, 1 and 2 acknowledge synchronizer, 3 and 4 request synchronizer,
+  // 5 armed, 6 loaded, 7 acknowledge. The APB side takes an update when 0 and 2 are set.
+  function automatic bit [7:0] handshake_pclk(bit [7:0] s);
+    return {s[7:3], s[1], s[7], ~s[2]};
+  endfunction
+
+  function automatic bit [7:0] handshake_clk(bit [7:0] s);
+    return {s[4] & (s[7] | s[6]), s[4] & s[5], ~s[4], s[3], s[0], s[2:0]};
+  endfunction
+
+  function automatic void follow_start();
+    followers.delete();
+    for (int lag = LAG_FIRST; lag <= LAG_LAST; lag++)
+      for (int state = 0; state < 256; state++) begin
+        follower_t f;
+        f.state = 8'(state);
+        f.lag = lag;
+        followers.push_back(f);
+      end
+    following = 1;
+  endfunction
+
+  // Step every follower at a clk edge and drop the ones that have merged
+  function automatic void follow_clk();
+    bit seen[int];
+    follower_t kept[$];
+    foreach (followers[i]) begin
+      int key;
+      followers[i].state = handshake_clk(followers[i].state);
+      key = 256 * (followers[i].lag - LAG_FIRST) + followers[i].state;
+      if (seen.exists(key)) continue;
+      seen[key] = 1;
+      kept.push_back(followers[i]);
+    end
+    followers = kept;
+  endfunction
+
+  always @(posedge pclk) begin
+    pclk_edge_time = $realtime;
+    if (following) foreach (followers[i]) followers[i].state = handshake_pclk(followers[i].state);
+  end
+
+  always @(posedge clk) begin
+    clk_edge_time = $realtime;
+    if (following) follow_clk();
+  end
+
+  // Edge of the update that carries a change of the core at edge 'change', or -1
+  function automatic realtime follower_update(follower_t f, realtime change);
+    realtime tc = clk_edge_time + clk_period;
+    realtime tp = pclk_edge_time + PCLK_PERIOD;
+    realtime after = change + (f.lag + 0.5) * clk_period;
+    bit [7:0] s = f.state;
+    bit carried = 0;
+    repeat (400) begin
+      if (tp < tc) begin
+        if (carried && s[0] && s[2]) return tp;
+        s = handshake_pclk(s);
+        tp += PCLK_PERIOD;
+      end else begin
+        if (s[4] && s[5] && tc > after) carried = 1;
+        s = handshake_clk(s);
+        tc += clk_period;
+      end
+    end
+    return -1.0;
+  endfunction
+
+  // STATUS transfer whose setup phase is sampled at edge t
+  task automatic status_transfer_at(bit write, bit [31:0] data, realtime t, bit chain, output apb_result_t r);
+    #(t - 2.0 * PCLK_PERIOD - $realtime + 1.0);
+    apb_transfer(write, ADDR_STATUS, data, chain, r);
+    if (r.t_setup < t - 1.0 || r.t_setup > t + 1.0)
+      fail($sformatf("STATUS %s placed at %0.2f ns took its setup phase at %0.2f ns", write ? "write" : "read", t, r.t_setup));
+  endtask
+
+  // Transfers on the update edge that sets a flag
+  // Channels 1 and 2 lose lock in turn, one of them at each dump. A loss whose update edge
+  // the followers disagree on is watched with back-to-back reads. A loss they agree on takes
+  // the next placement, by the edge that samples the setup phase: a read on the update edge
+  // and one after it, reads one edge before and one edge after it, a write of 1 to the
+  // upper flag and to an older flag on the update edge, and a write of 1 that ends on it.
+  task automatic same_edge_checks(bit [31:0] older);
+    int placed = 0;
+    int watched = 0;
+    int n = model.dump_count + 1;
+    quiet_at(n);
+    hold_lock(1, 1);
+    hold_lock(2, 1);
+    follow_start();
+    for (int attempt = 0; placed < 4; attempt++) begin
+      int c = 1 + attempt % 2;
+      int other = 2 - attempt % 2;
+      realtime change;
+      realtime edges[$];
+      realtime first = 1.0e12;
+      realtime last = -1.0;
+      bit agree = 1;
+      apb_result_t r, next;
+
+      if (attempt > 30) fail("the followers of the status handshake never agreed on four update edges");
+      quiet_at(n + 1 + attempt);
+      expect_locked(c, 1, "before the loss");
+      apb_write(ADDR_STATUS, lost_bits(c));
+      hold_lock(c, 0);
+      hold_lock(other, 1);
+
+      // Predict a few cycles ahead of the loop update, at dump cycle 16
+      while (!model.busy) next_edge();
+      while (model.cycle < model.dump_edge + 14) next_edge();
+      change = clk_edge_time + 3.0 * clk_period;
+      foreach (followers[i]) begin
+        realtime t = follower_update(followers[i], change);
+        edges.push_back(t);
+        if (t < 0.0 || (i > 0 && (t < edges[0] - 1.0 || t > edges[0] + 1.0))) agree = 0;
+        if (t >= 0.0 && t < first) first = t;
+        if (t > last) last = t;
+      end
+
+      if (agree && first - 4.0 * PCLK_PERIOD > $realtime) begin
+        case (placed)
+          0: begin
+            status_transfer_at(0, 0, first, 1, r);
+            apb_transfer(0, ADDR_STATUS, 0, 0, next);
+            if ((r.data & lost_bits(c)) != 0)
+              fail($sformatf("read in the cycle that sets the flags of channel %0d shows 0x%08h", c, r.data));
+            if ((next.data & lost_bits(c)) != lost_bits(c))
+              fail($sformatf("read after the one in the setting cycle shows channel %0d as 0x%08h", c, next.data));
+          end
+          1: begin
+            status_transfer_at(0, 0, first - PCLK_PERIOD, 1, r);
+            apb_transfer(0, ADDR_STATUS, 0, 0, next);
+            if ((r.data & lost_bits(c)) != 0)
+              fail($sformatf("read a cycle before the flags of channel %0d are set shows 0x%08h", c, r.data));
+            if ((next.data & lost_bits(c)) != lost_bits(c))
+              fail($sformatf("read a cycle after the flags of channel %0d are set shows 0x%08h", c, next.data));
+          end
+          2: begin
+            status_transfer_at(1, lost_bit(c, 0) | older, first, 1, r);
+            apb_transfer(0, ADDR_STATUS, 0, 0, next);
+            if (!next.data[8 + 2 * c])
+              fail($sformatf("%s cleared by a write of 1 in the cycle that set it", arm_name(2 * c)));
+            if (!next.data[9 + 2 * c]) fail($sformatf("%s not set with its upper arm", arm_name(2 * c + 1)));
+            if ((next.data & older) != 0)
+              fail($sformatf("STATUS 0x%08h: flag 0x%08h not cleared by a write in the cycle that set another", next.data, older));
+          end
+          default: begin
+            status_transfer_at(1, lost_bit(c, 0), first - PCLK_PERIOD, 1, r);
+            apb_transfer(0, ADDR_STATUS, 0, 0, next);
+            if (!next.data[8 + 2 * c])
+              fail($sformatf("%s cleared by a write of 1 that ended on the edge that set it", arm_name(2 * c)));
+          end
+        endcase
+        note($sformatf("channel %0d loses lock, update edge %0.2f ns predicted, placement %0d done", c, first, placed));
+        placed++;
+      end else begin
+        bit [31:0] seen[$];
+        realtime setups[$];
+        bit more;
+        do begin
+          more = $realtime < last + PCLK_PERIOD;
+          apb_transfer(0, ADDR_STATUS, 0, more, r);
+          seen.push_back(r.data);
+          setups.push_back(r.t_setup);
+        end while (more);
+        watched++;
+
+        // A read shows a flag set at an edge before the one that samples its setup phase
+        begin
+          follower_t kept[$];
+          foreach (followers[i]) begin
+            bit fits = edges[i] >= 0.0;
+            foreach (seen[k]) if (((seen[k] & lost_bits(c)) != 0) != (edges[i] < setups[k] - 1.0)) fits = 0;
+            if (fits) kept.push_back(followers[i]);
+          end
+          if (kept.size() == 0)
+            fail($sformatf("no follower of the status handshake agrees with the flags of channel %0d", c));
+          followers = kept;
+        end
+        note($sformatf("channel %0d loses lock, update edge between %0.2f and %0.2f ns, %0d followers left", c, first,
+                       last, followers.size()));
+      end
+    end
+    following = 0;
+    note($sformatf("update edges hit after %0d losses watched", watched));
+  endtask
+
+  // Every flag against an exact value
+  task automatic lost_read_all(bit [31:0] flags, string what);
+    bit [31:0] value;
+    apb_read(ADDR_STATUS, value);
+    if ((value & LOST_MASK) != flags)
+      fail($sformatf("%s: STATUS 0x%08h, loss-of-lock flags 0x%04h expected", what, value, flags));
+  endtask
+
+  // Flags set by losses on every arm, kept by writes of 0, cleared one by one by writes of 1
+  task automatic lost_checks();
+    int n = model.dump_count + 1;
+    apb_write(ADDR_CTRL, ALL);
+    quiet_at(n);
+    for (int c = 0; c < CHANNELS; c++) hold_lock(c, 1);
+    quiet_at(n + 1);
+    for (int c = 0; c < CHANNELS; c++) expect_locked(c, 1, "threshold at its lowest");
+    apb_write(ADDR_STATUS, LOST_MASK);
+    lost_read_all(0, "every arm locked");
+    for (int c = 0; c < CHANNELS; c++) hold_lock(c, 0);
+    quiet_at(n + 2);
+    for (int c = 0; c < CHANNELS; c++) expect_locked(c, 0, "threshold at its highest");
+    lost_read_all(LOST_MASK, "every arm lost lock in one dump");
+    apb_write(ADDR_STATUS, ~LOST_MASK);
+    apb_write(ADDR_ID, 32'hFFFFFFFF);
+    apb_write(ADDR_PRED_PHASE_LO, 32'hFFFFFFFF);
+    lost_read_all(LOST_MASK, "flags written 0, ID and staging written 1");
+    for (int arm = ARMS - 1; arm > 0; arm--) begin
+      apb_write(ADDR_STATUS, 32'h100 << arm);
+      lost_read_all(((32'h1 << arm) - 1) << 8, $sformatf("%s written 1", arm_name(arm)));
+    end
+    note("losses of every arm in one dump flagged, kept by writing 0, cleared one by one");
+    same_edge_checks(lost_bit(0, 0));
+    apb_write(ADDR_STATUS, LOST_MASK);
+    lost_read_all(0, "every flag written 1");
+  endtask
+
   // Run: predicts at their dump, late ones refused, rate
   task automatic run_predict();
     bit [31:0] held;
@@ -1266,6 +1648,7 @@
       for (int c = 0; c < CHANNELS; c++)
         if (count_records(c, n) != (c != LAST))
           fail($sformatf("channel %0d dump %0d: %0d records", c, n, count_records(c, n)));
+    lost_checks();
     finish_pass();
   endtask
 
@@ -1606,6 +1989,32 @@
       end
     end
     note("records match the enabled dumps");
+
+    // Locked channel 1 disabled, left idle and enabled again
+    begin
+      int n = model.dump_count + 1;
+      quiet_at(n);
+      hold_lock(1, 1);
+      quiet_at(n + 1);
+      expect_locked(1, 1, "threshold at its lowest");
+      apb_write(ADDR_CTRL, 32'h1);
+      note("locked channel 1 disabled");
+      quiet_at(n + 4);
+      expect_locked(1, 1, "channel 1 idle");
+      lost_read(1, 2'b00, "locked channel 1 disabled and idle");
+      apb_write(ADDR_CTRL, 32'h3);
+      note("channel 1 enabled again");
+      quiet_at(n + 6);
+      lost_read(1, 2'b00, "channel 1 started again");
+      quiet_at(n + 8);
+      expect_locked(1, 1, "channel 1 running again");
+      lost_read(1, 2'b00, "channel 1 running again");
+      hold_lock(1, 0);
+      quiet_at(n + 9);
+      expect_locked(1, 0, "threshold at its highest");
+      lost_read(1, 2'b11, "loss of lock after channel 1 started again");
+      note("no flag from the disable, the idle dumps or the start, one from the loss after it");
+    end
     finish_pass();
   endtask
 
@@ -1648,10 +2057,20 @@
     two_tones(0.0619, -0.1453, 760.0, 8);
     bring_up(FEED_FULL);
     odd_settings();
+    hold_lock(0, 1);
+    hold_lock(1, 1);
     for (int c = 0; c < CHANNELS; c++) tone_predicts(c, 1, turns(0.00002 * c), turns(0.07 * c), 48'sd3 << 23);
     apb_write(ADDR_CTRL, ALL);
+
+    // Channel 0 loses lock at dump 3 and channel 1 stays locked into the core reset
+    quiet_at(2);
+    hold_lock(0, 0);
     wait_dump(3);
     while (!model.busy) next_edge();
+    while (model.cycle < model.dump_edge + 100) next_edge();
+    lost_read(0, 2'b11, "channel 0 lost lock before the core reset");
+    lost_read(1, 2'b00, "channel 1 locked before the core reset");
+    expect_locked(1, 1, "before the core reset");
 
     // Records queued and samples flowing when rst_n falls
     ready_mode = READY_LOW;
@@ -1665,6 +2084,8 @@
     apb_read(ADDR_STATUS, value);
     note($sformatf("STATUS 0x%08h during the core reset", value));
     if (!value[0]) fail("STATUS.CORE_RESET clear during a core reset");
+    if ((value & (lost_bits(0) | lost_bits(1))) != lost_bits(0))
+      fail($sformatf("STATUS 0x%08h during a core reset, flags of channels 0 and 1 changed", value));
     apb_access(0, ADDR_CTRL, 0, r);
     if (!r.err) fail("core register read during a core reset answered OKAY");
     apb_access(1, ADDR_CTRL, 32'hF, r);
@@ -1705,6 +2126,9 @@
     end
     read_expect(ADDR_DUMP, 0, "DUMP after a core reset");
     note("registers read back their reset values");
+    lost_read(0, 2'b11, "channel 0 after the core reset");
+    lost_read(1, 2'b00, "channel 1, locked into the core reset");
+    note("the core reset set no flag and cleared none");
 
     // The core copies reloaded through an APB reset show what the core holds
     apb_reset_pulse(33.3);
@@ -1731,12 +2155,32 @@
     scan_mode = 0;
     records_drained();
 
-    // Short core resets against the running status snapshot
+    // Channel 0 loses lock once more, so that the flags are set across the short resets
+    quiet_at(model.dump_count + 1);
+    hold_lock(0, 1);
+    quiet_at(model.dump_count + 1);
+    hold_lock(0, 0);
+    quiet_at(model.dump_count + 1);
+    lost_read(0, 2'b11, "channel 0 lost lock again");
+
+    // Short core resets against the running status snapshot, with STATUS read and then
+    // written in the first cycle after the first two
     for (int i = 0; i < 4; i++) begin
       idle_cycles(45 + 17 * i);
       #(1.7 + 2.3 * i);
       core_reset_pulse(13.1 + 19.7 * i);
+      if (i < 2) begin
+        while (model.in_reset()) next_edge();
+        #1;
+        drive_now = 1;
+        apb_access(i == 1, ADDR_STATUS, lost_bit(0, 1), r);
+        if (r.waits != 0) fail($sformatf("STATUS access as the core left reset took %0d wait states", r.waits));
+        if (i == 0 && (r.data & lost_bits(0)) != lost_bits(0))
+          fail($sformatf("STATUS 0x%08h read as the core left reset, flags of channel 0 changed", r.data));
+        note($sformatf("STATUS %s in the first cycle after the core reset", i ? "written" : "read"));
+      end
       wait_core_ready();
+      if (i == 1) lost_read(0, 2'b01, "LOST_L of channel 0 written 1 as the core left reset");
       read_expect(ADDR_CTRL, 0, "CTRL after a short core reset");
       for (int s = 0; s < 5; s++) poll_one();
       apb_write(ADDR_STATUS, 32'h2);
@@ -1771,12 +2215,20 @@
     two_tones(0.1109, -0.0991, 830.0, 5);
     bring_up(FEED_FULL);
     odd_settings();
+    hold_lock(0, 1);
+    hold_lock(1, 1);
     for (int c = 0; c < CHANNELS; c++) tone_predicts(c, 1, turns(0.00004 * c), turns(0.09 * c), 48'sd1 << 24);
     apb_write(ADDR_CTRL, ALL & ~(32'h1 << LAST));
     note($sformatf("every channel but %0d enabled", LAST));
 
+    // Channel 0 loses lock at dump 3, channel 1 stays locked
+    quiet_at(2);
+    hold_lock(0, 0);
+    quiet_at(3);
+    lost_read(0, 2'b11, "channel 0 lost lock before presetn");
+    lost_read(1, 2'b00, "channel 1 locked before presetn");
+
     // presetn during a status read, records flowing
-    quiet_point(2);
     fork
       apb_access(0, ADDR_LOCK, 0, r);
       begin
@@ -1795,6 +2247,32 @@
     read_expect(ADDR_PRED_RATE_HI, 0, "staging after presetn");
     apb_read(ADDR_STATUS, value);
     if (value != 32'h4) fail($sformatf("STATUS 0x%08h after presetn", value));
+    expect_locked(1, 1, "after presetn");
+    lost_read(1, 2'b00, "channel 1 still locked after presetn");
+
+    // Loss of lock while presetn is low. The snapshot starts again at 0, so no flag is set,
+    // and STATUS is read in the first cycle after the release.
+    quiet_at(model.dump_count + 1);
+    hold_lock(1, 0);
+    while (!model.busy) next_edge();
+    while (model.cycle < model.dump_edge + 10) next_edge();
+    apb_reset_pulse(300.0);
+    expect_locked(1, 0, "loss while presetn is low");
+    apb_access(0, ADDR_STATUS, 0, r);
+    if ((r.data & LOST_MASK) != 0) fail($sformatf("STATUS 0x%08h read in the first cycle after presetn", r.data));
+    quiet_at(model.dump_count + 1);
+    lost_read(1, 2'b00, "channel 1 lost lock while presetn was low");
+    note("loss of lock while presetn was low not flagged");
+
+    // STATUS written in the first cycle after presetn, then a loss sets its flags again
+    hold_lock(1, 1);
+    quiet_at(model.dump_count + 1);
+    apb_reset_pulse(57.1);
+    apb_access(1, ADDR_STATUS, 32'hFFFFFFFF, r);
+    hold_lock(1, 0);
+    quiet_at(model.dump_count + 1);
+    lost_read(1, 2'b11, "loss of lock after STATUS was written as presetn ended");
+    note("STATUS written in the first cycle after presetn, flags set by the next loss");
 
     // presetn swept over a core write and the cycles after it; a second reload must show the
     // value that the first one resolved. The idle channel's LOCK_T is used, because no dump event
