// Scan shift testbench of the stitched netlist
`timescale 1ns/1ps

module sbt_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;
  localparam realtime PCLK_PERIOD = 52.0;
  localparam int PADDING = 8;
  localparam int REPORTED = 5;

  // Ports in shift mode
  logic clk = 0;
  logic rst_n = 1;
  logic smp_valid = 0;
  logic [11:0] smp_i = 0;
  logic [11:0] smp_q = 0;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_ready = 0;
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
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  sbt_top dut (.*);

  // Run pclk slower than clk, so that a chain shifted by the wrong clock fails
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Chains as the netlist gives them
  int length [CHAINS];
  int invert [CHAINS];
  int on_pclk [CHAINS];
  int passed = 0;
  int failed = 0;
  int wrong [CHAINS];

  // Alternate, then walk a single one through the chain
  function automatic logic stream(int chain, int index);
    int walk = length[chain] + PADDING;
    if (index < walk) begin
      return logic'(index % 2);
    end
    return logic'(index == walk);
  endfunction

  function automatic string clock_of(int chain);
    if (on_pclk[chain] != 0) begin
      return "pclk";
    end
    return "clk";
  endfunction

  task automatic next_cycle(int chain);
    if (on_pclk[chain] != 0) begin
      @(posedge pclk);
      @(negedge pclk);
    end else begin
      @(posedge clk);
      @(negedge clk);
    end
  endtask

  // Shift one chain and check every bit that leaves it
  task automatic shift_chain(int chain);
    int bits = 2 * length[chain] + 2 * PADDING;
    logic expected;

    next_cycle(chain);
    for (int edges = 0; edges < bits + length[chain]; edges++) begin
      if (edges >= length[chain]) begin
        expected = stream(chain, edges - length[chain]) ^ logic'(invert[chain]);
        if (scan_out[chain] === expected) begin
          passed++;
        end else begin
          failed++;
          wrong[chain]++;
          if (wrong[chain] <= REPORTED) begin
            $display("scan-shift: FAIL chain %0d bit %0d after %0d shifts: scan_out %b, expected %b",
                     chain, edges - length[chain], edges, scan_out[chain], expected);
          end
        end
      end
      scan_in[chain] = edges < bits ? stream(chain, edges) : 1'b0;
      next_cycle(chain);
    end
    $display("scan-shift: chain %0d, %0d flops on %s, %0d bits checked, %0d wrong",
             chain, length[chain], clock_of(chain), bits, wrong[chain]);
  endtask

  // Watch for a hang
  initial begin
    #(PCLK_PERIOD * 40000);
    $display("scan-shift: FAIL watchdog expired");
    $fatal(1, "scan-shift: %0d passed, %0d failed", passed, failed + 1);
  end

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
          || !$value$plusargs($sformatf("pclk%0d=%%d", chain), on_pclk[chain])) begin
        $fatal(1, "scan-shift: FAIL chain %0d needs +length%0d, +invert%0d and +pclk%0d", chain, chain, chain, chain);
      end
      if (length[chain] < 1 || length[chain] > 10000) begin
        $fatal(1, "scan-shift: FAIL chain %0d has length %0d", chain, length[chain]);
      end
    end

    // Shift every chain at once, each on its own clock
    $display("scan-shift: scan_en and scan_mode high, shifting %0d chains", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "scan-shift: scan shift check failed");
    end
    $finish;
  end

endmodule
