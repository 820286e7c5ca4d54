// History read latency testbench
`timescale 1ns/1ps

module sbt_read_latency_tb;

  parameter int CHANNELS = 3;
  parameter int DUMPS = 1030;

  localparam int BANKS = 2 * CHANNELS;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int READ_LIMIT = 4;
  localparam int READ_TIMEOUT = 16;
  localparam int SHORT_DUMP = 32;
  localparam int FULL_DUMP = 40 + 256 * CHANNELS + READ_TIMEOUT;
  localparam realtime PERIOD = 8.70;

  // Unit inputs
  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic dump_event = 0;
  logic [11:0] dump_cycle;
  logic [15:0] dump_count;
  logic [CHANNELS-1:0] enable_request = '0;
  logic [CHANNELS-1:0] chan_active;
  logic [CHANNELS-1:0] chan_start;
  logic [CHANNELS-1:0] chan_done;
  logic [CHANNELS-1:0][63:0] prompt;
  logic [31:0] vote_threshold = 32'd1000;

  // Unit outputs
  logic read_valid;
  logic [BANK_BITS-1:0] read_bank;
  logic [8:0] read_row;
  logic [63:0] read_data;
  logic [CHANNELS-1:0] decision;
  logic [CHANNELS-1:0][10:0] fill_count;

  always #(PERIOD / 2) clk = ~clk;

  sbt_history #(
      .CHANNELS(CHANNELS)
  ) u_history (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .dump_cycle(dump_cycle),
      .dump_count(dump_count[9:0]),
      .chan_done (chan_done),
      .prompt    (prompt),
      .read_valid(read_valid),
      .read_bank (read_bank),
      .read_row  (read_row),
      .read_data (read_data)
  );

  sbt_voter #(
      .CHANNELS(CHANNELS)
  ) u_voter (
      .clk           (clk),
      .rst_n         (rst_n),
      .dump_cycle    (dump_cycle),
      .dump_count    (dump_count[9:0]),
      .chan_start    (chan_start),
      .chan_done     (chan_done),
      .vote_threshold(vote_threshold),
      .read_valid    (read_valid),
      .read_bank     (read_bank),
      .read_row      (read_row),
      .read_data     (read_data),
      .decision      (decision),
      .fill_count    (fill_count)
  );

  // Sequence the dumps as the sample input unit does
  assign chan_start = {CHANNELS{dump_event}} & enable_request & ~chan_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_count  <= '0;
      dump_cycle  <= 12'hfff;
      chan_active <= '0;
      chan_done   <= '0;
    end else if (dump_event) begin
      dump_count  <= dump_count + 16'd1;
      dump_cycle  <= '0;
      chan_active <= enable_request;
      chan_done   <= chan_active;
    end else if (dump_cycle != 12'hfff) begin
      dump_cycle <= dump_cycle + 12'd1;
    end
  end

  // Give every channel and dump its own prompt word
  function automatic logic [63:0] pattern(int channel, int dump);
    logic [15:0] number = 16'(dump);
    return {4'ha, 4'(channel), 8'(~channel), number, ~number, number * 16'd40503};
  endfunction

  for (genvar c = 0; c < CHANNELS; c++) begin : g_prompt
    assign prompt[c] = pattern(c, int'(dump_count) - 1);
  end

  // Expected history and read counts
  logic [63:0] expected [CHANNELS][1024];
  bit written [CHANNELS][1024];
  int fill [CHANNELS];
  int reads_due [CHANNELS];
  int reads_seen [CHANNELS];

  // Measure each read from address register to data register
  typedef struct {
    longint cycle;
    int channel;
    int entry;
    logic [63:0] data;
  } read_t;

  read_t outstanding[$];
  longint cycle = 0;
  int passed = 0;
  int failed = 0;
  int slowest = 0;
  int latency_count [READ_TIMEOUT + 1];

  // Print the first failures in full and count the rest
  task automatic fail(string text);
    failed++;
    if (failed <= 20) begin
      $display("history-latency: FAIL %s (cycle %0d, %0.2f ns)", text, cycle, $realtime);
    end
  endtask

  always @(negedge clk) begin
    read_t head;
    read_t item;
    int latency;

    if (rst_n) begin
      cycle++;

      // Match the oldest read against the voter's data register
      if (outstanding.size() > 0) begin
        head = outstanding[0];
        latency = int'(cycle - head.cycle);
        if (u_voter.entry === head.data) begin
          void'(outstanding.pop_front());
          latency_count[latency]++;
          slowest = latency > slowest ? latency : slowest;
          if (latency <= READ_LIMIT) begin
            passed++;
          end else begin
            fail($sformatf("channel %0d entry %0d took %0d cycles, more than %0d",
                           head.channel, head.entry, latency, READ_LIMIT));
          end
        end else if (latency >= READ_TIMEOUT) begin
          void'(outstanding.pop_front());
          slowest = latency > slowest ? latency : slowest;
          fail($sformatf("channel %0d entry %0d never reached the data register in %0d cycles",
                         head.channel, head.entry, READ_TIMEOUT));
        end
      end

      // Note each load of the address register
      if (read_valid === 1'b1) begin
        item.cycle = cycle;
        item.channel = int'(read_bank) / 2;
        item.entry = int'({read_bank[0], read_row});
        if (^{read_bank, read_row} === 1'bx || item.channel >= CHANNELS) begin
          fail($sformatf("address register holds bank %0d row %0d", read_bank, read_row));
        end else if (!written[item.channel][item.entry]) begin
          fail($sformatf("read of channel %0d entry %0d, never written", item.channel, item.entry));
        end else begin
          item.data = expected[item.channel][item.entry];
          reads_seen[item.channel]++;
          outstanding.push_back(item);
        end
      end else if (read_valid !== 1'b0) begin
        fail("read_valid is unknown");
      end
    end
  end

  function automatic int reads_measured();
    int total = 0;
    foreach (latency_count[latency]) begin
      total += latency_count[latency];
    end
    return total;
  endfunction

  // Run one dump and check its read count
  task automatic run_dump(int dump, logic [CHANNELS-1:0] enables, int length);
    logic [CHANNELS-1:0] done = chan_active;
    logic [CHANNELS-1:0] starting = enables & ~chan_active;

    @(posedge clk);
    dump_event <= 1'b1;
    enable_request <= enables;
    @(posedge clk);
    dump_event <= 1'b0;

    for (int c = 0; c < CHANNELS; c++) begin
      reads_seen[c] = 0;
      reads_due[c] = 0;
      if (starting[c]) begin
        fill[c] = 0;
      end
      if (done[c]) begin
        expected[c][dump % 1024] = pattern(c, dump);
        written[c][dump % 1024] = 1'b1;
        fill[c] = fill[c] < 1024 ? fill[c] + 1 : 1024;
        reads_due[c] = length == FULL_DUMP ? (fill[c] + 3) / 4 : 0;
      end
    end

    repeat (length - 1) @(posedge clk);

    for (int c = 0; c < CHANNELS; c++) begin
      if (reads_seen[c] != reads_due[c]) begin
        fail($sformatf("dump %0d channel %0d: %0d reads, expected %0d", dump, c, reads_seen[c], reads_due[c]));
      end
    end
    if (length == FULL_DUMP) begin
      $write("history-latency: dump %4d reads", dump);
      for (int c = 0; c < CHANNELS; c++) begin
        $write(" %3d", reads_seen[c]);
      end
      $display(", %0d passed, %0d failed so far", passed, failed);
    end
  endtask

  // Choose the channels of each dump
  // The last channel starts three dumps late and channel 0 pauses for two dumps, so
  // fill counts differ and the voter skips idle channels.
  function automatic logic [CHANNELS-1:0] channel_enables(int dump);
    logic [CHANNELS-1:0] enables = '1;
    if (dump < 3) begin
      enables[CHANNELS-1] = 1'b0;
    end
    if (dump >= 700 && dump < 702) begin
      enables[0] = 1'b0;
    end
    return enables;
  endfunction

  // Watch for a hang
  initial begin
    #(PERIOD * (DUMPS * SHORT_DUMP + 40 * FULL_DUMP));
    fail("watchdog expired");
    $fatal(1, "history-latency: %0d passed, %0d failed", passed, failed);
  end

  initial begin
    bit full;

    $display("history-latency: CHANNELS=%0d, %0d dumps", CHANNELS, DUMPS);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Read fully in the first dumps, now and then, and once the history has wrapped
    for (int dump = 0; dump <= DUMPS; dump++) begin
      full = dump < 8 || dump % 128 == 127 || dump >= DUMPS - 8;
      run_dump(dump, channel_enables(dump + 1), full ? FULL_DUMP : SHORT_DUMP);
    end
    repeat (READ_TIMEOUT) @(posedge clk);

    if (outstanding.size() != 0) begin
      fail($sformatf("%0d reads still outstanding at the end", outstanding.size()));
    end
    if (reads_measured() == 0) begin
      fail("no read was measured");
    end
    for (int latency = 0; latency <= READ_TIMEOUT; latency++) begin
      if (latency_count[latency] != 0) begin
        $display("history-latency: %0d reads in %0d cycles", latency_count[latency], latency);
      end
    end
    $display("FIGURE history_read_cycles %0d", slowest);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "history-latency: read latency check failed");
    end
    $finish;
  end

endmodule
