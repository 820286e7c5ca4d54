// Sampit-SBT reference model
`timescale 1ns/1ps

`ifndef SBT_CHANNELS
`define SBT_CHANNELS 3
`endif

package sbt_model_pkg;

  // Channel count of the level, from the level's design file
  localparam int CHANNELS = `SBT_CHANNELS;
  localparam int QUEUE_DEPTH = 2 * CHANNELS;
  localparam int DUMP_SAMPLES = 512;
  localparam int HISTORY = 1024;
  localparam int RESET_CYCLES = 18;
  localparam longint MASK48 = (64'sd1 <<< 48) - 1;
  localparam longint MASK49 = (64'sd1 <<< 49) - 1;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_VOTE_T = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00C;
  localparam bit [11:0] ADDR_DUMP = 12'h010;
  localparam bit [11:0] ADDR_OVERRUN = 12'h014;
  localparam bit [11:0] ADDR_LOCK = 12'h018;
  localparam bit [11:0] ADDR_PRED_STATUS = 12'h01C;
  localparam bit [11:0] ADDR_PRED_PHASE_LO = 12'h040;
  localparam bit [11:0] ADDR_PRED_PHASE_HI = 12'h044;
  localparam bit [11:0] ADDR_PRED_FREQ_LO = 12'h048;
  localparam bit [11:0] ADDR_PRED_FREQ_HI = 12'h04C;
  localparam bit [11:0] ADDR_PRED_RATE_LO = 12'h050;
  localparam bit [11:0] ADDR_PRED_RATE_HI = 12'h054;
  localparam bit [11:0] ADDR_PRED_COMMIT = 12'h058;
  localparam bit [11:0] ADDR_CHANNEL = 12'h100;
  localparam bit [31:0] GAIN_RESET = 32'h0F1F1F1F;
  localparam bit [31:0] GAIN_MASK = 32'h0F1F1F1F;

  // Status words the core snapshots
  localparam int S_DUMP = 0;
  localparam int S_OVERRUN = 1;
  localparam int S_LOCK = 2;
  localparam int S_PRED_STATUS = 3;
  localparam int S_DROPS = 4;
  localparam int S_FILL = 4 + CHANNELS;
  localparam int S_COUNT = 4 + 2 * CHANNELS;

  // Configuration kinds and the events that use them
  localparam int K_CTRL = 0;
  localparam int K_VOTE = 1;
  localparam int K_COMMIT = 2;
  localparam int K_GAIN = 3;
  localparam int K_COUNT = 3 + CHANNELS;
  localparam int MARGIN = 3;
  localparam int LOG_DEPTH = 256;

  typedef struct {
    longint phase;
    longint freq;
    longint rate;
    bit [15:0] target;
  } predict_t;

  function automatic longint wrap48(longint x);
    return (x <<< 16) >>> 16;
  endfunction

  function automatic int wrap25(int x);
    return (x <<< 7) >>> 7;
  endfunction

  function automatic int wrap18(int x);
    return (x <<< 14) >>> 14;
  endfunction

  function automatic int sext16(bit [15:0] x);
    return int'(signed'(x));
  endfunction

  function automatic int abs_int(int x);
    return (x < 0) ? -x : x;
  endfunction

  // Map an APB address to a configuration kind, or -1
  function automatic int config_kind(bit [11:0] addr);
    bit [11:0] a = {addr[11:2], 2'b00};
    if (a == ADDR_CTRL) return K_CTRL;
    if (a == ADDR_VOTE_T) return K_VOTE;
    if (a == ADDR_PRED_COMMIT) return K_COMMIT;
    for (int c = 0; c < CHANNELS; c++) begin
      if (a == ADDR_CHANNEL + 12'h20 * c || a == ADDR_CHANNEL + 12'h20 * c + 12'h4) return K_GAIN + c;
    end
    return -1;
  endfunction

  // Map an APB address to a status word, or -1
  function automatic int status_index(bit [11:0] addr);
    bit [11:0] a = {addr[11:2], 2'b00};
    if (a == ADDR_DUMP) return S_DUMP;
    if (a == ADDR_OVERRUN) return S_OVERRUN;
    if (a == ADDR_LOCK) return S_LOCK;
    if (a == ADDR_PRED_STATUS) return S_PRED_STATUS;
    for (int c = 0; c < CHANNELS; c++) begin
      if (a == ADDR_CHANNEL + 12'h20 * c + 12'h8) return S_DROPS + c;
      if (a == ADDR_CHANNEL + 12'h20 * c + 12'hC) return S_FILL + c;
    end
    return -1;
  endfunction

  class sbt_model;

    int sine_table[1024];
    int errors;
    bit verbose;

    // Core copies of the configuration
    bit [CHANNELS-1:0] ctrl;
    bit [31:0] vote_t;
    bit [31:0] gain[CHANNELS];
    bit [15:0] lock_t[CHANNELS];

    // Arm state, index [channel][arm], arm 0 upper and 1 lower
    longint phase_p[CHANNELS][2];
    longint phase_l[CHANNELS][2];
    longint freq[CHANNELS][2];
    longint rate[CHANNELS][2];
    longint loop_f[CHANNELS][2];
    longint loop_next[CHANNELS][2];
    longint int1[CHANNELS][2];
    longint int2[CHANNELS][2];
    int lock_filter[CHANNELS][2];
    bit locked[CHANNELS][2];
    int acc_i[CHANNELS][2];
    int acc_q[CHANNELS][2];
    int prompt_i[CHANNELS][2];
    int prompt_q[CHANNELS][2];
    int record_phase[CHANNELS][2];

    // Channel state
    bit active[CHANNELS];
    bit decision[CHANNELS];
    int fill[CHANNELS];
    bit [63:0] history[CHANNELS][HISTORY];

    // Predicts
    bit pending[CHANNELS][2];
    predict_t pending_predict[CHANNELS][2];
    bit late[CHANNELS];

    // Counters
    longint cycle;
    int since_release;
    longint last_accept;
    int sample_count;
    bit [15:0] dump_count;
    bit [15:0] overrun;
    bit [15:0] drops[CHANNELS];
    longint samples_accepted;

    // Dump processing in flight
    bit busy;
    longint dump_edge;
    bit [15:0] busy_dump;
    bit busy_active[CHANNELS];

    // Record queue
    bit [63:0] queue[$];
    bit rec_valid;
    bit [63:0] rec_data;

    // Timing of configuration writes against the events that use them
    int writes_open[K_COUNT];
    longint last_write_end[K_COUNT];
    longint last_event[K_COUNT];

    // Status history for snapshot checks, one ring per word
    realtime log_time[S_COUNT][LOG_DEPTH];
    bit [31:0] log_value[S_COUNT][LOG_DEPTH];
    int log_count[S_COUNT];
    realtime release_time;
    realtime last_edge_time;

    function new();
      for (int i = 0; i < 1024; i++) begin
        real x = 8191.0 * $sin(2.0 * 3.14159265358979323846 * (i + 0.5) / 4096.0);
        sine_table[i] = (x >= 0.0) ? $rtoi($floor(x + 0.5)) : -$rtoi($floor(-x + 0.5));
      end
      errors = 0;
      verbose = 0;
      cycle = 0;
      samples_accepted = 0;
      release_time = 0.0;
      last_edge_time = 0.0;
      dump_edge = 0;
      busy_dump = 0;
      for (int index = 0; index < S_COUNT; index++) log_count[index] = 0;
      for (int c = 0; c < CHANNELS; c++)
        for (int e = 0; e < HISTORY; e++) history[c][e] = 0;
      for (int k = 0; k < K_COUNT; k++) begin
        writes_open[k] = 0;
        last_write_end[k] = -1000;
        last_event[k] = -1000;
      end
      reset_assert();
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL model: %s (cycle %0d, %0.2f ns)", text, cycle, $realtime);
    endfunction

    // Clear an arm to its idle state
    function void clear_arm(int c, int a);
      phase_p[c][a] = 0;
      phase_l[c][a] = 0;
      freq[c][a] = 0;
      rate[c][a] = 0;
      loop_f[c][a] = 0;
      loop_next[c][a] = 0;
      int1[c][a] = 0;
      int2[c][a] = 0;
      lock_filter[c][a] = 0;
      locked[c][a] = 0;
      acc_i[c][a] = 0;
      acc_q[c][a] = 0;
    endfunction

    // Core reset, asynchronous
    function void reset_assert();
      ctrl = '0;
      vote_t = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        gain[c] = GAIN_RESET;
        lock_t[c] = 0;
        active[c] = 0;
        decision[c] = 0;
        fill[c] = 0;
        late[c] = 0;
        drops[c] = 0;
        busy_active[c] = 0;
        for (int a = 0; a < 2; a++) begin
          clear_arm(c, a);
          pending[c][a] = 0;
          prompt_i[c][a] = 0;
          prompt_q[c][a] = 0;
          record_phase[c][a] = 0;
        end
      end
      since_release = -1;
      last_accept = -100;
      sample_count = 0;
      dump_count = 0;
      overrun = 0;
      busy = 0;
      queue.delete();
      rec_valid = 0;
      rec_data = 0;
      update_status($realtime);
    endfunction

    function bit in_reset();
      return since_release < RESET_CYCLES;
    endfunction

    // Configuration kind opened by a write's setup phase
    function void write_begin(bit [11:0] addr);
      int k = config_kind(addr);
      if (k < 0) return;
      if (last_event[k] > cycle - MARGIN)
        fail($sformatf("configuration write to 0x%03h starts %0d cycles after the event that uses it",
                       addr, cycle - last_event[k]));
      writes_open[k]++;
    endfunction

    // Configuration write completed: applied when the core took it
    function void write_end(bit [11:0] addr, bit [31:0] data, bit applied, predict_t staged);
      int k = config_kind(addr);
      bit [11:0] a = {addr[11:2], 2'b00};
      if (k < 0) return;
      if (writes_open[k] > 0) writes_open[k]--;
      last_write_end[k] = cycle;
      if (!applied) return;
      if (a == ADDR_CTRL) ctrl = data[CHANNELS-1:0];
      else if (a == ADDR_VOTE_T) vote_t = data;
      else if (a == ADDR_PRED_COMMIT) take_predict(data, staged);
      else begin
        int c = k - K_GAIN;
        if (a[2]) lock_t[c] = data[15:0];
        else gain[c] = data & GAIN_MASK;
      end
      update_status($realtime);
    endfunction

    function void use_config(int k, string what);
      if (writes_open[k] > 0) fail($sformatf("%s while a configuration write that it uses is in flight", what));
      else if (last_write_end[k] > cycle - MARGIN)
        fail($sformatf("%s %0d cycles after a configuration write that it uses", what, cycle - last_write_end[k]));
      last_event[k] = cycle;
    endfunction

    // Predict arriving at the core
    function void take_predict(bit [31:0] word, predict_t staged);
      int c = word[18:16];
      int a = word[20];
      bit [15:0] ahead = word[15:0] - dump_count;
      if (c >= CHANNELS) return;
      if (ahead == 0 || ahead >= 16'h8000) begin
        late[c] = 1;
        if (verbose) $display("model: predict ch%0d arm %0d target %0d refused at dump %0d", c, a, word[15:0], dump_count);
        return;
      end
      pending[c][a] = 1;
      pending_predict[c][a] = staged;
      pending_predict[c][a].target = word[15:0];
      late[c] = 0;
    endfunction

    // Sine and cosine of the 12-bit phase index
    function void sine_cosine(longint theta, output int s, output int co);
      int p = int'((theta >> 36) & 64'hFFF);
      int q = p >> 10;
      int i = p & 1023;
      case (q)
        0: begin s = sine_table[i]; co = sine_table[1023 - i]; end
        1: begin s = sine_table[1023 - i]; co = -sine_table[i]; end
        2: begin s = -sine_table[i]; co = -sine_table[1023 - i]; end
        default: begin s = -sine_table[1023 - i]; co = sine_table[i]; end
      endcase
    endfunction

    // Mix and integrate one accepted sample on every active arm
    function void take_sample(int si, int sq);
      bit last = (sample_count == DUMP_SAMPLES - 1);
      for (int c = 0; c < CHANNELS; c++) begin
        if (!active[c]) continue;
        for (int a = 0; a < 2; a++) begin
          longint theta = (phase_p[c][a] + phase_l[c][a]) & MASK49;
          int s, co, mixed_i, mixed_q;
          sine_cosine(theta, s, co);
          mixed_i = (si * co + sq * s + 512) >>> 10;
          mixed_q = (sq * co - si * s + 512) >>> 10;
          acc_i[c][a] = wrap25(acc_i[c][a] + mixed_i);
          acc_q[c][a] = wrap25(acc_q[c][a] + mixed_q);
          if (last) begin
            record_phase[c][a] = int'((theta >> 32) & 64'h1FFFF);
            prompt_i[c][a] = acc_i[c][a] >>> 9;
            prompt_q[c][a] = acc_q[c][a] >>> 9;
            acc_i[c][a] = 0;
            acc_q[c][a] = 0;
          end
          phase_p[c][a] = (phase_p[c][a] + freq[c][a]) & MASK49;
          phase_l[c][a] = (phase_l[c][a] + loop_f[c][a]) & MASK49;
        end
      end
      samples_accepted++;
      if (last) begin
        sample_count = 0;
        busy = 1;
        dump_edge = cycle;
        busy_dump = dump_count;
        for (int c = 0; c < CHANNELS; c++) busy_active[c] = active[c];
      end else begin
        sample_count++;
      end
    endfunction

    // Dump cycle 0: activity, NCO updates and predicts
    function void dump_event();
      bit [15:0] next = dump_count + 1;
      use_config(K_CTRL, "dump event");
      use_config(K_COMMIT, "dump event");
      for (int c = 0; c < CHANNELS; c++) begin
        bit was = active[c];
        bit now = ctrl[c];
        for (int a = 0; a < 2; a++) begin
          bit take = pending[c][a] && pending_predict[c][a].target == next;
          if (was && now) freq[c][a] = wrap48(freq[c][a] + rate[c][a]);
          if (!was && now) clear_arm(c, a);
          if (now && take) begin
            phase_p[c][a] = pending_predict[c][a].phase & MASK49;
            freq[c][a] = wrap48(pending_predict[c][a].freq);
            rate[c][a] = wrap48(pending_predict[c][a].rate);
          end
          if (was && now) loop_f[c][a] = loop_next[c][a];
          if (take) pending[c][a] = 0;
        end
        if (!was && now) begin
          decision[c] = 0;
          fill[c] = 0;
        end
        active[c] = now;
      end
      dump_count = next;
    endfunction

    // Dump cycle 16: Costas loop and lock detector
    function void loop_update();
      for (int c = 0; c < CHANNELS; c++) begin
        int k1 = gain[c][4:0];
        int k2 = gain[c][12:8];
        int k3 = gain[c][20:16];
        int kl = gain[c][27:24];
        if (!busy_active[c]) continue;
        use_config(K_GAIN + c, $sformatf("loop update of channel %0d", c));
        for (int a = 0; a < 2; a++) begin
          int pi = prompt_i[c][a];
          int pq = prompt_q[c][a];
          longint e = (pi >= 0) ? longint'(pq) : -longint'(pq);
          longint big_e = wrap48(e <<< 24);
          int d;
          int2[c][a] = wrap48(int2[c][a] + (big_e >>> k3));
          int1[c][a] = wrap48(int1[c][a] + (big_e >>> k2) + int2[c][a]);
          loop_next[c][a] = wrap48(int1[c][a] + (big_e >>> k1));
          d = abs_int(pi) - abs_int(pq);
          lock_filter[c][a] = wrap18(lock_filter[c][a] + ((d - lock_filter[c][a]) >>> kl));
          locked[c][a] = lock_filter[c][a] > sext16(lock_t[c]);
        end
      end
    endfunction

    function bit [63:0] history_entry(int c);
      return {prompt_i[c][0][15:0], prompt_q[c][0][15:0], prompt_i[c][1][15:0], prompt_q[c][1][15:0]};
    endfunction

    // Dump cycle 24 + c: history write
    function void history_write(int c);
      if (!busy_active[c]) return;
      history[c][busy_dump % HISTORY] = history_entry(c);
      if (fill[c] < HISTORY) fill[c]++;
    endfunction

    // Dump cycle 308 + 256c: correlation and decision
    function void vote(int c);
      longint corr = 0;
      longint threshold;
      if (!busy_active[c]) return;
      use_config(K_VOTE, $sformatf("decision of channel %0d", c));
      for (int j = 0; j < 256; j++) begin
        bit [63:0] entry;
        if (4 * j >= fill[c]) break;
        entry = history[c][(int'(busy_dump) - 4 * j + 4 * HISTORY) % HISTORY];
        corr += longint'(sext16(entry[63:48])) * longint'(sext16(entry[31:16]));
        corr += longint'(sext16(entry[47:32])) * longint'(sext16(entry[15:0]));
      end
      threshold = 256 * longint'(vote_t);
      if (corr < -threshold) decision[c] = 1;
      else if (corr > threshold) decision[c] = 0;
      if (verbose) $display("model: dump %0d ch%0d C=%0d T=%0d decision %0d", busy_dump, c, corr, threshold, decision[c]);
    endfunction

    // Dump cycle 312 + 256c: combiner
    function bit [63:0] make_record(int c);
      int d = decision[c];
      int phi_u = record_phase[c][0];
      int phi_l = (record_phase[c][1] + (d << 15)) & 32'h1FFFF;
      int i_u = prompt_i[c][0];
      int i_l = d ? -prompt_i[c][1] : prompt_i[c][1];
      int carrier = ((phi_u + phi_l) & 32'h1FFFF) >> 1;
      int subcarrier = ((phi_u - phi_l) & 32'h1FFFF) >> 1;
      int combined = (i_u + i_l) >>> 1;
      bit [2:0] number = c;
      return {number, locked[c][0], locked[c][1], decision[c], busy_dump[9:0],
              carrier[15:0], subcarrier[15:0], combined[15:0]};
    endfunction

    function void record_arrive(int c);
      bit [63:0] record;
      if (!busy_active[c]) return;
      record = make_record(c);
      if (queue.size() < QUEUE_DEPTH) begin
        queue.push_back(record);
      end else begin
        if (drops[c] != 16'hFFFF) drops[c]++;
        if (verbose) $display("model: record of ch%0d dump %0d dropped", c, busy_dump);
      end
    endfunction

    // One rising edge of clk with the inputs that it samples
    function void clock_edge(bit rst_n, bit smp_valid, bit [11:0] smp_i, bit [11:0] smp_q, bit rec_ready);
      cycle++;
      last_edge_time = $realtime;
      if (!rst_n) begin
        since_release = -1;
        return;
      end
      if (since_release < RESET_CYCLES) begin
        since_release++;
        if (since_release == RESET_CYCLES) release_time = $realtime;
      end

      // Leave first, then arrive
      if (queue.size() > 0 && rec_ready) void'(queue.pop_front());

      // Dump processing
      if (busy) begin
        longint k = cycle - dump_edge;
        if (k == 1) dump_event();
        if (k == 17) loop_update();
        for (int c = 0; c < CHANNELS; c++) begin
          if (k == 25 + c) history_write(c);
          if (k == 309 + 256 * c) vote(c);
          if (k == 313 + 256 * c) record_arrive(c);
        end
        if (k >= 313 + 256 * (CHANNELS - 1)) busy = 0;
      end

      // Sample port
      if (smp_valid && since_release >= RESET_CYCLES) begin
        if (cycle - last_accept >= 4) begin
          last_accept = cycle;
          take_sample(sext12(smp_i), sext12(smp_q));
        end else if (overrun != 16'hFFFF) begin
          overrun++;
        end
      end

      rec_valid = queue.size() > 0;
      rec_data = rec_valid ? queue[0] : 64'h0;
      update_status($realtime);
    endfunction

    function int sext12(bit [11:0] x);
      return int'(signed'(x));
    endfunction

    // Status words as the registers show them
    function bit [31:0] status_word(int index);
      bit [31:0] w = 0;
      if (index == S_DUMP) return {16'h0, dump_count};
      if (index == S_OVERRUN) return {16'h0, overrun};
      if (index == S_LOCK) begin
        for (int c = 0; c < CHANNELS; c++) begin
          w[2 * c] = locked[c][0];
          w[2 * c + 1] = locked[c][1];
          w[16 + c] = decision[c];
        end
        return w;
      end
      if (index == S_PRED_STATUS) begin
        for (int c = 0; c < CHANNELS; c++) begin
          w[c] = late[c];
          w[8 + 2 * c] = pending[c][0];
          w[9 + 2 * c] = pending[c][1];
        end
        return w;
      end
      if (index >= S_FILL) return fill[index - S_FILL];
      return {16'h0, drops[index - S_DROPS]};
    endfunction

    function void update_status(realtime now);
      for (int index = 0; index < S_COUNT; index++) begin
        bit [31:0] value;
        int count;
        value = status_word(index);
        count = log_count[index];
        if (count == 0 || log_value[index][(count - 1) % LOG_DEPTH] != value) begin
          log_time[index][count % LOG_DEPTH] = now;
          log_value[index][count % LOG_DEPTH] = value;
          log_count[index] = count + 1;
        end
      end
    endfunction

    // Whether a snapshot read may show this value: any value held in [from, to]
    function bit status_seen(int index, bit [31:0] value, realtime from, realtime to);
      int count = log_count[index];
      int first = (count > LOG_DEPTH) ? count - LOG_DEPTH : 0;
      if (count > LOG_DEPTH && log_time[index][first % LOG_DEPTH] > from) fail("status log too short for the snapshot window");
      for (int e = first; e < count; e++) begin
        realtime start, stop;
        start = log_time[index][e % LOG_DEPTH];
        stop = (e + 1 < count) ? log_time[index][(e + 1) % LOG_DEPTH] : to + 1.0;
        if (log_value[index][e % LOG_DEPTH] == value && start <= to && stop >= from) return 1;
      end
      return 0;
    endfunction

    function string status_values(int index, realtime from, realtime to);
      string text;
      int count = log_count[index];
      int first = (count > LOG_DEPTH) ? count - LOG_DEPTH : 0;
      text = "";
      for (int e = first; e < count; e++) begin
        realtime start, stop;
        start = log_time[index][e % LOG_DEPTH];
        stop = (e + 1 < count) ? log_time[index][(e + 1) % LOG_DEPTH] : to + 1.0;
        if (start <= to && stop >= from) text = {text, $sformatf(" 0x%08h@%0.1f", log_value[index][e % LOG_DEPTH], start)};
      end
      return text;
    endfunction

    // Edge at which the record of channel c for the dump in flight arrives, or -1
    function longint record_edge(int c);
      if (!busy || !busy_active[c]) return -1;
      return dump_edge + 313 + 256 * c;
    endfunction

  endclass

  // Record fields for messages
  function automatic string record_text(bit [63:0] r);
    return $sformatf("ch%0d lock %0d%0d dec %0d dump %0d carrier 0x%04h subcarrier 0x%04h prompt %0d",
                     r[63:61], r[60], r[59], r[58], r[57:48], r[47:32], r[31:16], $signed(r[15:0]));
  endfunction

endpackage
