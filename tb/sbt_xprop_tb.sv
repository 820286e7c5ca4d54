// Four-state reset testbench
`timescale 1ns/1ps

module sbt_xprop_tb;

  parameter int CHANNELS = 3;

  localparam realtime CLK_PERIOD = 8.70;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam int DUMP_SAMPLES = 512;
  localparam int APB_TIMEOUT = 200;
  localparam int REPORTED = 10;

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

  sbt_top #(
      .CHANNELS(CHANNELS)
  ) dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PERIOD / 7);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Counts of checks made
  bit checking = 0;
  int passed = 0;
  int failed = 0;
  int records = 0;
  int reads = 0;

  task automatic fail(string text);
    failed++;
    if (failed <= REPORTED) begin
      $display("xprop-reset: FAIL %s at %0.2f ns", text, $realtime);
    end
  endtask

  task automatic check_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %0h", name, value));
    end else begin
      passed++;
    end
  endtask

  // Check the core outputs at every clk edge
  always @(posedge clk) begin
    if (checking) begin
      check_known("rec_valid", 64'(rec_valid));
      check_known("scan_out", 64'(scan_out));
      if (rec_valid === 1'b1) begin
        check_known("rec_data with rec_valid high", rec_data);
        if (rec_ready === 1'b1) begin
          records++;
        end
      end
    end
  end

  // Check the APB outputs at every pclk edge
  always @(posedge pclk) begin
    if (checking) begin
      check_known("apb_pready", 64'(apb_pready));
      check_known("apb_pslverr", 64'(apb_pslverr));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        check_known($sformatf("apb_prdata of a read at 0x%03h", apb_paddr), 64'(apb_prdata));
        reads++;
      end
    end
  end

  // One APB access, waiting for apb_pready
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waits = 0;

    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      waits++;
      @(posedge pclk);
    end
    if (waits >= APB_TIMEOUT) begin
      fail($sformatf("no apb_pready in %0d cycles at 0x%03h", APB_TIMEOUT, address));
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Read every register of the map and one address outside it
  task automatic read_map();
    for (int address = 'h000; address <= 'h01c; address += 4) begin
      apb_access(0, 12'(address), 0);
    end
    for (int address = 'h040; address <= 'h058; address += 4) begin
      apb_access(0, 12'(address), 0);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int offset = 0; offset < 'h10; offset += 4) begin
        apb_access(0, 12'('h100 + 'h20 * c + offset), 0);
      end
    end
    apb_access(0, 12'h3f0, 0);
  endtask

  // Configure every channel over APB
  task automatic configure();
    apb_access(1, 12'h008, 32'd40);
    for (int c = 0; c < CHANNELS; c++) begin
      apb_access(1, 12'('h104 + 'h20 * c), 32'h0000_0100);
    end
    apb_access(1, 12'h040, 32'h1234_5678);
    apb_access(1, 12'h048, 32'h0010_0000);
    apb_access(1, 12'h058, 32'h0000_0004);
    apb_access(1, 12'h004, 32'((1 << CHANNELS) - 1));
  endtask

  // Offer samples at the full rate with a little noise
  task automatic feed(int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      smp_valid = 1;
      smp_i = 12'($urandom_range(0, 4095));
      smp_q = 12'($urandom_range(0, 4095));
      @(negedge clk);
      smp_valid = 0;
      repeat (2) @(negedge clk);
    end
  endtask

  // Hold rec_ready low now and then
  initial begin
    forever begin
      @(negedge clk);
      rec_ready = $urandom_range(0, 3) != 0;
    end
  end

  // Watch for a hang
  initial begin
    #2_000_000;
    fail("watchdog expired");
    $fatal(1, "xprop-reset: %0d passed, %0d failed", passed, failed);
  end

  initial begin
    // Assert both resets, then check from the first edge of each clock
    #1;
    rst_n = 0;
    presetn = 0;
    @(posedge clk);
    @(posedge pclk);
    checking = 1;
    $display("xprop-reset: both resets asserted, checking the outputs from %0.2f ns", $realtime);
    repeat (10) @(negedge clk);
    rst_n = 1;
    repeat (3) @(negedge pclk);
    presetn = 1;
    $display("xprop-reset: both resets released at %0.2f ns", $realtime);

    // Run traffic with a core reset and then an APB reset in the middle
    read_map();
    configure();
    fork
      feed(3 * DUMP_SAMPLES + 300);
      begin
        repeat (3) read_map();
      end
    join
    $display("xprop-reset: %0d records and %0d APB reads so far", records, reads);

    fork
      begin
        rst_n = 0;
        repeat (5) @(negedge clk);
        rst_n = 1;
        $display("xprop-reset: core reset pulsed at %0.2f ns", $realtime);
      end
      read_map();
    join
    read_map();
    configure();
    fork
      feed(2 * DUMP_SAMPLES + 300);
      begin
        read_map();
        @(negedge pclk);
        presetn = 0;
        repeat (4) @(negedge pclk);
        presetn = 1;
        $display("xprop-reset: APB reset pulsed at %0.2f ns", $realtime);
        read_map();
      end
    join
    repeat (2000) @(negedge clk);

    if (records == 0) begin
      fail("no record was taken");
    end
    if (reads == 0) begin
      fail("no APB read completed");
    end
    $display("xprop-reset: %0d records and %0d APB reads checked", records, reads);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "xprop-reset: unknown values on the outputs");
    end
    $finish;
  end

endmodule
