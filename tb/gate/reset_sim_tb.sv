// ---------------------------------------------------------------------------
// reset_sim_tb.sv  Four-state reset of the netlist from an unknown state
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_sim_tb;

  localparam real CORE_PERIOD   = 6.45;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real DRIVE_DELAY   = 0.25;

  // minimum low times of the specification
  localparam int  CORE_RESET_CYCLES   = 4;
  localparam int  FABRIC_RESET_CYCLES = 2;

  // Outputs count as settled from the third edge of their clock after the
  // reset port rises, which covers the two-flop release.
  localparam int  SETTLE_EDGES = 3;
  localparam int  IDLE_CYCLES  = 200;
  localparam int  READ_TRIES   = 8;
  localparam int  WAIT_LIMIT   = 400;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ID_MARK = 16'h5346;

  int  seed;
  real fabric_phase;
  bit  core_first;
  int  lag_edges;
  int  errors = 0;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        clk_core;
  logic        hclk;
  logic        rst_core_n;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq_offset;
  logic        s_axis_tready;
  logic [15:0] scan_out;

  // Function mode holds scan_en and test_mode at 0. scan_out is left
  // unchecked, because in function mode it only shows the last flip-flop
  // of each chain.
  pilchuck_sfn dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .s_axis_tdata   (32'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tuser   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .gnss_timestamp (48'd0),
    .gnss_pps       (1'b0),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq_offset     (irq_offset),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .test_mode      (1'b0)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  // The seed sets the phase of hclk and the order of the resets.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    fabric_phase = real'((seed * 37) % 100) / 10.0;
    core_first = (seed % 2 == 1);
    lag_edges = 1 + (seed / 2) % 2;
    hclk = 1'b0;
    #(fabric_phase);
    forever #(FABRIC_PERIOD / 2) hclk = ~hclk;
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both ports start high with the netlist unknown, and each is then held
  // low for its minimum length. An odd seed asserts the core reset first,
  // an even seed the fabric reset, and the other follows one or two of its
  // own edges later, so the two overlap and either can be released last.
  bit  core_asserted;
  bit  fabric_asserted;
  real core_release_time;
  real fabric_release_time;
  int  core_edges_after;
  int  fabric_edges_after;
  bit  core_released;
  bit  fabric_released;

  initial begin
    rst_core_n = 1'b1;
    core_asserted = 1'b0;
    core_released = 1'b0;
    #0.001;
    if (core_first) begin
      repeat (8) @(posedge clk_core);
    end else begin
      wait (fabric_asserted);
      repeat (lag_edges) @(posedge clk_core);
    end
    #(DRIVE_DELAY) rst_core_n = 1'b0;
    core_asserted = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(DRIVE_DELAY) rst_core_n = 1'b1;
    core_release_time = $realtime;
    core_released = 1'b1;
    $display("reset_sim: rst_core_n low for %0d clk_core cycles, released at %0.3f ns",
             CORE_RESET_CYCLES, core_release_time);
  end

  initial begin
    hresetn = 1'b1;
    fabric_asserted = 1'b0;
    fabric_released = 1'b0;
    #0.001;
    if (core_first) begin
      wait (core_asserted);
      repeat (lag_edges) @(posedge hclk);
    end else begin
      repeat (5) @(posedge hclk);
    end
    #(DRIVE_DELAY) hresetn = 1'b0;
    fabric_asserted = 1'b1;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #(DRIVE_DELAY) hresetn = 1'b1;
    fabric_release_time = $realtime;
    fabric_released = 1'b1;
    $display("reset_sim: hresetn low for %0d hclk cycles, released at %0.3f ns",
             FABRIC_RESET_CYCLES, fabric_release_time);
  end

  always @(posedge clk_core) begin
    core_edges_after <= core_released ? core_edges_after + 1 : 0;
  end

  always @(posedge hclk) begin
    fabric_edges_after <= fabric_released ? fabric_edges_after + 1 : 0;
  end

  // ===========================================================================
  // Outputs after release
  // ===========================================================================

  int unknown_count = 0;
  bit reported_tready;
  bit reported_hreadyout;
  bit reported_hresp;
  bit reported_hrdata;
  bit reported_irq;

  task automatic check_known(string name, logic [31:0] value, int width, int cycle, string clock,
                             ref bit reported);
    if ($isunknown(value)) begin
      unknown_count++;
      errors++;
      if (!reported) begin
        reported = 1'b1;
        $error("reset_sim: %s is %s in %s cycle %0d after its reset rose (%0.3f ns)", name,
               width == 1 ? $sformatf("%b", value[0]) : $sformatf("%h", value),
               clock, cycle, $realtime);
      end
    end
  endtask

  // sampled in mid-cycle, after the outputs have settled
  always @(negedge clk_core) begin
    if (core_released && core_edges_after >= SETTLE_EDGES) begin
      check_known("s_axis_tready", 32'(s_axis_tready), 1, core_edges_after, "clk_core",
                  reported_tready);
    end
  end

  always @(negedge hclk) begin
    if (fabric_released && fabric_edges_after >= SETTLE_EDGES) begin
      check_known("ahb_hreadyout", 32'(ahb_hreadyout), 1, fabric_edges_after, "hclk",
                  reported_hreadyout);
      check_known("ahb_hresp", 32'(ahb_hresp), 1, fabric_edges_after, "hclk", reported_hresp);
      check_known("ahb_hrdata", ahb_hrdata, 32, fabric_edges_after, "hclk", reported_hrdata);
      check_known("irq_offset", 32'(irq_offset), 1, fabric_edges_after, "hclk", reported_irq);
    end
  end

  // ===========================================================================
  // Register read in the first cycle after reset
  // ===========================================================================

  // The address phase of the first read falls in the first hclk cycle after
  // hresetn rises. While the fabric still sees the core in reset the read
  // gets ERROR and is repeated.
  bit read_done;
  int read_tries;

  task automatic read_id(output int response, output logic [31:0] data, output int waits);
    ahb_hsel   = 1'b1;
    ahb_haddr  = ADDR_ID;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    forever begin
      @(negedge hclk);
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        response = -1;
        data = ahb_hrdata;
        return;
      end
      if (ahb_hreadyout) break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        response = -2;
        data = ahb_hrdata;
        return;
      end
    end
    response = int'(ahb_hresp);
    data = ahb_hrdata;
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  initial begin
    int          response;
    logic [31:0] data;
    int          waits;

    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    read_done  = 1'b0;
    read_tries = 0;

    wait (fabric_released);
    while (!read_done) begin
      read_tries++;
      read_id(response, data, waits);
      if (response == -1) begin
        errors++;
        $error("reset_sim: ahb_hreadyout or ahb_hresp unknown in the data phase of ID read %0d (%0.3f ns)",
               read_tries, $realtime);
        read_done = 1'b1;
      end else if (response == -2) begin
        errors++;
        $error("reset_sim: ID read %0d got no response in %0d wait states", read_tries, WAIT_LIMIT);
        read_done = 1'b1;
      end else if (response == 1) begin
        $display("reset_sim: ID read %0d ended with ERROR after %0d wait states (core still in reset)",
                 read_tries, waits);
        if (read_tries >= READ_TRIES) begin
          errors++;
          $error("reset_sim: ID read ended with ERROR %0d times", read_tries);
          read_done = 1'b1;
        end
      end else begin
        if ($isunknown(data)) begin
          errors++;
          $error("reset_sim: ahb_hrdata is %h in ID read %0d (%0.3f ns)", data, read_tries, $realtime);
        end else if (data[31:16] !== ID_MARK) begin
          errors++;
          $error("reset_sim: ID read %0d returned %h", read_tries, data);
        end else begin
          $display("reset_sim: ID read %0d returned %h after %0d wait states", read_tries, data, waits);
        end
        read_done = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  initial begin
    wait (core_released && fabric_released && read_done);
    repeat (IDLE_CYCLES) @(posedge hclk);
    $display("reset_sim: %0d clk_core and %0d hclk cycles checked after release, %0d unknown samples",
             core_edges_after - SETTLE_EDGES, fabric_edges_after - SETTLE_EDGES, unknown_count);
    if (errors > 0) begin
      $display("RESET SIM FAIL (%0d errors)", errors);
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
