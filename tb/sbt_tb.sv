// Sampit-SBT top-level testbench
`timescale 1ns/1ps

module sbt_tb;
  import sbt_model_pkg::*;

  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime PCLK_OFFSET = 3.3;
  localparam realtime SNAPSHOT_AGE = 600.0;
  localparam realtime SNAPSHOT_LEAD = 60.0;
  localparam realtime FLAG_RISE = 200.0;
  localparam realtime FLAG_FALL = 200.0;
  localparam int APB_TIMEOUT = 200;
  localparam bit [31:0] ID_VALUE = {16'h5342, 8'h01, 8'(CHANNELS)};
  localparam int LAST = CHANNELS - 1;
  localparam bit [31:0] ALL = (32'h1 << CHANNELS) - 1;
  localparam real TURN = 281474976710656.0;
  localparam real TWO_PI = 6.28318530717958647692;

  localparam int FEED_OFF = 0;
  localparam int FEED_FULL = 1;
  localparam int FEED_GAPS = 2;
  localparam int FEED_HOLD = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_MANUAL = 3;

  localparam int REG_UNMAPPED = 0;
  localparam int REG_PCLK = 1;
  localparam int REG_CONFIG = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_COMMIT = 4;

  // Read latency candidates and the voter's schedule in clk edges after E(n)
  localparam int LATENCY_MIN = 1;
  localparam int LATENCY_MAX = 8;
  localparam int READ_CYCLES = 4;
  localparam int READ_START = 41;
  localparam int DATA_START = 45;
  localparam int DECIDE_EDGE = 309;
  localparam int PATH_CYCLES = 64 + 256 * CHANNELS;
  localparam int UNKNOWN = 2;

  // Ports
  logic clk = 0;
  logic rst_n = 1;
  logic smp_valid = 0;
  logic [11:0] smp_i = 0;
  logic [11:0] smp_q = 0;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_ready = 1;
  logic pclk = 0;
  logic presetn = 1;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  sbt_top dut (.*);

  sbt_model model = new();
  string test_name = "workload";
  int seed = 1;
  real clk_period = 8.70;
  bit compare_on = 0;
  int errors = 0;
  bit latency_on = 0;
  bit measure_only = 0;
  bit poll_on = 1;

  typedef struct {
    bit [31:0] data;
    bit err;
    int waits;
    bit aborted;
    realtime t_setup;
    realtime t_done;
  } apb_result_t;

  typedef struct {
    bit [63:0] data;
    longint cycle;
  } received_t;

  // Fail at once, so that a broken design stops early
  function automatic void fail(string text);
    errors++;
    if (measure_only) return;
    if (latency_on && latency_count() == 1) latency_figure();
    $display("BENCH FAIL %s: %s (%0.2f ns, cycle %0d)", test_name, text, $realtime, model.cycle);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%8.2f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Reference model, one call per clk edge
  always @(posedge clk) begin
    model.clock_edge(rst_n, smp_valid, smp_i, smp_q, rec_ready);
    if (model.errors > 0) fail("reference model check");
    if (latency_on && model.busy) begin
      automatic longint k = model.cycle - model.dump_edge;
      if (k == 28) latency_reads();
      for (int c = 0; c < CHANNELS; c++) if (k == DECIDE_EDGE + 256 * c && model.busy_active[c]) latency_vote(c);
    end
  end

  // Reset history seen by the APB side
  realtime reset_fall[$];
  realtime reset_end[$];
  realtime status_clear_time = 0.0;
  realtime apb_release_time = 0.0;
  bit reload_pending = 0;
  bit first_after_apb_reset = 0;
  bit [31:0] saved_ctrl;
  bit [31:0] saved_vote;
  bit [31:0] saved_gain[CHANNELS];
  bit [31:0] saved_lock[CHANNELS];

  always @(posedge clk) begin
    #0.5;
    if (reset_end.size() > 0 && reset_end[$] < 0.0 && !model.in_reset()) reset_end[$] = model.release_time;
  end

  task automatic core_reset_fall();
    saved_ctrl = model.ctrl;
    saved_vote = model.vote_t;
    for (int c = 0; c < CHANNELS; c++) begin
      saved_gain[c] = model.gain[c];
      saved_lock[c] = model.lock_t[c];
    end
    rst_n = 0;
    model.reset_assert();
    if (reset_end.size() > 0 && reset_end[$] < 0.0) reset_end[$] = $realtime;
    reset_fall.push_back($realtime);
    reset_end.push_back(-1.0);
  endtask

  // Pulse rst_n; the width need not be a whole number of cycles
  task automatic core_reset_pulse(realtime width);
    core_reset_fall();
    #(width);
    rst_n = 1;
  endtask

  // Core-reset flag on the APB side at time t: 0 clear, 1 set, 2 either
  function automatic int core_flag(realtime t);
    int i = -1;
    realtime stop;
    for (int r = 0; r < reset_fall.size(); r++) if (reset_fall[r] <= t) i = r;
    if (i < 0) return 0;
    stop = (reset_end[i] < 0.0) ? 1.0e12 : reset_end[i];
    if (t < reset_fall[i] + FLAG_RISE) return 2;
    if (t < stop) return 1;
    if (t < stop + FLAG_FALL) return 2;
    return 0;
  endfunction

  function automatic bit reset_between(realtime from, realtime to);
    foreach (reset_fall[r]) if (reset_fall[r] > from && reset_fall[r] <= to) return 1;
    return 0;
  endfunction

  // STATUS.CORE_WAS_RESET expected at time t: 0, 1 or 2 for either
  function automatic int was_reset_expect(realtime t);
    int result = 0;
    foreach (reset_fall[r]) begin
      realtime stop = (reset_end[r] < 0.0) ? 1.0e12 : reset_end[r];
      if (reset_fall[r] > t) continue;
      if (stop + FLAG_FALL < status_clear_time) continue;
      if (reset_fall[r] >= status_clear_time && t >= stop && reset_fall[r] >= apb_release_time) return 1;
      result = 2;
    end
    return result;
  endfunction

  // STATUS.MIRROR_VALID: only the reload after an APB reset leaves the mirror invalid
  function automatic int mirror_valid_expect();
    return reload_pending ? 2 : 1;
  endfunction

  // APB side state
  bit [31:0] staging[6];
  bit [31:0] unresolved_data[bit [11:0]];
  int apb_reads = 0;
  int apb_writes = 0;
  int apb_errors_seen = 0;

  function automatic bit [31:0] staging_mask(int index);
    case (index)
      1: return 32'h0001FFFF;
      3, 5: return 32'h0000FFFF;
      default: return 32'hFFFFFFFF;
    endcase
  endfunction

  function automatic predict_t staged_predict();
    predict_t p;
    p.phase = longint'({staging[1][16:0], staging[0]});
    p.freq = wrap48(longint'({staging[3][15:0], staging[2]}));
    p.rate = wrap48(longint'({staging[5][15:0], staging[4]}));
    p.target = 0;
    return p;
  endfunction

  function automatic int reg_kind(bit [11:0] addr);
    bit [11:0] a = {addr[11:2], 2'b00};
    if (a == ADDR_ID || a == ADDR_STATUS) return REG_PCLK;
    if (a >= ADDR_PRED_PHASE_LO && a <= ADDR_PRED_RATE_HI) return REG_PCLK;
    if (a == ADDR_PRED_COMMIT) return REG_COMMIT;
    if (status_index(a) >= 0) return REG_STATUS;
    if (config_kind(a) >= 0) return REG_CONFIG;
    return REG_UNMAPPED;
  endfunction

  function automatic bit [31:0] config_mask(bit [11:0] a);
    if (a == ADDR_CTRL) return (32'h1 << CHANNELS) - 1;
    if (a == ADDR_VOTE_T) return 32'hFFFFFFFF;
    return a[2] ? 32'h0000FFFF : GAIN_MASK;
  endfunction

  // Core copy of a configuration register, now or before the last core reset
  function automatic bit [31:0] config_value(bit [11:0] a, bit before_reset);
    int c = (a - ADDR_CHANNEL) / 12'h20;
    if (a == ADDR_CTRL) return before_reset ? saved_ctrl : 32'(model.ctrl);
    if (a == ADDR_VOTE_T) return before_reset ? saved_vote : model.vote_t;
    if (a[2]) return before_reset ? saved_lock[c] : 32'(model.lock_t[c]);
    return before_reset ? saved_gain[c] : model.gain[c];
  endfunction

  function automatic bit [31:0] config_reset_value(bit [11:0] a);
    if (a == ADDR_CTRL || a == ADDR_VOTE_T || a[2]) return 0;
    return GAIN_RESET;
  endfunction

  // Predict commit cut by presetn, until PRED_STATUS shows whether the core took it
  bit cut_commit = 0;
  bit [31:0] cut_word;
  predict_t cut_staged;

  // Check one completed transfer against the specification
  task automatic check_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                input apb_result_t r, input predict_t staged);
    bit [11:0] a = {addr[11:2], 2'b00};
    int kind = reg_kind(a);
    int flag = core_flag(r.t_setup);
    bit reset_inside = reset_between(r.t_setup, r.t_done);
    bit first = first_after_apb_reset;
    bit reloading = reload_pending;
    int wait_limit = first ? 4 : 0;
    string what = $sformatf("%s 0x%03h", write ? "write" : "read", addr);

    if (write && kind == REG_COMMIT && wdata[18:16] >= CHANNELS) kind = REG_UNMAPPED;

    // Transfer cut by presetn
    if (r.aborted) begin
      if (write && (kind == REG_CONFIG)) unresolved_data[a] = wdata;
      if (write && kind == REG_COMMIT) begin
        cut_commit = 1;
        cut_word = wdata;
        cut_staged = staged;
      end
      return;
    end
    first_after_apb_reset = 0;
    if (r.err) apb_errors_seen++;

    case (kind)
      REG_UNMAPPED: begin
        if (!r.err) fail($sformatf("%s: expected PSLVERR", what));
        if (!write && r.data != 0) fail($sformatf("%s: PSLVERR with data 0x%08h", what, r.data));
        if (r.waits > wait_limit) fail($sformatf("%s: %0d wait states on an error response", what, r.waits));
      end

      REG_PCLK: begin
        if (r.err) fail($sformatf("%s: unexpected PSLVERR", what));
        if (r.waits > wait_limit) fail($sformatf("%s: %0d wait states on a pclk register", what, r.waits));
        if (write) begin
          if (a == ADDR_STATUS && wdata[1]) status_clear_time = r.t_setup;
          if (a >= ADDR_PRED_PHASE_LO && a <= ADDR_PRED_RATE_HI) begin
            int index = (a - ADDR_PRED_PHASE_LO) >> 2;
            staging[index] = wdata & staging_mask(index);
          end
        end else if (a == ADDR_ID) begin
          if (r.data != ID_VALUE) fail($sformatf("%s: ID 0x%08h, expected 0x%08h", what, r.data, ID_VALUE));
        end else if (a == ADDR_STATUS) begin
          int core_reset = flag;
          int was_reset = was_reset_expect(r.t_setup);
          int valid = mirror_valid_expect();
          if (r.data[31:3] != 0) fail($sformatf("%s: STATUS 0x%08h has unlisted bits set", what, r.data));
          if (core_reset != 2 && r.data[0] != core_reset[0])
            fail($sformatf("%s: STATUS.CORE_RESET %0d, expected %0d", what, r.data[0], core_reset));
          if (was_reset != 2 && r.data[1] != was_reset[0])
            fail($sformatf("%s: STATUS.CORE_WAS_RESET %0d, expected %0d", what, r.data[1], was_reset));
          if (valid != 2 && r.data[2] != valid[0])
            fail($sformatf("%s: STATUS.MIRROR_VALID %0d, expected %0d", what, r.data[2], valid));
        end else begin
          int index = (a - ADDR_PRED_PHASE_LO) >> 2;
          if (r.data != staging[index])
            fail($sformatf("%s: staging 0x%08h, expected 0x%08h", what, r.data, staging[index]));
        end
      end

      default: begin
        // Core registers
        bit may_err = (flag != 0) || reset_inside;
        bit may_ok = (flag != 1);
        if (r.err && !may_err) fail($sformatf("%s: unexpected PSLVERR", what));
        if (!r.err && !may_ok) fail($sformatf("%s: OKAY while the core is in reset", what));
        if (r.err) begin
          if (!write && r.data != 0) fail($sformatf("%s: PSLVERR with data 0x%08h", what, r.data));
          if (write && kind != REG_STATUS) model.write_end(a, wdata, 0, staged);
        end else begin
          reload_pending = 0;
          if (!write && !first && !reloading && r.waits > 0 && flag == 0)
            fail($sformatf("%s: %0d wait states on a core register read", what, r.waits));
          if (write && kind != REG_STATUS) begin
            if (reset_inside) begin
              if (kind == REG_COMMIT) fail("predict commit across a core reset cannot be resolved");
              unresolved_data[a] = wdata;
            end else begin
              model.write_end(a, wdata, 1, staged);
            end
          end
          if (!write) check_core_read(a, r, flag);
        end
      end
    endcase
  endtask

  // Read of a core register answered OKAY
  task automatic check_core_read(input bit [11:0] a, input apb_result_t r, input int flag);
    int kind = reg_kind(a);
    string what = $sformatf("read 0x%03h", a);
    if (kind == REG_COMMIT) begin
      if (r.data != 0) fail($sformatf("%s: PRED_COMMIT reads 0x%08h", what, r.data));
    end else if (kind == REG_STATUS) begin
      int index = status_index(a);
      if (cut_commit && index == S_PRED_STATUS) return;
      if (!model.status_seen(index, r.data, r.t_setup - SNAPSHOT_AGE, r.t_setup + SNAPSHOT_LEAD))
        fail($sformatf("%s: status 0x%08h, model held%s", what, r.data,
                       model.status_values(index, r.t_setup - SNAPSHOT_AGE, r.t_setup + SNAPSHOT_LEAD)));
    end else if (unresolved_data.exists(a)) begin
      // Write cut by a reset: the core took all of it or none of it
      bit [31:0] fresh = unresolved_data[a] & config_mask(a);
      bit [31:0] held = config_value(a, 0);
      unresolved_data.delete(a);
      if (r.data == fresh && fresh != held) begin
        note($sformatf("write of 0x%08h to 0x%03h cut by a reset was applied", fresh, a));
        model.write_end(a, r.data, 1, staged_predict());
      end else if (r.data == held) begin
        note($sformatf("write of 0x%08h to 0x%03h cut by a reset was not applied", fresh, a));
        model.write_end(a, r.data, 0, staged_predict());
      end else begin
        fail($sformatf("%s: 0x%08h after a cut write, expected 0x%08h or 0x%08h", what, r.data, held, fresh));
      end
    end else begin
      bit [31:0] expected = config_value(a, 0);
      bit [31:0] previous = config_value(a, 1);
      if (r.data != expected && !(flag == 2 && r.data == previous))
        fail($sformatf("%s: 0x%08h, core holds 0x%08h", what, r.data, expected));
    end
  endtask

  // APB transfer; chain keeps psel high for a back-to-back transfer
  bit chained = 0;
  bit drive_now = 0;

  // APB resets so far; a pulse can fall between two pclk edges, so the count tells a
  // transfer in flight that it was cut
  int apb_resets = 0;

  // One process drives and checks every transfer, so that the large body is built once
  bit request_valid = 0;
  bit request_write;
  bit [11:0] request_addr;
  bit [31:0] request_wdata;
  bit request_chain;
  apb_result_t response;

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              input bit chain, output apb_result_t r);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_chain = chain;
    request_valid = 1;
    wait (!request_valid);
    r = response;
  endtask

  initial forever begin
    wait (request_valid);
    apb_serve(request_write, request_addr, request_wdata, request_chain, response);
    request_valid = 0;
  end

  task automatic apb_serve(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                           input bit chain, output apb_result_t r);
    predict_t staged = staged_predict();
    int kind = reg_kind(addr);
    int resets_before;
    r.aborted = 0;
    r.waits = 0;
    r.err = 0;
    r.data = 0;
    if (!chained && !drive_now) begin
      @(posedge pclk);
      #1;
    end
    chained = 0;
    drive_now = 0;
    resets_before = apb_resets;
    if (!presetn) begin
      r.aborted = 1;
      return;
    end

    // Setup phase
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom;
    @(posedge pclk);
    r.t_setup = $realtime;
    if (write && (kind == REG_CONFIG || (kind == REG_COMMIT && wdata[18:16] < CHANNELS)))
      model.write_begin(addr);
    #1;
    if (!presetn || apb_resets != resets_before) r.aborted = 1;
    else apb_penable = 1;

    // Access phase
    while (!r.aborted) begin
      @(negedge pclk);
      if (!presetn || apb_resets != resets_before) begin
        r.aborted = 1;
      end else if (apb_pready === 1'b1) begin
        break;
      end else begin
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b", apb_pready));
        r.waits++;
        if (r.waits > APB_TIMEOUT) fail($sformatf("APB %s 0x%03h never completes", write ? "write" : "read", addr));
      end
    end
    if (r.aborted) begin
      bus_idle();
      r.t_done = $realtime;
      check_transfer(write, addr, wdata, r, staged);
      return;
    end
    r.data = apb_prdata;
    r.err = apb_pslverr;
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) fail("unknown APB response");
    @(posedge pclk);
    r.t_done = $realtime;

    // A reset after pready was seen still cuts the transfer, because it clears pready before
    // the edge that would end it
    if (apb_resets != resets_before) begin
      r.aborted = 1;
      check_transfer(write, addr, wdata, r, staged);
      return;
    end
    if (write) apb_writes++;
    else apb_reads++;
    check_transfer(write, addr, wdata, r, staged);
    #1;
    apb_penable = 0;
    if (chain) chained = 1;
    else bus_idle();
  endtask

  // An idle bus carries junk, which the slave must ignore
  task automatic bus_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endtask

  // Wait for the edge that samples a setup phase
  task automatic wait_setup_edge();
    do @(posedge pclk); while (!(apb_psel && !apb_penable));
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, input bit chain = 0);
    apb_result_t r;
    apb_transfer(1, addr, data, chain, r);
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
    apb_result_t r;
    apb_transfer(0, addr, 0, 0, r);
    data = r.data;
  endtask

  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output apb_result_t r);
    apb_transfer(write, addr, wdata, 0, r);
  endtask

  // APB reset; the bus master is reset with the slave
  task automatic apb_reset_pulse(realtime width);
    presetn = 0;
    apb_resets++;
    bus_idle();
    chained = 0;
    for (int i = 0; i < 6; i++) staging[i] = 0;
    status_clear_time = $realtime;
    #(width);
    presetn = 1;
    apb_release_time = $realtime;
    reload_pending = 1;
    first_after_apb_reset = 1;
    drive_now = 1;
  endtask

  always @(negedge pclk) begin
    if (!presetn && apb_pready !== 1'b0) fail("apb_pready high while presetn is low");
  end

  // Sample stimulus: two tones and noise, quantised to 12 bits
  longint tone_freq[2] = '{0, 0};
  longint tone_phase[2] = '{0, 0};
  real tone_amp[2] = '{0.0, 0.0};
  int noise_amp = 0;
  bit dc_on = 0;
  int dc_i[16];
  int dc_q[16];

  function automatic void sample_value(longint k, output logic [11:0] si, output logic [11:0] sq);
    real x = 0.0;
    real y = 0.0;
    longint hash = k * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
    int xi, yi;
    if (dc_on) begin
      si = 12'(dc_i[(k / 512) % 16]);
      sq = 12'(dc_q[(k / 512) % 16]);
      return;
    end
    for (int t = 0; t < 2; t++) begin
      real turns = real'((tone_freq[t] * k + tone_phase[t]) & MASK48) / TURN;
      x += tone_amp[t] * $cos(TWO_PI * turns);
      y += tone_amp[t] * $sin(TWO_PI * turns);
    end
    if (noise_amp > 0) begin
      x += real'(int'((hash >> 20) & 32'hFFFF) % (2 * noise_amp + 1) - noise_amp);
      y += real'(int'((hash >> 40) & 32'hFFFF) % (2 * noise_amp + 1) - noise_amp);
    end
    xi = $rtoi($floor(x + 0.5));
    yi = $rtoi($floor(y + 0.5));
    xi = (xi > 2047) ? 2047 : (xi < -2048) ? -2048 : xi;
    yi = (yi > 2047) ? 2047 : (yi < -2048) ? -2048 : yi;
    si = xi[11:0];
    sq = yi[11:0];
  endfunction

  int feed_mode = FEED_OFF;
  bit feed_in_reset = 1;
  longint sample_index = 0;
  bit drove_real = 0;
  int gap_max = 0;
  int gap_now = 0;
  int early_percent = 0;
  bit drop_after_dump = 0;
  int overrun_driven = 0;

  task automatic drive_real();
    logic [11:0] si, sq;
    sample_value(sample_index, si, sq);
    smp_valid = 1;
    smp_i = si;
    smp_q = sq;
    drove_real = 1;
  endtask

  task automatic drive_garbage();
    smp_valid = 1;
    smp_i = 12'($urandom);
    smp_q = 12'($urandom);
    drove_real = 0;
  endtask

  initial forever begin
    longint since;
    @(posedge clk);
    #1;
    if (smp_valid && model.last_accept == model.cycle) begin
      if (!drove_real) fail("a sample offered inside the spacing window was accepted");
      sample_index++;
      gap_now = ($urandom_range(99) < 40) ? 0 : $urandom_range(gap_max);
    end else if (smp_valid && !model.in_reset()) begin
      overrun_driven++;
    end
    smp_valid = 0;
    drove_real = 0;
    since = model.cycle + 1 - model.last_accept;
    if (feed_mode != FEED_OFF) begin
      if (model.in_reset()) begin
        // Probe the first edges after the internal reset ends
        if (model.since_release == RESET_CYCLES - 2) drive_garbage();
        else if (model.since_release == RESET_CYCLES - 1) drive_real();
        else if (feed_in_reset && model.cycle % 4 == 0) drive_garbage();
      end else if (drop_after_dump && model.sample_count == 0 && since == 3 && model.samples_accepted > 0) begin
        // Drop a sample two cycles after each dump event, so that OVERRUN moves just after DUMP
        drive_garbage();
      end else begin
        case (feed_mode)
          FEED_FULL: if (since >= 4) drive_real();
          FEED_GAPS: begin
            if (since >= 4 + gap_now) drive_real();
            else if (since < 4 && $urandom_range(99) < early_percent) drive_garbage();
          end
          default: begin
            if (since >= 4) drive_real();
            else drive_garbage();
          end
        endcase
      end
    end
  end

  // Decoder
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  received_t received[$];

  initial forever begin
    @(posedge clk);
    #1;
    case (ready_mode)
      READY_HIGH: rec_ready = 1;
      READY_LOW: rec_ready = 0;
      READY_RANDOM: rec_ready = ($urandom_range(99) < ready_percent);
      default: ;
    endcase
  end

  // Record port, compared with the model at every edge
  always @(negedge clk) begin
    if (latency_on && rec_valid === 1'b1 && !$isunknown(rec_data[63:48])) latency_observe(rec_data);
    if (compare_on) begin
      if (rec_valid !== model.rec_valid)
        record_mismatch($sformatf("rec_valid %b, model %b%s", rec_valid, model.rec_valid,
                                  model.rec_valid ? {" with ", record_text(model.rec_data)} : ""));
      if (compare_on && model.rec_valid && rec_data !== model.rec_data)
        record_mismatch($sformatf("rec_data 0x%016h (%s), model 0x%016h (%s)", rec_data, record_text(rec_data),
                                  model.rec_data, record_text(model.rec_data)));
      if (model.rec_valid && rec_ready) begin
        received_t item;
        item.data = rec_data;
        item.cycle = model.cycle + 1;
        received.push_back(item);
      end
    end
  end

  // History read latency from the decisions in the records
  // The vote is timed by the dump sequencer, so a slower read path moves no record and shows only
  // in which entries the vote sums. Candidate latency L gives the voter's data register the entry
  // that the read path held L cycles before, and each decision rules out the candidates that would
  // have decided otherwise.
  longint diverged_edge = 0;
  bit latency_alive[LATENCY_MAX + 1];
  bit latency_known[LATENCY_MAX + 1][CHANNELS];
  longint latency_corr[LATENCY_MAX + 1][CHANNELS];
  int latency_decision[LATENCY_MAX + 1][CHANNELS];
  bit latency_waiting[CHANNELS];
  bit [15:0] latency_dump[CHANNELS];
  bit [63:0] path_data[PATH_CYCLES];
  bit path_known[PATH_CYCLES];
  bit [63:0] carried_data = 0;
  bit carried_known = 0;
  int latency_votes = 0;
  int separating_votes = 0;

  function automatic void latency_start();
    latency_on = 1;
    carried_known = 0;
    for (int latency = 0; latency <= LATENCY_MAX; latency++) begin
      latency_alive[latency] = latency >= LATENCY_MIN;
      for (int c = 0; c < CHANNELS; c++) begin
        latency_known[latency][c] = 0;
        latency_decision[latency][c] = 0;
      end
    end
    for (int c = 0; c < CHANNELS; c++) latency_waiting[c] = 0;
  endfunction

  function automatic int latency_count();
    int count = 0;
    for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++) count += latency_alive[latency];
    return count;
  endfunction

  function automatic string latency_list();
    string text = "";
    for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++)
      if (latency_alive[latency]) text = {text, $sformatf(" %0d", latency)};
    return text;
  endfunction

  // Candidate that a threshold is chosen against: the specified one while it stands
  function automatic int latency_reference();
    if (latency_alive[READ_CYCLES]) return READ_CYCLES;
    for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++) if (latency_alive[latency]) return latency;
    return -1;
  endfunction

  function automatic longint product(bit [63:0] entry);
    return longint'(sext16(entry[63:48])) * sext16(entry[31:16]) + longint'(sext16(entry[47:32])) * sext16(entry[15:0]);
  endfunction

  // Reads of the dump in flight, once every channel has written its entry
  function automatic void latency_reads();
    bit [63:0] data = carried_data;
    bit known = carried_known;
    for (int x = 0; x < PATH_CYCLES; x++) begin
      int c = (x - READ_START) / 256;
      int j = (x - READ_START) % 256;
      if (x >= READ_START && c < CHANNELS && model.busy_active[c] && 4 * j < model.fill[c]) begin
        data = model.history[c][(int'(model.busy_dump) - 4 * j + 4 * HISTORY) % HISTORY];
        known = 1;
      end
      path_data[x] = data;
      path_known[x] = known;
    end
    carried_data = data;
    carried_known = known;

    // Correlation that each candidate gives
    for (int c = 0; c < CHANNELS; c++) begin
      if (!model.busy_active[c]) continue;
      for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++) begin
        longint corr = 0;
        bit known_all = 1;
        for (int j = 0; j < 256 && 4 * j < model.fill[c]; j++) begin
          int x = DATA_START + 256 * c + j - latency;
          if (!path_known[x]) known_all = 0;
          else corr += product(path_data[x]);
        end
        latency_corr[latency][c] = corr;
        latency_known[latency][c] = known_all;
      end
      if (!latency_known[READ_CYCLES][c] || latency_corr[READ_CYCLES][c] != model_correlation(c))
        fail($sformatf("latency measurement out of step with the model for channel %0d", c));
    end
  endfunction

  function automatic int latency_outcome(int latency, int c, longint threshold);
    longint corr = latency_corr[latency][c];
    if (!latency_known[latency][c] || latency_decision[latency][c] == UNKNOWN) return UNKNOWN;
    if (corr < -threshold) return 1;
    if (corr > threshold) return 0;
    return latency_decision[latency][c];
  endfunction

  // Each candidate's decision, with the threshold that the vote used
  function automatic void latency_vote(int c);
    longint threshold = 256 * longint'(model.vote_t);
    for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++) begin
      // A channel that has just started votes from a cleared decision
      if (model.fill[c] == 1) latency_decision[latency][c] = 0;
      if (latency_alive[latency]) latency_decision[latency][c] = latency_outcome(latency, c, threshold);
    end
    latency_waiting[c] = 1;
    latency_dump[c] = model.busy_dump;
    latency_votes++;
    if (model.verbose)
      for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++)
        $display("latency: dump %0d ch%0d L=%0d alive %0d known %0d C=%0d T=%0d d=%0d", model.busy_dump, c, latency,
                 latency_alive[latency], latency_known[latency][c], latency_corr[latency][c], threshold,
                 latency_decision[latency][c]);
  endfunction

  // The first showing of the record that carries a vote's decision
  function automatic void latency_observe(bit [63:0] record);
    int c = record[63:61];
    int decided = record[58];
    string ruled_out = "";
    if (c >= CHANNELS || !latency_waiting[c] || record[57:48] != latency_dump[c][9:0]) return;
    latency_waiting[c] = 0;
    for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++) begin
      if (latency_alive[latency] && latency_decision[latency][c] != UNKNOWN && latency_decision[latency][c] != decided) begin
        latency_alive[latency] = 0;
        ruled_out = {ruled_out, $sformatf(" %0d", latency)};
      end
      latency_decision[latency][c] = decided;
    end
    if (ruled_out != "")
      note($sformatf("dump %0d channel %0d decision %0d rules out read latencies%s, left%s", latency_dump[c], c,
                     decided, ruled_out, latency_list()));
  endfunction

  // Threshold steps that part the fewest candidates from the reference, if any threshold parts them
  function automatic bit separating_steps(int c, output bit [31:0] steps);
    longint options[$];
    int reference = latency_reference();
    int best = 0;
    bit best_holds = 0;
    options.push_back(0);
    options.push_back(64'hFFFFFFFF);
    for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++) begin
      longint size = latency_corr[latency][c] < 0 ? -latency_corr[latency][c] : latency_corr[latency][c];
      if (!latency_alive[latency] || !latency_known[latency][c] || size == 0) continue;
      options.push_back((size - 1) / 256);
      options.push_back((size + 255) / 256);
    end
    steps = 0;
    if (reference < 0) return 0;
    foreach (options[i]) begin
      longint option = options[i] > 64'hFFFFFFFF ? 64'hFFFFFFFF : options[i];
      int expected = latency_outcome(reference, c, 256 * option);
      int parted = 0;
      bit holds = expected == latency_decision[reference][c];
      if (expected == UNKNOWN) continue;
      for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++) begin
        int outcome = latency_outcome(latency, c, 256 * option);
        if (latency_alive[latency] && latency != reference && outcome != UNKNOWN && outcome != expected) parted++;
      end
      if (parted > 0 && (best == 0 || parted < best || (parted == best && holds && !best_holds))) begin
        best = parted;
        best_holds = holds;
        steps = 32'(option);
      end
    end
    return best > 0;
  endfunction

  function automatic void latency_figure();
    int latency = latency_reference();
    $display("FIGURE history_read_cycles %0d", latency);
    if (latency > READ_CYCLES)
      $display("BENCH FAIL %s: history read takes %0d cycles, more than %0d", test_name, latency, READ_CYCLES);
  endfunction

  // After a record differs, keep measuring so that the failure names the latency
  function automatic void record_mismatch(string text);
    if (!latency_on || measure_only || latency_count() <= 1) begin
      fail(text);
      return;
    end
    errors++;
    $display("BENCH FAIL %s: %s (%0.2f ns, cycle %0d)", test_name, text, $realtime, model.cycle);
    note($sformatf("records no longer compared, read latencies%s still measured", latency_list()));
    compare_on = 0;
    measure_only = 1;
    poll_on = 0;
    diverged_edge = model.cycle;
  endfunction

  // End a diverged run once the latency is known, or after 64 more dumps
  always @(posedge clk) begin
    if (measure_only && (latency_count() <= 1 || model.cycle > diverged_edge + 64 * 4 * DUMP_SAMPLES)) begin
      if (latency_count() == 1) latency_figure();
      else $display("BENCH FAIL %s: history read latency undecided, candidates%s", test_name, latency_list());
      $finish;
    end
  end

  // Watchdog, long enough for the longest run
  realtime watchdog_us = 2500.0;
  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
  endtask

  // Common steps of the runs
  function automatic longint turns(real value);
    return longint'(value * TURN);
  endfunction

  task automatic bring_up(int mode);
    bit [31:0] value;
    feed_mode = mode;
    #1;
    core_reset_fall();
    apb_reset_pulse(96.7);
    compare_on = 1;
    #(307.9);
    rst_n = 1;
    note("resets released");
    wait_core_ready();
    apb_read(ADDR_STATUS, value);
    if (!value[1]) fail("STATUS.CORE_WAS_RESET clear after the first core reset");
    apb_write(ADDR_STATUS, 32'h2);
    apb_read(ADDR_STATUS, value);
    if (value[1]) fail("STATUS.CORE_WAS_RESET not cleared by writing 1");
  endtask

  // Poll STATUS until the core-reset flag is gone
  task automatic wait_core_ready();
    bit [31:0] value;
    int polls = 0;
    while (model.in_reset()) next_edge();
    do begin
      apb_read(ADDR_STATUS, value);
      polls++;
      if (polls > 400) fail("STATUS.CORE_RESET never clears");
    end while (value[0]);
  endtask

  int poll_next = 0;

  task automatic poll_one();
    bit [11:0] list[$] = '{ADDR_DUMP, ADDR_OVERRUN, ADDR_LOCK, ADDR_PRED_STATUS, ADDR_STATUS, ADDR_CTRL, ADDR_VOTE_T};
    bit [31:0] value;
    longint since_dump;
    for (int c = 0; c < CHANNELS; c++) begin
      list.push_back(ADDR_CHANNEL + 12'h20 * c + 12'h8);
      list.push_back(ADDR_CHANNEL + 12'h20 * c + 12'hC);
      list.push_back(ADDR_CHANNEL + 12'h20 * c);
      list.push_back(ADDR_CHANNEL + 12'h20 * c + 12'h4);
    end
    since_dump = model.busy ? model.cycle - model.dump_edge : 100000;

    // Pairs around each dump event, and LOCK while the loop update reaches the snapshot
    if (drop_after_dump && (model.sample_count >= DUMP_SAMPLES - 12 || since_dump < 24)) snapshot_order();
    else if (since_dump >= 14 && since_dump < 48) apb_read(ADDR_LOCK, value);
    else if (poll_next % 4 == 3) snapshot_order();
    else apb_read(list[poll_next % list.size()], value);
    poll_next++;
  endtask

  // Time at which a status word first took a value after a given time, or -1
  function automatic realtime status_first(int index, bit [31:0] value, realtime after);
    int count = model.log_count[index];
    int first = (count > LOG_DEPTH) ? count - LOG_DEPTH : 0;
    for (int e = first; e < count; e++)
      if (model.log_time[index][e % LOG_DEPTH] >= after && model.log_value[index][e % LOG_DEPTH] == value)
        return model.log_time[index][e % LOG_DEPTH];
    return -1.0;
  endfunction

  // Value that a status word held at a time
  function automatic bit [31:0] status_at(int index, realtime t);
    int count = model.log_count[index];
    int first = (count > LOG_DEPTH) ? count - LOG_DEPTH : 0;
    bit [31:0] value = model.log_value[index][first % LOG_DEPTH];
    for (int e = first; e < count; e++)
      if (model.log_time[index][e % LOG_DEPTH] <= t) value = model.log_value[index][e % LOG_DEPTH];
    return value;
  endfunction

  // OVERRUN, then DUMP at once after it. Both come from whole snapshots and the second from the
  // same one or a later one, so DUMP can't be older than the dump count that the core had
  // when OVERRUN first showed the value read.
  task automatic snapshot_order();
    apb_result_t first, second;
    realtime since = (reset_fall.size() > 0) ? reset_fall[$] : 0.0;
    realtime shown;
    bit [31:0] floor;
    apb_transfer(0, ADDR_OVERRUN, 0, 1, first);
    apb_transfer(0, ADDR_DUMP, 0, 0, second);
    if (first.err || second.err || first.aborted || second.aborted || reset_between(since, second.t_done)) return;
    if (core_flag(first.t_setup) != 0 || model.in_reset()) return;
    shown = status_first(S_OVERRUN, first.data, since);
    if (shown < 0.0) return;
    floor = status_at(S_DUMP, shown - clk_period);
    if (second.data < floor)
      fail($sformatf("DUMP %0d read after OVERRUN %0d, which the core reached at dump %0d", second.data, first.data, floor));
  endtask

  // Let the model take the edge before reading it
  task automatic next_edge();
    @(posedge clk);
    #0.5;
  endtask

  // Wait for a clk edge number, reading status on the way
  task automatic idle_until(longint target);
    while (model.cycle < target) begin
      if (poll_on && model.cycle + 12 < target) poll_one();
      else next_edge();
    end
  endtask

  task automatic idle_cycles(longint count);
    idle_until(model.cycle + count);
  endtask

  // Wait until dump n is being integrated and its records are all out
  task automatic quiet_point(int n);
    while (model.dump_count != 16'(n)) idle_cycles(16);
    idle_until(model.dump_edge + 1150);
  endtask

  task automatic wait_dump(int n);
    while (model.dump_count != 16'(n)) idle_cycles(16);
  endtask

  task automatic stage_predict(longint phase, longint freq, longint rate);
    apb_write(ADDR_PRED_PHASE_LO, phase[31:0]);
    apb_write(ADDR_PRED_PHASE_HI, {15'h0, phase[48:32]});
    apb_write(ADDR_PRED_FREQ_LO, freq[31:0]);
    apb_write(ADDR_PRED_FREQ_HI, {16'h0, freq[47:32]});
    apb_write(ADDR_PRED_RATE_LO, rate[31:0]);
    apb_write(ADDR_PRED_RATE_HI, {16'h0, rate[47:32]});
  endtask

  task automatic commit(int channel, int arm, int target);
    bit [31:0] word = {11'h0, 1'(arm), 1'b0, 3'(channel), 16'(target)};
    apb_write(ADDR_PRED_COMMIT, word);
  endtask

  // Core reset between two parts of a run; the input starts again from its first sample
  int overrun_at_reset = 0;

  task automatic restart();
    received.delete();
    idle_cycles(37);
    #3.1;
    core_reset_pulse(61.3);
    sample_index = 0;
    overrun_at_reset = overrun_driven;
    wait_core_ready();
    apb_write(ADDR_STATUS, 32'h2);
  endtask

  // Predict phase that lines an arm up with tone t at the first sample of dump target
  function automatic longint tone_predict_phase(int t, int target, longint offset);
    return (tone_freq[t] * 512 * target + tone_phase[t] + offset) & MASK49;
  endfunction

  function automatic bit [11:0] gain_addr(int c);
    return ADDR_CHANNEL + 12'h20 * c;
  endfunction

  function automatic bit [11:0] lock_addr(int c);
    return ADDR_CHANNEL + 12'h20 * c + 12'h4;
  endfunction

  function automatic bit [11:0] drops_addr(int c);
    return ADDR_CHANNEL + 12'h20 * c + 12'h8;
  endfunction

  function automatic bit [11:0] fill_addr(int c);
    return ADDR_CHANNEL + 12'h20 * c + 12'hC;
  endfunction

  function automatic bit [31:0] gain_word(int k1, int k2, int k3, int kl);
    return {4'h0, 4'(kl), 3'h0, 5'(k3), 3'h0, 5'(k2), 3'h0, 5'(k1)};
  endfunction

  // Loop settings with odd shifts and thresholds so that many bits move
  task automatic odd_settings();
    bit [31:0] gains[5];
    bit [31:0] thresholds[5] = '{32'h00001A5C, 32'h0000F3A1, 32'h00000F0F, 32'h00003000, 32'h0000C5A3};
    // Fill one element at a time, because the simulator kept only the first value of an
    // assignment pattern made of function calls
    gains[0] = gain_word(5, 11, 19, 3);
    gains[1] = gain_word(7, 13, 22, 6);
    gains[2] = gain_word(3, 9, 17, 1);
    gains[3] = gain_word(9, 15, 26, 9);
    gains[4] = gain_word(2, 6, 14, 11);
    for (int c = 0; c < CHANNELS; c++) apb_write(gain_addr(c), gains[c]);
    for (int c = 0; c < CHANNELS; c++) apb_write(lock_addr(c), thresholds[c]);
    apb_write(ADDR_VOTE_T, 32'h00000123);
  endtask

  function automatic void two_tones(real upper, real lower, real amplitude, int noise);
    tone_freq[0] = turns(upper);
    tone_freq[1] = turns(lower);
    tone_phase[0] = turns(0.1371);
    tone_phase[1] = turns(0.6029);
    tone_amp[0] = amplitude;
    tone_amp[1] = amplitude;
    noise_amp = noise;
  endfunction

  // Predicts for both arms of a channel, each near its tone
  task automatic tone_predicts(int c, int target, longint freq_offset, longint phase_offset, longint rate);
    stage_predict(tone_predict_phase(0, target, phase_offset), tone_freq[0] + freq_offset, rate);
    commit(c, 0, target);
    stage_predict(tone_predict_phase(1, target, -phase_offset), tone_freq[1] - freq_offset, -rate);
    commit(c, 1, target);
  endtask

  // Status words are snapshots a few cycles old, so they are read until they show the value
  task automatic read_expect(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    realtime start = $realtime;
    apb_read(addr, value);
    while (reg_kind(addr) == REG_STATUS && value != expected && $realtime < start + SNAPSHOT_AGE)
      apb_read(addr, value);
    if (value != expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic records_drained();
    longint start = model.cycle;
    while (model.queue.size() > 0 || model.busy) begin
      idle_cycles(32);
      if (model.cycle - start > 20000) fail("records never drain");
    end
  endtask

  function automatic int count_records(int c, int dump);
    int count = 0;
    foreach (received[r]) if (received[r].data[63:61] == c && received[r].data[57:48] == 10'(dump)) count++;
    return count;
  endfunction

  // The arm of a cut commit had nothing pending, so its pending bit tells
  task automatic resolve_cut_commit();
    bit [31:0] value;
    int bit_index = 8 + 2 * cut_word[18:16] + cut_word[20];
    idle_cycles(100);
    apb_read(ADDR_PRED_STATUS, value);
    note($sformatf("predict commit cut by presetn was %s", value[bit_index] ? "taken" : "not taken"));
    cut_commit = 0;
    model.write_end(ADDR_PRED_COMMIT, cut_word, value[bit_index], cut_staged);
    apb_read(ADDR_PRED_STATUS, value);
  endtask

  // Decisions that changed from one record of a channel to its next
  function automatic int decision_changes();
    int changes = 0;
    bit seen[CHANNELS] = '{default: 0};
    bit last[CHANNELS];
    foreach (received[r]) begin
      int c = received[r].data[63:61];
      if (seen[c] && last[c] != received[r].data[58]) changes++;
      seen[c] = 1;
      last[c] = received[r].data[58];
    end
    return changes;
  endfunction

  task automatic finish_pass();
    if (sensitive_votes > 0)
      note($sformatf("%0d votes with the threshold next to the correlation, %0d decision changes", sensitive_votes,
                     decision_changes()));
    if (unresolved_data.size() > 0) fail("a write cut by a reset was never resolved");
    if (cut_commit) fail("a predict commit cut by presetn was never resolved");

    // Read latency, once the runs that measure it have no record left to compare
    if (measure_only) forever @(posedge clk);
    if (latency_on) begin
      if (latency_count() != 1) fail($sformatf("history read latency undecided, candidates%s", latency_list()));
      note($sformatf("read latency from %0d votes, %0d of them with a threshold between candidates", latency_votes,
                     separating_votes));
      latency_figure();
      if (latency_reference() > READ_CYCLES) $finish;
    end
    note($sformatf("%0d records, %0d samples, %0d APB reads, %0d writes, %0d error responses, %0d cycles",
                   received.size(), model.samples_accepted, apb_reads, apb_writes, apb_errors_seen, model.cycle));
    $display("BENCH PASS");
    $finish;
  endtask

  // Run: sustained full-rate workload
  task automatic run_workload();
    real slowest = 0.0;
    two_tones(0.1173, -0.0917, 900.0, 6);
    bring_up(FEED_FULL);
    odd_settings();
    for (int c = 0; c < CHANNELS; c++)
      tone_predicts(c, 1, turns(0.00004 * (c + 1)), turns(0.03 * c), 48'sd3 << (20 + c));
    apb_write(ADDR_CTRL, ALL);
    latency_start();
    note("all channels enabled from dump 1");
    for (int n = 2; n <= 7; n++) begin
      wait_dump(n);
      tune_votes();
    end
    records_drained();

    // Throughput of the slowest channel
    for (int c = 0; c < CHANNELS; c++) begin
      longint first = -1, last = -1;
      int count = 0;
      real ratio;
      foreach (received[r]) begin
        if (received[r].data[63:61] != c) continue;
        if (first < 0) first = received[r].cycle;
        last = received[r].cycle;
        count++;
      end
      if (count < 2) fail($sformatf("channel %0d sent %0d records", c, count));
      ratio = real'(last - first) / (512.0 * (count - 1));
      note($sformatf("channel %0d: %0d records, %0.3f cycles per sample", c, count, ratio));
      if (ratio > slowest) slowest = ratio;
    end
    $display("FIGURE cycles_per_sample %0.3f", slowest);
    finish_pass();
  endtask

  // Pending bit of an arm in PRED_STATUS
  function automatic bit [31:0] pending_bit(int c, int a);
    return 32'h100 << (2 * c + a);
  endfunction

  // Run: predicts at their dump, late ones refused, rate
  task automatic run_predict();
    bit [31:0] held;
    two_tones(0.0731, -0.1533, 850.0, 5);
    bring_up(FEED_FULL);
    odd_settings();
    tone_predicts(0, 1, turns(0.00002), 0, 48'sd5 << 24);
    tone_predicts(1, 1, -turns(0.00003), turns(0.01), 0);
    apb_write(ADDR_CTRL, ALL & ~(32'h1 << LAST));
    note($sformatf("every channel but %0d enabled, predicts for dump 1", LAST));

    quiet_point(1);
    // Refused: target equal to the dump count, then one already passed
    stage_predict(turns(0.25), turns(0.01), 0);
    commit(1, 0, 1);
    read_expect(ADDR_PRED_STATUS, 32'h00000002, "late predict for channel 1");
    commit(1, 1, 16'hFFFF);
    commit(0, 0, 1 + 16'h8000);
    read_expect(ADDR_PRED_STATUS, 32'h00000003, "late predicts for channels 0 and 1");
    note("late predicts refused");

    // Pending predicts, one replaced, one for the idle channel
    stage_predict(tone_predict_phase(1, 3, turns(0.02)), tone_freq[1] + turns(0.00001), -(48'sd7 << 22));
    commit(0, 1, 3);
    stage_predict(turns(0.7), turns(0.2), 48'sd1 << 30);
    commit(0, 0, 4);
    stage_predict(tone_predict_phase(0, 4, 0), tone_freq[0], 48'sd9 << 23);
    commit(0, 0, 4);
    commit(LAST, 0, 3);
    held = pending_bit(0, 0) | pending_bit(0, 1) | pending_bit(LAST, 0);
    // Channel 1 still late, channel 0 cleared by its taken predicts
    read_expect(ADDR_PRED_STATUS, held | 32'h2, "pending predicts");
    apb_write(ADDR_PRED_COMMIT, {11'h0, 1'b0, 1'b0, 3'(CHANNELS), 16'd3});

    // Running channel 1 reloaded at dump 3, which clears its LATE
    tone_predicts(1, 3, turns(0.00005), turns(0.05), -(48'sd3 << 25));
    held |= pending_bit(1, 0) | pending_bit(1, 1);
    read_expect(ADDR_PRED_STATUS, held, "LATE cleared by a taken predict");
    note("predicts pending for dumps 3 and 4");

    quiet_point(3);
    read_expect(ADDR_PRED_STATUS, pending_bit(0, 0), "predicts after dump 3 started");
    tone_predicts(1, 4, turns(0.00001), turns(0.02), 48'sd11 << 21);
    read_expect(ADDR_PRED_STATUS, pending_bit(0, 0) | pending_bit(1, 0) | pending_bit(1, 1), "predicts for dump 4");
    quiet_point(4);
    read_expect(ADDR_PRED_STATUS, 32'h0, "all predicts used");
    wait_dump(7);
    records_drained();
    for (int n = 1; n < 7; n++)
      for (int c = 0; c < CHANNELS; c++)
        if (count_records(c, n) != (c != LAST))
          fail($sformatf("channel %0d dump %0d: %0d records", c, n, count_records(c, n)));
    finish_pass();
  endtask

  // Closed-form record phases for a quiet input
  predict_t closed_loads[$];
  int closed_arm[$];

  function automatic int closed_record_phase(int c, int a, int n);
    predict_t load;
    longint m, freq_now, phase;
    foreach (closed_loads[i]) if (closed_arm[i] == 2 * c + a && closed_loads[i].target <= n) load = closed_loads[i];
    m = n - load.target;
    freq_now = load.freq + m * load.rate;
    phase = load.phase + 512 * (m * load.freq + load.rate * (m * (m - 1) / 2)) + 511 * freq_now;
    return int'((phase & MASK49) >> 32);
  endfunction

  task automatic closed_predict(int c, int a, int target, longint phase, longint freq, longint rate);
    predict_t load;
    load.phase = phase & MASK49;
    load.freq = freq;
    load.rate = rate;
    load.target = target;
    closed_loads.push_back(load);
    closed_arm.push_back(2 * c + a);
    stage_predict(phase, freq, rate);
    commit(c, a, target);
  endtask

  // Run: carrier and subcarrier continuity against closed form, then the mixer seen exactly
  task automatic run_phase();
    bit [15:0] lock_t[5] = '{16'hFFFF, 16'h0000, 16'h8000, 16'h0001, 16'h7FFF};
    int previous_carrier[CHANNELS];
    int previous_phase[CHANNELS][2];
    int previous_dump[CHANNELS];
    int whole_cycle_changes = 0;
    int checked = 0;
    two_tones(0.0, 0.0, 0.0, 0);
    bring_up(FEED_FULL);
    for (int c = 0; c < CHANNELS; c++) apb_write(lock_addr(c), lock_t[c]);
    apb_write(ADDR_VOTE_T, 32'h7);
    closed_predict(0, 0, 1, turns(0.1234), turns(0.3712), 48'sd12345 << 16);
    closed_predict(0, 1, 1, turns(0.8765), -turns(0.4127), -(48'sd777 << 18));
    closed_predict(1, 0, 1, turns(0.5), turns(0.49991), 0);
    closed_predict(1, 1, 1, turns(0.001), turns(0.1234567), 0);
    closed_predict(2, 0, 1, (64'sd1 << 48) | turns(0.75), -turns(0.2999), 48'sd1 << 28);
    closed_predict(2, 1, 1, turns(0.3), turns(0.2901), -(48'sd1 << 27));
    for (int c = 3; c < CHANNELS; c++) begin
      closed_predict(c, 0, 1, turns(0.0), turns(0.25), 0);
      closed_predict(c, 1, 1, turns(0.0), -turns(0.25), 0);
    end
    apb_write(ADDR_CTRL, ALL);
    note("predicts with fast arm phases for dump 1");

    // Reload the last channel at dump 4 while it runs
    quiet_point(2);
    closed_predict(LAST, 0, 4, (64'sd1 << 48) | turns(0.6), turns(0.3333), 48'sd5 << 30);
    closed_predict(LAST, 1, 4, turns(0.1), -turns(0.3777), 0);
    note($sformatf("channel %0d reloaded at dump 4", LAST));

    // Channel 1 on quarter-cycle steps from dump 6
    quiet_point(4);
    closed_predict(1, 0, 6, turns(0.0), turns(0.25), 0);
    closed_predict(1, 1, 6, turns(0.0), -turns(0.25), 0);
    wait_dump(8);
    records_drained();

    foreach (previous_dump[c]) previous_dump[c] = -1;
    foreach (received[r]) begin
      bit [63:0] d = received[r].data;
      int c = d[63:61];
      int n = d[57:48];
      int phi_u = closed_record_phase(c, 0, n);
      int phi_l = closed_record_phase(c, 1, n);
      int carrier = ((phi_u + phi_l) & 32'h1FFFF) >> 1;
      int subcarrier = ((phi_u - phi_l) & 32'h1FFFF) >> 1;
      bit locked = lock_t[c][15];
      if (d[47:32] != 16'(carrier) || d[31:16] != 16'(subcarrier) || d[15:0] != 0 || d[58] != 0
          || d[60] != locked || d[59] != locked)
        fail($sformatf("record %s, closed form carrier 0x%04h subcarrier 0x%04h", record_text(d), carrier, subcarrier));

      // Advance from the previous dump, and arms that crossed a whole cycle
      if (previous_dump[c] == n - 1) begin
        int advance = (int'(d[47:32]) - previous_carrier[c]) & 32'hFFFF;
        int expected_advance = (carrier - previous_carrier[c]) & 32'hFFFF;
        if (advance != expected_advance)
          fail($sformatf("channel %0d dump %0d: carrier advanced 0x%04h, closed form 0x%04h", c, n, advance, expected_advance));
        for (int a = 0; a < 2; a++) begin
          int phi = a ? phi_l : phi_u;
          if (phi[16] != previous_phase[c][a][16]) whole_cycle_changes++;
        end
        note($sformatf("channel %0d dump %0d: carrier advanced 0x%04h", c, n, advance));
      end
      previous_carrier[c] = carrier;
      previous_phase[c][0] = phi_u;
      previous_phase[c][1] = phi_l;
      previous_dump[c] = n;
      checked++;
    end
    if (checked < CHANNELS * 6) fail($sformatf("only %0d records checked against closed form", checked));
    if (whole_cycle_changes < 4) fail("too few arm phases crossed a whole cycle");
    note($sformatf("%0d records match closed form, %0d arm phases crossed a whole cycle", checked, whole_cycle_changes));
    mixer_checks();
    finish_pass();
  endtask

  // Run: lower arm half a cycle off, resolved by the vote
  task automatic run_vote();
    two_tones(0.0913, -0.0677, 800.0, 4);
    bring_up(FEED_FULL);
    odd_settings();
    apb_write(ADDR_VOTE_T, 32'h10);
    for (int c = 0; c < CHANNELS; c++) begin
      longint lower_offset = (c == 0 || c == 3) ? (64'sd1 <<< 47) : 0;
      longint lower_freq = (c == 3) ? tone_freq[1] + turns(0.01) : tone_freq[1];
      stage_predict(tone_predict_phase(0, 1, 0), tone_freq[0], 0);
      commit(c, 0, 1);
      stage_predict(tone_predict_phase(1, 1, lower_offset), lower_freq, 0);
      commit(c, 1, 1);
    end
    apb_write(ADDR_CTRL, ALL);
    note("channel 0 with the lower arm half a cycle off");

    // Channel 2 flips its lower arm half a cycle at dump 3, channel 3 finds its lower tone there
    quiet_point(1);
    for (int c = 2; c < CHANNELS && c <= 3; c++) begin
      stage_predict(tone_predict_phase(1, 3, 64'sd1 <<< 47), tone_freq[1], 0);
      commit(c, 1, 3);
    end

    // Threshold too high to move any decision, then low again
    quiet_point(4);
    apb_write(ADDR_VOTE_T, 32'hFFFFFFFF);
    quiet_point(5);
    apb_write(ADDR_VOTE_T, 32'h3);

    // Channel 0 off for dump 7, then back on small aligned prompts over its old negative entries
    quiet_point(6);
    apb_write(ADDR_CTRL, ALL & ~32'h1);
    quiet_point(7);
    tone_amp[0] = 100.0;
    tone_amp[1] = 100.0;
    stage_predict(tone_predict_phase(0, 8, 0), tone_freq[0], 0);
    commit(0, 0, 8);
    stage_predict(tone_predict_phase(1, 8, 0), tone_freq[1], 0);
    commit(0, 1, 8);
    apb_write(ADDR_CTRL, ALL);
    note("channel 0 enabled again with its old entries in the history");

    // Channel 2 back in line from dump 9, so that its decision clears again
    stage_predict(tone_predict_phase(1, 9, 0), tone_freq[1], 0);
    commit(2, 1, 9);
    wait_dump(15);
    records_drained();

    foreach (received[r]) begin
      bit [63:0] d = received[r].data;
      int n = d[57:48];
      if (d[63:61] == 0 && n < 7 && (!d[58] || $signed(d[15:0]) < 2000))
        fail($sformatf("channel 0 not resolved: %s", record_text(d)));
      if (d[63:61] == 0 && n >= 8 && d[58])
        fail($sformatf("channel 0 decided from entries before it was enabled again: %s", record_text(d)));
      if (d[63:61] == 1 && n < 7 && (d[58] || $signed(d[15:0]) < 2000))
        fail($sformatf("channel 1 decided wrongly: %s", record_text(d)));
      if (d[63:61] == 2 && ((n < 3 && d[58]) || (n >= 6 && n < 8 && !d[58]) || (n >= 13 && d[58])))
        fail($sformatf("channel 2 did not follow its lower arm: %s", record_text(d)));
    end
    if (count_records(0, 7) != 0) fail("disabled channel 0 sent a record for dump 7");
    read_expect(ADDR_LOCK, model.status_word(S_LOCK), "LOCK after the votes");
    note("vote resolved the half-cycle offset");
    finish_pass();
  endtask

  // Wait for a given edge, then set rec_ready for the next one
  task automatic ready_at(longint edge_number, bit value);
    next_edge();
    while (model.cycle < edge_number - 1) next_edge();
    rec_ready = value;
  endtask

  // Run: decoder backpressure
  task automatic run_stall();
    longint arrive;
    two_tones(0.1011, -0.0533, 700.0, 9);
    bring_up(FEED_FULL);
    drop_after_dump = 1;
    odd_settings();
    for (int c = 0; c < CHANNELS; c++) tone_predicts(c, 1, turns(0.0001 * c), turns(0.1 * c), 0);
    apb_write(ADDR_CTRL, ALL);

    // Two dumps of records held back: the queue fills and nothing drops
    quiet_point(2);
    ready_mode = READY_MANUAL;
    rec_ready = 0;
    note("decoder stalled for two dumps");
    wait_dump(5);
    while (!model.busy) next_edge();
    arrive = model.record_edge(0);
    if (model.queue.size() != QUEUE_DEPTH) fail("queue not full after two stalled dumps");
    // The record that arrives while one leaves a full queue is kept
    ready_at(arrive, 1);
    ready_mode = READY_HIGH;
    idle_cycles(1200);
    for (int c = 0; c < CHANNELS; c++) read_expect(drops_addr(c), 0, $sformatf("DROPS of channel %0d", c));
    note("no record dropped");

    // Three dumps held back: one record of each channel drops
    quiet_point(5);
    ready_mode = READY_LOW;
    note("decoder stalled for three dumps");
    quiet_point(8);
    for (int c = 0; c < CHANNELS; c++) read_expect(drops_addr(c), 1, $sformatf("DROPS of channel %0d", c));
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    note("decoder ready at random");
    wait_dump(10);
    ready_mode = READY_HIGH;
    records_drained();
    for (int c = 0; c < CHANNELS; c++) begin
      if (count_records(c, 7) != 0) fail($sformatf("record of channel %0d for dump 7 was not dropped", c));
      for (int n = 1; n < 10; n++)
        if (n != 7 && count_records(c, n) != 1) fail($sformatf("record of channel %0d for dump %0d missing", c, n));
    end
    finish_pass();
  endtask

  // Same settings for both passes of the gaps run
  task automatic gaps_setup();
    odd_settings();
    for (int c = 0; c < CHANNELS; c++) tone_predicts(c, 1, turns(0.00007 * (c + 1)), turns(0.2 * c), 48'sd1 << (22 + c));
    apb_write(ADDR_CTRL, ALL);
  endtask

  // Run: gaps, early samples and held valid give the same records
  task automatic run_gaps();
    bit [63:0] first_pass[$];
    int overrun_start;
    two_tones(0.1307, -0.0811, 880.0, 7);
    bring_up(FEED_FULL);
    gaps_setup();
    wait_dump(4);
    records_drained();
    foreach (received[r]) first_pass.push_back(received[r].data);
    note($sformatf("%0d records at full rate", first_pass.size()));

    // Same samples again after a core reset, with gaps and early pulses
    feed_mode = FEED_GAPS;
    gap_max = 9;
    early_percent = 35;
    drop_after_dump = 1;
    restart();
    overrun_start = overrun_at_reset;
    gaps_setup();
    note("second pass with gaps and early samples");
    wait_dump(2);
    feed_mode = FEED_HOLD;
    idle_cycles(700);
    feed_mode = FEED_GAPS;
    wait_dump(4);
    feed_mode = FEED_FULL;
    records_drained();
    read_expect(ADDR_OVERRUN, overrun_driven - overrun_start, "OVERRUN");
    if (overrun_driven - overrun_start < 100) fail("too few early samples offered");
    if (received.size() != first_pass.size()) fail($sformatf("%0d records with gaps, %0d without", received.size(), first_pass.size()));
    foreach (received[r])
      if (received[r].data != first_pass[r])
        fail($sformatf("with gaps %s, without %s", record_text(received[r].data), record_text(first_pass[r])));
    note($sformatf("%0d records equal with and without gaps, %0d samples dropped for spacing", received.size(),
                   overrun_driven - overrun_start));

    // Hold smp_valid high until OVERRUN saturates, then past it
    // Three edges in four drop a sample, so 65,535 drops take about 87,400 cycles.
    feed_mode = FEED_HOLD;
    note("smp_valid held high until OVERRUN saturates");
    while (model.overrun != 16'hFFFF) idle_cycles(1024);
    read_expect(ADDR_OVERRUN, 32'hFFFF, "OVERRUN at saturation");
    idle_cycles(4096);
    feed_mode = FEED_FULL;
    read_expect(ADDR_OVERRUN, 32'hFFFF, "OVERRUN held at saturation");
    if (overrun_driven - overrun_start < 32'hFFFF + 3000) fail("too few samples dropped past saturation");
    note($sformatf("OVERRUN held at 0xFFFF after %0d dropped samples", overrun_driven - overrun_start));
    records_drained();
    finish_pass();
  endtask

  // Run: channels enabled and disabled mid-dump; channels from 2 on share one schedule
  task automatic run_enable();
    int expected[3][8];
    two_tones(0.0857, -0.1219, 820.0, 6);
    bring_up(FEED_FULL);
    odd_settings();
    tone_predicts(0, 1, turns(0.00003), 0, 48'sd1 << 26);
    apb_write(ADDR_CTRL, 32'h1);
    note("channel 0 enabled");

    quiet_point(1);
    stage_predict(tone_predict_phase(0, 2, turns(0.05)), tone_freq[0] - turns(0.00002), 0);
    commit(1, 0, 2);
    apb_write(ADDR_CTRL, 32'h3);
    note("channel 1 enabled mid-dump, lower arm from cleared state");

    quiet_point(2);
    tone_predicts(0, 3, 0, 0, 0);
    tone_predicts(2, 3, turns(0.00004), turns(0.1), 0);
    apb_write(ADDR_CTRL, ALL & ~32'h1);
    note("channel 0 disabled, the channels from 2 on enabled mid-dump");

    quiet_point(3);
    read_expect(ADDR_PRED_STATUS, 32'h0, "predict for idle channel 0 discarded");
    tone_predicts(0, 4, turns(0.00006), turns(0.3), -(48'sd1 << 25));
    apb_write(ADDR_CTRL, ALL);
    note("channel 0 enabled again");

    quiet_point(4);
    apb_write(gain_addr(1), gain_word(4, 10, 20, 2));
    apb_write(lock_addr(2), 32'h0000E000);
    apb_write(ADDR_VOTE_T, 32'h00000001);
    apb_write(ADDR_CTRL, 32'h3);
    note("settings changed, the channels from 2 on disabled");

    quiet_point(5);
    for (int c = 2; c < CHANNELS; c++) read_expect(fill_addr(c), 2, $sformatf("FILL of disabled channel %0d", c));
    read_expect(fill_addr(0), 1, "FILL of channel 0 enabled again");
    wait_dump(7);
    records_drained();
    read_expect(fill_addr(1), 5, "FILL of channel 1");
    for (int c = 2; c < CHANNELS; c++) read_expect(fill_addr(c), 2, $sformatf("FILL of channel %0d held", c));

    // Dumps in which each channel is active
    expected[0] = '{0, 1, 1, 0, 1, 1, 1, 0};
    expected[1] = '{0, 0, 1, 1, 1, 1, 1, 0};
    expected[2] = '{0, 0, 0, 1, 1, 0, 0, 0};
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < 7; n++) begin
        int want = expected[(c < 2) ? c : 2][n];
        if (count_records(c, n) != want)
          fail($sformatf("channel %0d dump %0d: %0d records, expected %0d", c, n, count_records(c, n), want));
      end
    end
    note("records match the enabled dumps");
    finish_pass();
  endtask

  // Core registers but CTRL, which would start the channels
  bit [11:0] config_list[$];

  initial begin
    config_list.push_back(ADDR_VOTE_T);
    for (int c = 0; c < CHANNELS; c++) begin
      config_list.push_back(gain_addr(c));
      config_list.push_back(lock_addr(c));
    end
  end

  // Write one core register after another from inside a core reset until a write ends OKAY.
  // Chained writes start every second pclk cycle and single ones every third. The resets
  // shift the start by a cycle in turn, so that some setup phase falls in the last cycle
  // that the flag is seen.
  task automatic writes_through_release(bit chain, int first);
    apb_result_t r;
    bit [31:0] value;
    int k = first;
    do begin
      bit [11:0] a = config_list[k % config_list.size()];
      bit [31:0] data = (a == ADDR_VOTE_T) ? 32'hC0DE0000 + 32'(k) : a[2] ? 32'h00005A00 + 32'(k)
                        : gain_word(k % 32, (k + 7) % 32, (k + 13) % 32, k % 16);
      apb_transfer(1, a, data, chain, r);
      k++;
      if (k > first + 400) fail("core writes never end OKAY after a core reset");
    end while (r.err);
    apb_read(ADDR_STATUS, value);
    note($sformatf("%0d writes refused before the first OKAY", k - first - 1));
  endtask

  // Run: core reset alone in mid-traffic
  task automatic run_core_reset();
    apb_result_t r;
    bit [31:0] value;
    longint release_edge;
    two_tones(0.0619, -0.1453, 760.0, 8);
    bring_up(FEED_FULL);
    odd_settings();
    for (int c = 0; c < CHANNELS; c++) tone_predicts(c, 1, turns(0.00002 * c), turns(0.07 * c), 48'sd3 << 23);
    apb_write(ADDR_CTRL, ALL);
    wait_dump(3);
    while (!model.busy) next_edge();

    // Records queued and samples flowing when rst_n falls
    ready_mode = READY_LOW;
    idle_until(model.record_edge(CHANNELS - 1) + 40);
    if (model.queue.size() != CHANNELS) fail("records not queued before the core reset");
    #2.9;
    note("rst_n low with records queued");
    core_reset_fall();
    ready_mode = READY_HIGH;
    #250;
    apb_read(ADDR_STATUS, value);
    note($sformatf("STATUS 0x%08h during the core reset", value));
    if (!value[0]) fail("STATUS.CORE_RESET clear during a core reset");
    apb_access(0, ADDR_CTRL, 0, r);
    if (!r.err) fail("core register read during a core reset answered OKAY");
    apb_access(1, ADDR_CTRL, 32'hF, r);
    if (!r.err) fail("core register write during a core reset answered OKAY");
    apb_access(1, ADDR_VOTE_T, 32'h55, r);
    apb_access(0, ADDR_DUMP, 0, r);
    if (!r.err) fail("status read during a core reset answered OKAY");
    apb_access(1, ADDR_PRED_COMMIT, 32'h5, r);
    if (!r.err) fail("predict commit during a core reset answered OKAY");
    read_expect(ADDR_ID, ID_VALUE, "ID during a core reset");
    apb_write(ADDR_PRED_FREQ_LO, 32'h13579BDF);
    read_expect(ADDR_PRED_FREQ_LO, 32'h13579BDF, "staging during a core reset");
    #(611.3);
    rst_n = 1;
    note("rst_n high");

    // First accesses once the core leaves reset
    while (model.in_reset()) next_edge();
    #1;
    drive_now = 1;
    apb_access(1, lock_addr(LAST), 32'h00001234, r);
    note($sformatf("write as the core left reset ended %s", r.err ? "PSLVERR" : "OKAY"));
    wait_core_ready();
    apb_read(ADDR_STATUS, value);
    note($sformatf("STATUS 0x%08h once CORE_RESET cleared", value));
    apb_access(1, ADDR_CTRL, 32'h0, r);
    if (r.err) fail("first write after the core-reset flag cleared ended PSLVERR");
    apb_read(ADDR_STATUS, value);
    if (!value[1]) fail("STATUS.CORE_WAS_RESET clear after a core reset");
    apb_write(ADDR_STATUS, 32'h2);
    apb_read(ADDR_STATUS, value);
    if (value[1:0] != 0) fail($sformatf("STATUS 0x%08h after clearing CORE_WAS_RESET", value));
    read_expect(ADDR_CTRL, 0, "CTRL after a core reset");
    read_expect(ADDR_VOTE_T, 0, "VOTE_T after a core reset");
    for (int c = 0; c < CHANNELS; c++) begin
      read_expect(gain_addr(c), GAIN_RESET, "GAIN after a core reset");
      if (c != LAST) read_expect(lock_addr(c), 0, "LOCK_T after a core reset");
    end
    read_expect(ADDR_DUMP, 0, "DUMP after a core reset");
    note("registers read back their reset values");

    // The core copies reloaded through an APB reset show what the core holds
    apb_reset_pulse(33.3);
    read_expect(ADDR_CTRL, 0, "CTRL reloaded after the core reset");
    apb_read(lock_addr(LAST), value);

    // Back-to-back writes apply in order
    apb_write(ADDR_VOTE_T, 32'h0000BEEF, 1);
    apb_write(ADDR_VOTE_T, 32'h00000042, 1);
    apb_write(gain_addr(0), gain_word(6, 12, 21, 4), 1);
    apb_write(gain_addr(1), gain_word(8, 14, 23, 7), 1);
    apb_write(lock_addr(1), 32'h000012AB, 1);
    apb_write(lock_addr(LAST), 32'h0000FF00, 1);
    apb_write(ADDR_CTRL, ALL);
    read_expect(ADDR_VOTE_T, 32'h42, "VOTE_T after back-to-back writes");
    for (int c = 0; c < CHANNELS; c++) tone_predicts(c, 1, turns(0.00003 * c), turns(0.05 * c), 0);
    note("back-to-back writes done");

    // Scan mode with the resets high changes nothing
    wait_dump(2);
    scan_mode = 1;
    note("scan_mode high with traffic");
    quiet_point(3);
    scan_mode = 0;
    records_drained();

    // Short core resets against the running status snapshot
    for (int i = 0; i < 4; i++) begin
      idle_cycles(45 + 17 * i);
      #(1.7 + 2.3 * i);
      core_reset_pulse(13.1 + 19.7 * i);
      wait_core_ready();
      read_expect(ADDR_CTRL, 0, "CTRL after a short core reset");
      for (int s = 0; s < 5; s++) poll_one();
      apb_write(ADDR_STATUS, 32'h2);
    end
    note("short core resets against the status snapshot");

    // Refused writes must not reach the core when the flag falls right after them
    for (int i = 0; i < 8; i++) begin
      idle_cycles(23 + 11 * i);
      #(0.9 + 3.7 * i);
      core_reset_pulse(5.3 + 7.1 * i);
      if (i % 2) @(posedge pclk);
      writes_through_release(i < 6, 9 * i);
      apb_reset_pulse(35.9);
      foreach (config_list[k]) read_expect(config_list[k], config_value(config_list[k], 0), "core copy after refused writes");
      apb_write(ADDR_STATUS, 32'h2);
    end
    note("writes refused as the core left reset were not applied");

    apb_write(ADDR_CTRL, 32'h5);
    tone_predicts(2, 1, 0, 0, 0);
    wait_dump(3);
    records_drained();
    finish_pass();
  endtask

  // Run: APB reset alone in mid-traffic
  task automatic run_apb_reset();
    apb_result_t r;
    bit [31:0] value;
    int base;
    two_tones(0.1109, -0.0991, 830.0, 5);
    bring_up(FEED_FULL);
    odd_settings();
    for (int c = 0; c < CHANNELS; c++) tone_predicts(c, 1, turns(0.00004 * c), turns(0.09 * c), 48'sd1 << 24);
    apb_write(ADDR_CTRL, ALL & ~(32'h1 << LAST));
    note($sformatf("every channel but %0d enabled", LAST));

    // presetn during a status read, records flowing
    quiet_point(2);
    fork
      apb_access(0, ADDR_LOCK, 0, r);
      begin
        #27.1;
        apb_reset_pulse(143.3);
      end
    join
    if (!r.aborted) fail("status read was not cut by presetn");
    note("presetn pulsed in mid-traffic");

    // Access in the first cycle after the APB reset
    apb_access(0, ADDR_ID, 0, r);
    note($sformatf("first access after presetn took %0d wait states", r.waits));
    read_expect(ADDR_CTRL, ALL & ~(32'h1 << LAST), "CTRL reloaded after presetn");
    read_expect(ADDR_PRED_PHASE_LO, 0, "staging after presetn");
    read_expect(ADDR_PRED_RATE_HI, 0, "staging after presetn");
    apb_read(ADDR_STATUS, value);
    if (value != 32'h4) fail($sformatf("STATUS 0x%08h after presetn", value));

    // presetn swept over a core write and the cycles after it; a second reload must show the
    // value that the first one resolved. The idle channel's LOCK_T is used, because no dump event
    // reads it.
    for (int i = 0; i < 48; i++) begin
      realtime offset = 1.3 + 3.1 * i;
      fork
        apb_access(1, lock_addr(LAST), 32'h00006100 + 32'(i), r);
        begin
          wait_setup_edge();
          #(offset);
          apb_reset_pulse(3.1 + 7.9 * (i % 7));
        end
      join
      apb_read(lock_addr(LAST), value);
      apb_reset_pulse(13.7);
      read_expect(lock_addr(LAST), 32'(model.lock_t[LAST]), "LOCK_T after a second reload");
    end
    note("presetn swept over a core write: both reloads agree with the core");

    // First access after presetn to a core register, then read-modify-write
    base = model.dump_count + 1;
    quiet_point(base);
    #(11.9);
    apb_reset_pulse(77.7);
    apb_access(0, ADDR_CTRL, 0, r);
    if (r.err || r.data != (ALL & ~(32'h1 << LAST))) fail($sformatf("first CTRL read after presetn: 0x%08h, PSLVERR %0d", r.data, r.err));
    note($sformatf("CTRL read right after presetn took %0d wait states", r.waits));
    apb_write(ADDR_CTRL, r.data | (32'h1 << LAST));
    note($sformatf("channel %0d enabled by read-modify-write", LAST));

    // presetn during configuration writes: whole word or nothing
    for (int i = 0; i < 6; i++) begin
      int c = i % CHANNELS;
      realtime offset = 2.1 + 16.3 * i;
      bit [31:0] fresh = model.gain[c] ^ GAIN_MASK;
      if (i == 0) quiet_point(base + 1);
      if (i == 3) quiet_point(base + 2);
      fork
        apb_access(1, gain_addr(c), fresh, r);
        begin
          wait_setup_edge();
          #(offset);
          apb_reset_pulse(31.7);
        end
      join
      if (r.aborted) begin
        apb_write(lock_addr(c), 32'h0000_4000 + 32'(i));
        read_expect(lock_addr(c), 32'h0000_4000 + 32'(i), "LOCK_T written right after presetn");
        read_expect(ADDR_ID, ID_VALUE, "ID after presetn");
        apb_read(gain_addr(c), value);
        apb_reset_pulse(29.3);
        apb_read(lock_addr(c), value);
      end
      note($sformatf("presetn %0.1f ns into a GAIN write: channel %0d holds 0x%08h", offset, c, model.gain[c]));
    end

    // presetn during predict commits: the core takes the staged predict whole or not at all.
    // The second four wait until the first four have loaded, so that their arms have nothing pending.
    for (int i = 0; i < 8; i++) begin
      int target;
      realtime offset = 17.3 + 4.1 * i;
      if (i % 4 == 0) quiet_point(base + 3 + i / 2);
      target = model.dump_count + 2;
      stage_predict(tone_predict_phase(i % 2, target, turns(0.01)), tone_freq[i % 2] + turns(0.00002 * i), 48'sd7 << 20);
      fork
        apb_access(1, ADDR_PRED_COMMIT, {11'h0, 1'(i % 2), 1'b0, 3'((i / 2) % CHANNELS), 16'(target)}, r);
        begin
          wait_setup_edge();
          #(offset);
          apb_reset_pulse(27.9);
        end
      join
      if (r.aborted) resolve_cut_commit();
    end

    // presetn with every channel running, then CTRL read-modify-write
    quiet_point(base + 7);
    apb_reset_pulse(55.5);
    apb_read(ADDR_CTRL, value);
    if (value != ALL) fail($sformatf("CTRL 0x%08h after presetn", value));
    apb_write(ADDR_CTRL, value | 32'h1);
    note("CTRL read-modify-write with every channel running");
    wait_dump(base + 10);
    records_drained();
    for (int c = 0; c < CHANNELS; c++)
      for (int n = 1; n < base + 10; n++)
        if (count_records(c, n) != ((c == LAST && n <= base) ? 0 : 1))
          fail($sformatf("channel %0d dump %0d: records stopped", c, n));
    finish_pass();
  endtask

  // Run: very short core reset while a core write waits
  task automatic run_short_reset();
    apb_result_t r;
    apb_result_t normal;
    apb_result_t r2;
    bit [31:0] value, mirror;
    int outcome[2] = '{0, 0};
    two_tones(0.0777, -0.1111, 700.0, 3);
    bring_up(FEED_FULL);
    apb_access(1, ADDR_VOTE_T, 32'h1, normal);
    note($sformatf("a core write without reset takes %0d wait states", normal.waits));
    for (int i = 0; i < 12; i++) begin
      bit [11:0] addr = (i % 3 == 0) ? ADDR_VOTE_T : (i % 3 == 1) ? ADDR_CTRL : gain_addr(i % CHANNELS);
      bit [31:0] data = (i % 3 == 0) ? 32'hA5C3_0000 + i : (i % 3 == 1) ? 32'h1 << (i % CHANNELS) | 32'h2
                        : gain_word(i, 30 - i, 7 + i, i);
      bit [31:0] written = data & config_mask(addr);
      realtime offset = 3.1 + 10.7 * i;
      realtime width = 1.3 + 0.3 * i;
      fork
        apb_access(1, addr, data, r);
        begin
          wait_setup_edge();
          #(offset);
          core_reset_pulse(width);
        end
      join
      wait_core_ready();
      apb_read(ADDR_STATUS, value);
      if (!value[1]) fail("STATUS.CORE_WAS_RESET clear after a short core reset");
      apb_access(0, addr, 0, r2);
      mirror = r2.data;
      if (r2.err) fail($sformatf("read of 0x%03h after the core-reset flag cleared ended PSLVERR", addr));
      if (offset < 8.0 && !r.err) fail("write that the core cannot have taken before the reset ended OKAY");

      // Check the word is gone either way
      // PSLVERR never applies the word, and a word that ended OKAY was taken before the reset,
      // which then cleared it with the rest of the core.
      if (r.err && mirror != config_reset_value(addr))
        fail($sformatf("write ended PSLVERR but the mirror shows 0x%08h", mirror));
      if (!r.err && mirror != config_reset_value(addr))
        fail($sformatf("write of 0x%08h ended OKAY before a core reset but the mirror shows 0x%08h", written, mirror));
      outcome[r.err ? 0 : 1]++;
      note($sformatf("reset %0.1f ns after setup, %0.1f ns wide: %s after %0d wait states, mirror 0x%08h",
                     offset, width, r.err ? "PSLVERR" : "OKAY", r.waits, mirror));

      // The mirror reloaded from the core must show the same value
      apb_reset_pulse(41.1);
      apb_read(addr, value);
      if (value != mirror) fail($sformatf("mirror 0x%08h before presetn, core holds 0x%08h", mirror, value));
      apb_write(ADDR_STATUS, 32'h2);
    end
    note($sformatf("outcomes: %0d PSLVERR, %0d OKAY and cleared by the reset", outcome[0], outcome[1]));
    if (outcome[0] == 0) fail("no write was withdrawn by the core reset");
    if (outcome[1] == 0) fail("no write ended OKAY before the core reset cleared it");

    // Traffic afterwards on whatever the core holds
    core_reset_pulse(2.2);
    wait_core_ready();
    apb_write(ADDR_STATUS, 32'h2);
    odd_settings();
    for (int c = 0; c < CHANNELS; c++) tone_predicts(c, 1, turns(0.00001 * c), 0, 0);
    apb_write(ADDR_CTRL, ALL);
    wait_dump(3);
    records_drained();
    finish_pass();
  endtask

  // Run: register map, reset values and core copies
  task automatic run_registers();
    apb_result_t r;
    bit [31:0] value;
    bit [11:0] unmapped[$] = '{12'h020, 12'h03C, 12'h05C, 12'h0FC, 12'h110, 12'h114, 12'h118, 12'h11C,
                               12'h130, 12'h180, 12'h184, 12'h1A4, 12'h1E4, 12'h200, 12'h504, 12'h7F0,
                               12'h904, 12'hFFC};
    bit [31:0] patterns[4] = '{32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h00000000};
    bit [11:0] config_regs[$] = '{ADDR_CTRL, ADDR_VOTE_T};
    for (int c = 0; c < CHANNELS; c++) begin
      config_regs.push_back(gain_addr(c));
      config_regs.push_back(lock_addr(c));
    end
    for (int k = 0; k < 4; k++) unmapped.push_back(gain_addr(CHANNELS) + 12'(4 * k));
    bring_up(FEED_OFF);

    // Identity and reset values
    for (int i = 0; i < 4; i++) read_expect(ADDR_ID | 12'(i), ID_VALUE, "ID");
    apb_write(ADDR_ID, 32'h0);
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    read_expect(ADDR_STATUS, 32'h4, "STATUS");
    foreach (config_regs[i]) read_expect(config_regs[i], config_reset_value(config_regs[i]), "reset value");
    read_expect(ADDR_DUMP, 0, "DUMP");
    read_expect(ADDR_OVERRUN, 0, "OVERRUN");
    read_expect(ADDR_LOCK, 0, "LOCK");
    read_expect(ADDR_PRED_STATUS, 0, "PRED_STATUS");
    read_expect(ADDR_PRED_COMMIT, 0, "PRED_COMMIT");
    for (int c = 0; c < CHANNELS; c++) begin
      read_expect(drops_addr(c), 0, "DROPS");
      read_expect(fill_addr(c), 0, "FILL");
    end
    for (int i = 0; i < 6; i++) read_expect(ADDR_PRED_PHASE_LO + 12'(4 * i), 0, "staging");
    note("reset values");

    // Every word read, every unmapped word written
    for (int word = 0; word < 1024; word++) begin
      bit [11:0] addr = 12'(4 * word) | 12'(word % 4);
      apb_access(0, addr, 0, r);
      if (reg_kind(addr) == REG_UNMAPPED) apb_access(1, addr, $urandom, r);
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_access(i % 2, unmapped[i], 32'hFFFFFFFF, r);
      apb_access(!(i % 2), unmapped[i] | 12'(i % 4), 32'h12345678, r);
    end
    for (int c = CHANNELS; c < 8; c++) begin
      apb_access(1, ADDR_PRED_COMMIT, {11'h0, 1'(c % 2), 1'b0, 3'(c), 16'(c % 2 ? 9 : 0)}, r);
      if (!r.err) fail($sformatf("predict commit for channel %0d answered OKAY", c));
    end
    read_expect(ADDR_PRED_STATUS, 0, "PRED_STATUS after refused commits");
    apb_reset_pulse(39.1);
    foreach (config_regs[i]) read_expect(config_regs[i], config_reset_value(config_regs[i]), "core copy after refused writes");
    note("unmapped addresses and bad channels answer PSLVERR and change nothing");

    // Staging and STATUS bits
    foreach (patterns[p]) begin
      for (int i = 0; i < 6; i++) apb_write(ADDR_PRED_PHASE_LO + 12'(4 * i), patterns[p] ^ (32'h01010101 << i));
      for (int i = 0; i < 6; i++) read_expect(ADDR_PRED_PHASE_LO + 12'(4 * i),
                                              (patterns[p] ^ (32'h01010101 << i)) & staging_mask(i), "staging");
    end
    apb_write(ADDR_STATUS, 32'hFFFFFFFD);
    read_expect(ADDR_STATUS, 32'h4, "STATUS after writing read-only bits");

    // Core copies: write, read the mirror, then reload it from the core
    foreach (patterns[p]) begin
      foreach (config_regs[i]) apb_write(config_regs[i], patterns[p] ^ (32'h00010203 * i), i + 1 < config_regs.size());
      foreach (config_regs[i]) read_expect(config_regs[i], (patterns[p] ^ (32'h00010203 * i)) & config_mask(config_regs[i]),
                                           "mirror");
      apb_reset_pulse(47.3 + 10.0 * p);
      foreach (config_regs[i]) read_expect(config_regs[i], (patterns[p] ^ (32'h00010203 * i)) & config_mask(config_regs[i]),
                                           "core copy after presetn");
      read_expect(ADDR_STATUS, 32'h4, "STATUS after presetn");
    end
    note("core copies hold every bit");

    // Predict status and writes to read-only status
    apb_write(ADDR_CTRL, 32'h0);
    stage_predict(turns(0.5), turns(0.1), 1);
    commit(0, 0, 5);
    commit(LAST, 1, 16'h7FFF);
    commit(1, 1, 0);
    commit(2, 0, 16'h8000);
    read_expect(ADDR_PRED_STATUS, 32'h6 | pending_bit(0, 0) | pending_bit(LAST, 1), "PRED_STATUS");
    apb_write(ADDR_DUMP, 32'hFFFF);
    apb_write(fill_addr(1), 32'h7FF);
    read_expect(ADDR_DUMP, 0, "DUMP after a write");
    read_expect(fill_addr(1), 0, "FILL after a write");
    finish_pass();
  endtask

  // Mixer outputs for a sample at an arm phase
  function automatic int mix_i(int si, int sq, longint theta);
    int s, co;
    model.sine_cosine(theta, s, co);
    return (si * co + sq * s + 512) >>> 10;
  endfunction

  function automatic int mix_q(int si, int sq, longint theta);
    int s, co;
    model.sine_cosine(theta, s, co);
    return (sq * co - si * s + 512) >>> 10;
  endfunction

  // Correlation that channel c forms for the dump in flight, after its history write
  function automatic longint model_correlation(int c);
    longint corr = 0;
    for (int j = 0; j < 256 && 4 * j < model.fill[c]; j++) begin
      bit [63:0] entry = model.history[c][(int'(model.busy_dump) - 4 * j + 4 * HISTORY) % HISTORY];
      corr += longint'(sext16(entry[63:48])) * sext16(entry[31:16]) + longint'(sext16(entry[47:32])) * sext16(entry[15:0]);
    end
    return corr;
  endfunction

  // Vote thresholds within 128 of the correlation, on the side where a small error in it
  // changes the decision; where no threshold can do that, a random one
  int sensitive_votes = 0;
  int fixed_vote_channel = -1;
  bit [31:0] fixed_vote_steps = 0;

  task automatic tune_votes();
    longint start = model.dump_edge;
    for (int c = 0; c < CHANNELS; c++) begin
      longint corr, size, below, above;
      bit [31:0] steps;
      if (!model.busy_active[c]) continue;
      idle_until(start + ((c == 0) ? 30 : 309 + 256 * (c - 1) + 8));
      corr = model_correlation(c);
      size = (corr < 0) ? -corr : corr;
      below = (size - 1) / 256;
      above = size / 256 + 1;
      if (c == fixed_vote_channel) begin
        steps = fixed_vote_steps;
      end else if (latency_on && latency_count() > 1 && separating_steps(c, steps)) begin
        separating_votes++;
      end else if ((corr < 0) != model.decision[c] && corr != 0) begin
        steps = (size - 256 * below < 256 * above - size) ? below : above;
        sensitive_votes++;
      end else
        steps = $urandom;
      apb_write(ADDR_VOTE_T, steps);
    end
  endtask

  // Still arm phases and one input value a dump, so that each prompt is one mixer output.
  // Arm k sits on index k up to dump 5 and on index k + 5 from dump 6, so that every index is used
  // with as few as six arms.
  localparam bit [11:0] MIXER_INDICES[8] = '{12'h000, 12'h3FF, 12'h400, 12'h7FF, 12'h800, 12'hBFF, 12'hC00, 12'hFFF};

  function automatic longint mixer_theta(int arm, int dump);
    int index = (dump >= 6) ? (arm + 5) % 8 : arm % 8;
    return (longint'(MIXER_INDICES[index]) << 36) | (64'sd1 << 35) | (longint'(arm % 2) << 48);
  endfunction

  task automatic mixer_checks();
    int q_start[11] = '{0, -2048, 1984, -1, -700, 1, 1000, -1500, -333, 0, 0};
    bit [31:0] gains[5];
    int shifts[5] = '{0, 2, 4, 15, 15};
    int edges = 0;
    dc_on = 1;

    // Inputs that put the mixed I of the arm on index d - 1 on a rounding edge, then two extremes
    for (int d = 1; d <= 8; d++) begin
      int arm = (d <= 5) ? d - 1 : d - 6;
      int target = (d % 2) ? 511 : 512;
      int s, co;
      bit found = 0;
      model.sine_cosine(mixer_theta(arm, d), s, co);
      dc_i[d] = 1000 - 300 * d;
      dc_q[d] = q_start[d];
      for (int q = q_start[d]; q < q_start[d] + 48 && !found; q++)
        for (int step = 0; step < 4096 && !found; step++) begin
          int i = (d % 4 == 2) ? 1 + step % 2047 : -2048 + step;
          if (((i * co + q * s) % 1024 + 1024) % 1024 == target) begin
            dc_i[d] = i;
            dc_q[d] = q;
            found = 1;
          end
        end
      if (found) edges++;
    end
    dc_i[9] = 2047;
    dc_q[9] = -2048;
    dc_i[10] = -2048;
    dc_q[10] = -2048;
    dc_i[0] = 5;
    dc_q[0] = -7;
    dc_i[11] = 1234;
    dc_q[11] = -567;
    dc_i[12] = -1800;
    dc_q[12] = 901;

    // Slow loops keep the arm phases on their index; channels past 2 run a fast loop
    restart();
    gains[0] = gain_word(31, 31, 31, 0);
    gains[1] = gain_word(24, 25, 26, 2);
    gains[2] = gain_word(31, 30, 29, 4);
    gains[3] = gain_word(1, 3, 7, 15);
    gains[4] = gain_word(1, 3, 7, 15);
    for (int c = 0; c < CHANNELS; c++) apb_write(gain_addr(c), gains[c]);
    for (int arm = 0; arm < 2 * CHANNELS; arm++) begin
      stage_predict(mixer_theta(arm, 1), 0, 0);
      commit(arm / 2, arm % 2, 1);
    end
    apb_write(ADDR_CTRL, ALL);
    note($sformatf("constant input a dump, %0d of 8 on a rounding edge", edges));

    // Lock thresholds at the next filter value of one arm, or one below it
    for (int d = 1; d <= 12; d++) begin
      quiet_point(d);
      // Move channel 0 to a fast loop, whose frequency first reaches the arm phase in dump 11
      if (d == 9) begin
        apb_write(gain_addr(0), gain_word(1, 3, 7, 15));
        shifts[0] = 15;
      end
      for (int c = 0; c < CHANNELS && d <= 10; c++) begin
        int a = (d / 2 + c) % 2;
        longint theta = mixer_theta(2 * c + a, d);
        int level = abs_int(mix_i(dc_i[d], dc_q[d], theta)) - abs_int(mix_q(dc_i[d], dc_q[d], theta));
        int filter = model.lock_filter[c][a];
        int next = filter + ((level - filter) >>> shifts[c]);
        if (c >= 3) continue;
        apb_write(lock_addr(c), 32'(16'(next - (d % 2))));
      end
      if (d == 4) begin
        for (int arm = 0; arm < 2 * CHANNELS; arm++) begin
          stage_predict(mixer_theta(arm, 6), 0, 0);
          commit(arm / 2, arm % 2, 6);
        end
        note("arm phases move to their second index at dump 6");
      end
      wait_dump(d + 1);
      tune_votes();
    end
    wait_dump(13);
    records_drained();
    // The tuned arm is locked exactly when its threshold sits one below its filter value
    foreach (received[r]) begin
      bit [63:0] d = received[r].data;
      int c = d[63:61];
      int n = d[57:48];
      int a = (n / 2 + c) % 2;
      if (c < 3 && n <= 10 && d[60 - a] != n[0])
        fail($sformatf("arm %0d of channel %0d at its lock threshold: %s", a, c, record_text(d)));
    end
  endtask

  // Run: past dump 1,030, so that every channel votes over a full history in both of its banks,
  // with the lower arm of one channel turned half a cycle and back once the history is full
  localparam int FLIP = 1;
  localparam int ALIGN_DUMP = 1020;
  localparam int OFFSET_DUMP = 1028;
  localparam int BACK_DUMP = 1044;
  localparam int HISTORY_END = 1064;
  localparam int POWER_FROM = 1026;
  localparam int POWER_TO = 1042;

  // Record of channel c for a dump within the last 1,024
  function automatic int decision_of(int c, int dump);
    for (int r = received.size() - 1; r >= 0; r--)
      if (received[r].data[63:61] == c && received[r].data[57:48] == 10'(dump)) return received[r].data[58];
    return -1;
  endfunction

  task automatic run_history();
    int flip_set = -1;
    int flip_clear = -1;
    bit lock_set_seen = 0;
    bit lock_clear_seen = 0;
    bit [31:0] value;
    two_tones(0.0771, -0.1307, 600.0, 40);
    bring_up(FEED_FULL);
    apb_write(gain_addr(LAST), gain_word(20, 26, 30, 5));

    // Arms off their tones by different amounts, so that the products turn from dump to dump;
    // rates with many bits set, because over 1,000 dumps even their low bits reach the record phase.
    // The arms of channel FLIP turn an eighth of a cycle apart each dump with no rate, so that its
    // entries four dumps apart alternate in sign and its vote stays small until the arms are aligned.
    for (int c = 0; c < CHANNELS; c++) begin
      bit steady = c == FLIP;
      stage_predict(tone_predict_phase(0, 1, turns(0.1 * c)),
                    tone_freq[0] + (steady ? 64'sd1 <<< 35 : turns(0.00011 * (c + 1))), steady ? 0 : 48'sh000000A55A3C >> c);
      commit(c, 0, 1);
      stage_predict(tone_predict_phase(1, 1, 0), tone_freq[1] - (steady ? 64'sd1 <<< 35 : turns(0.00007 * (c + 2))),
                    steady ? 0 : -(48'sh0000005AC3E9 << c));
      commit(c, 1, 1);
    end
    apb_write(ADDR_CTRL, ALL);
    latency_start();
    poll_on = 0;

    for (int n = 2; n <= HISTORY_END; n++) begin
      wait_dump(n);
      tune_votes();
      if (n % 128 == 0) note($sformatf("dump %0d, read latencies left%s", n, latency_list()));

      // Mark a window of full histories for the power figure
      if (n == POWER_FROM) $display("FIGURE full_history_from_ns %0d", longint'($realtime));
      if (n == POWER_TO) $display("FIGURE full_history_to_ns %0d", longint'($realtime));

      // Both banks in use
      if (n == 520) begin
        records_drained();
        read_expect(ADDR_DUMP, model.dump_count, "DUMP");
        for (int c = 0; c < CHANNELS; c++) read_expect(fill_addr(c), 519, $sformatf("FILL of channel %0d", c));
        for (int c = 0; c < CHANNELS; c++)
          if (count_records(c, 519) != 1) fail($sformatf("no record of channel %0d for dump 519", c));
      end

      // Channel FLIP with both arms on their tones, then its lower arm half a cycle off and back
      if (n == ALIGN_DUMP - 1) begin
        note($sformatf("channel %0d arms on their tones from dump %0d, tones raised", FLIP, ALIGN_DUMP));
        tone_amp[0] = 950.0;
        tone_amp[1] = 950.0;
        stage_predict(tone_predict_phase(0, ALIGN_DUMP, 0), tone_freq[0], 0);
        commit(FLIP, 0, ALIGN_DUMP);
        stage_predict(tone_predict_phase(1, ALIGN_DUMP, 0), tone_freq[1], 0);
        commit(FLIP, 1, ALIGN_DUMP);
        fixed_vote_channel = FLIP;
        // Half an aligned product, so that the decision moves only when the aligned entries outweigh
        // the others by more than one
        fixed_vote_steps = 32'h1C000;
      end
      if (n == OFFSET_DUMP - 1) begin
        note($sformatf("channel %0d lower arm half a cycle off from dump %0d", FLIP, OFFSET_DUMP));
        stage_predict(tone_predict_phase(1, OFFSET_DUMP, 64'sd1 <<< 47), tone_freq[1], 0);
        commit(FLIP, 1, OFFSET_DUMP);
      end
      if (n == BACK_DUMP - 1) begin
        note($sformatf("channel %0d lower arm back on its tone from dump %0d", FLIP, BACK_DUMP));
        stage_predict(tone_predict_phase(1, BACK_DUMP, 0), tone_freq[1], 0);
        commit(FLIP, 1, BACK_DUMP);
      end

      // Decision and fill count over APB once the records of the dump are out
      if (n >= ALIGN_DUMP) begin
        idle_until(model.dump_edge + 1150);
        read_expect(ADDR_LOCK, model.status_word(S_LOCK), $sformatf("LOCK after dump %0d", n - 1));
        apb_read(ADDR_LOCK, value);
        if (value[16 + FLIP]) lock_set_seen = 1;
        else if (lock_set_seen) lock_clear_seen = 1;
        note($sformatf("dump %0d: channel %0d correlation %0d, decision %0d", n - 1, FLIP, model_correlation(FLIP),
                       value[16 + FLIP]));
        if (n > 1025) for (int c = 0; c < CHANNELS; c++) read_expect(fill_addr(c), 1024, $sformatf("FILL of channel %0d", c));
      end
    end
    records_drained();

    // The offset must set the decision of every residue of the dump count, and the return clear it
    for (int n = OFFSET_DUMP - 4; n < HISTORY_END; n++) begin
      int d = decision_of(FLIP, n);
      if (d < 0) fail($sformatf("no record of channel %0d for dump %0d", FLIP, n));
      if (n < OFFSET_DUMP && d != 0) fail($sformatf("decision of channel %0d set before the offset, dump %0d", FLIP, n));
      if (n >= BACK_DUMP - 4 && n < BACK_DUMP && d != 1)
        fail($sformatf("decision of channel %0d clear at dump %0d with the lower arm half a cycle off", FLIP, n));
      if (n >= HISTORY_END - 4 && d != 0)
        fail($sformatf("decision of channel %0d still set at dump %0d with the arms aligned", FLIP, n));
      if (n >= OFFSET_DUMP && flip_set < 0 && d == 1) flip_set = n;
      if (n >= BACK_DUMP && flip_clear < 0 && d == 0) flip_clear = n;
    end
    if (!lock_set_seen || !lock_clear_seen) fail("LOCK never showed the decision set and cleared again");
    note($sformatf("channel %0d decision set at dump %0d and cleared at dump %0d", FLIP, flip_set, flip_clear));
    for (int c = 0; c < CHANNELS; c++) read_expect(fill_addr(c), 1024, $sformatf("FILL of channel %0d", c));
    read_expect(ADDR_DUMP, model.dump_count, "DUMP");
    finish_pass();
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model.verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    if (test_name == "history") watchdog_us = 20000.0;
    fork
      watchdog();
    join_none
    note($sformatf("start, clk %0.2f ns, seed %0d", clk_period, seed));
    case (test_name)
      "workload": run_workload();
      "predict": run_predict();
      "phase": run_phase();
      "vote": run_vote();
      "stall": run_stall();
      "gaps": run_gaps();
      "enable": run_enable();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "short_reset": run_short_reset();
      "registers": run_registers();
      "history": run_history();
      default: fail("unknown test");
    endcase
  end

endmodule
