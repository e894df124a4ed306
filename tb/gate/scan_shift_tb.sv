// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam real PERIOD      = 40.0;
  localparam real DRIVE_DELAY = 10.0;

  // hclk starts 37 cycles and a fraction after clk_core, so a chain
  // compared on the wrong clock is off by 37 bits and fails.
  localparam real HCLK_START  = 37 * PERIOD + 7.0;

  // ===========================================================================
  // Chain lengths and clocks
  // ===========================================================================

  int    chain_length [CHAINS];
  bit    chain_on_hclk [CHAINS];
  int    longest;
  int    cycles;
  int    seed;
  string clock_name;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), chain_length[chain])) begin
        $fatal(1, "scan_shift: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("chain%0d_clock=%%s", chain), clock_name)) begin
        $fatal(1, "scan_shift: no clock for chain %0d", chain);
      end
      if (chain_length[chain] < 1) begin
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, chain_length[chain]);
      end
      if (clock_name == "hclk") begin
        chain_on_hclk[chain] = 1'b1;
      end else if (clock_name == "clk_core") begin
        chain_on_hclk[chain] = 1'b0;
      end else begin
        $fatal(1, "scan_shift: chain %0d has unknown clock '%s'", chain, clock_name);
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // every chain sees a pattern longer than itself come out whole
    cycles = 2 * longest + 64;
  end

  // ===========================================================================
  // Pattern
  // ===========================================================================

  // Bit `cycle` of the chain's random pattern, computed again when checked.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] state;
    state = 32'(seed) * 32'h9E3779B1 ^ 32'(chain) * 32'h85EBCA77 ^ 32'(cycle) * 32'hC2B2AE3D;
    state = state ^ (state >> 15);
    state = state * 32'h2C1B3C6D;
    state = state ^ (state >> 12);
    state = state * 32'h297A2D39;
    state = state ^ (state >> 15);
    return state[7];
  endfunction

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        clk_core;
  logic        hclk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq_offset;
  logic        s_axis_tready;

  // Shift mode holds scan_en and test_mode at 1. test_mode takes the reset
  // synchronizers out of the path, so both reset ports are held high and no
  // flip-flop leaves the shift path through a reset.
  pilchuck_sfn dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .hclk           (hclk),
    .hresetn        (1'b1),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tuser   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .gnss_timestamp (48'd0),
    .gnss_pps       (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (16'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq_offset     (irq_offset),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .test_mode      (1'b1)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_START);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  int first_mismatch [CHAINS];
  int compared [CHAINS];
  int core_cycle = 0;
  int fabric_cycle = 0;

  // Cycle c follows the c-th rising edge. Bit c of the pattern is on
  // scan_in in cycle c, so it leaves the last flop of a chain of length L
  // in cycle c + L.
  task automatic compare_cycle(bit on_hclk, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_on_hclk[chain] != on_hclk) continue;
      if (cycle >= chain_length[chain] && first_mismatch[chain] < 0) begin
        if (scan_out[chain] !== pattern_bit(chain, cycle - chain_length[chain])) begin
          first_mismatch[chain] = cycle;
          $error("scan_shift: chain %0d (length %0d) first mismatch in shift cycle %0d, pattern bit %0d: expected %b, got %b",
                 chain, chain_length[chain], cycle, cycle - chain_length[chain],
                 pattern_bit(chain, cycle - chain_length[chain]), scan_out[chain]);
        end
        compared[chain]++;
      end
    end
  endtask

  task automatic drive_cycle(bit on_hclk, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_on_hclk[chain] == on_hclk) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_mismatch[chain] = -1;
      compared[chain] = 0;
    end
    scan_in = '0;
    #1;
    drive_cycle(1'b0, 0);
    drive_cycle(1'b1, 0);
  end

  // inputs change after the edge, outputs are compared in mid-cycle
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    #(DRIVE_DELAY) drive_cycle(1'b0, core_cycle);
  end

  always @(negedge clk_core) begin
    compare_cycle(1'b0, core_cycle);
  end

  always @(posedge hclk) begin
    fabric_cycle <= fabric_cycle + 1;
    #(DRIVE_DELAY) drive_cycle(1'b1, fabric_cycle);
  end

  always @(negedge hclk) begin
    compare_cycle(1'b1, fabric_cycle);
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  int failed;

  initial begin
    #2;
    wait (core_cycle >= cycles && fabric_cycle >= cycles);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_mismatch[chain] >= 0) begin
        failed++;
      end
      $display("scan_shift: chain %2d  %s  length %5d  compared %5d  %s", chain,
               chain_on_hclk[chain] ? "hclk    " : "clk_core", chain_length[chain], compared[chain],
               first_mismatch[chain] >= 0 ? $sformatf("FAIL from cycle %0d", first_mismatch[chain]) : "pass");
    end
    if (failed > 0) begin
      $error("scan_shift: %0d of %0d chains FAIL", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS (%0d chains, %0d shift cycles)", CHAINS, cycles);
    end
    $finish;
  end

endmodule
