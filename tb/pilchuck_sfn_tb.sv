// ---------------------------------------------------------------------------
// pilchuck_sfn_tb.sv  Top-level self-checking testbench
// ---------------------------------------------------------------------------

module pilchuck_sfn_tb;

  // ===========================================================================
  // Register map and formats
  // ===========================================================================

  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_SITE_START      = 16'h0004;
  localparam logic [15:0] ADDR_SITE_ACTIVE     = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_PENDING     = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_ENABLE      = 16'h0010;
  localparam logic [15:0] ADDR_LOOP_GAIN       = 16'h0014;
  localparam logic [15:0] ADDR_WRAP_CORRECTION = 16'h0018;
  localparam logic [15:0] ADDR_PPS_TIME_LO     = 16'h001C;
  localparam logic [15:0] ADDR_PPS_TIME_HI     = 16'h0020;
  localparam logic [15:0] ADDR_QUEUE_PEAK      = 16'h0024;
  localparam logic [15:0] ADDR_IRQ_PERSIST     = 16'h0028;
  localparam logic [15:0] BASE_CFG_CODE        = 16'h1000;
  localparam logic [15:0] BASE_CFG_OFFSET      = 16'h2000;
  localparam logic [15:0] BASE_RESULT          = 16'h4000;
  localparam logic [15:0] BASE_HISTORY         = 16'h8000;
  localparam logic [15:0] END_MARKER           = 16'hFFFF;
  localparam logic [15:0] MISSING_MARKER       = 16'hFFFE;

  localparam logic [15:0] ID_MARK       = 16'h5346;
  localparam logic [7:0]  ID_VERSION    = 8'h03;
  localparam int          SITES         = 32;
  localparam int          FRAME_CYCLES  = 21;
  localparam longint      PHASE_PERIOD  = 64'd8191 * 64'd1024;
  localparam longint      PHASE_HALF    = PHASE_PERIOD / 2;
  localparam int          WRAP_STEP     = 512;

  localparam int MAX_SAMPLES  = 65536;
  localparam int MAX_LINES    = 8192;
  localparam int MAX_XFERS    = 4;
  localparam int MAX_RESTARTS = 13;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_LOST  = 2;

  localparam int RESET_FABRIC = 0;
  localparam int RESET_CORE   = 1;
  localparam int RESET_BOTH   = 2;

  // interrupt path: core register, two hclk flops and the output register
  localparam int IRQ_LATENCY  = 10;

  // A clear timed against a set lands this many core cycles after it, which
  // covers the spread of the two measured latencies.
  localparam int IRQ_CLEAR_MARGIN = 6;

  // Every input changes this long after the clock edge that launched it, so
  // neither the design nor the checkers can see it at that edge.
  localparam real DRIVE_DELAY = 0.25;

  // ===========================================================================
  // Run configuration
  // ===========================================================================

  string  test_name   = "workload";
  string  case_name   = "";
  string  cases_dir   = "tests/cases";
  int     seed        = 1;
  bit     jitter      = 1'b0;
  int     restart_delay = 3;
  real    core_period = 6.45;
  real    hclk_period = 10.0;
  real    hclk_phase  = 2.917;

  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if ($value$plusargs("cases=%s", cases_dir)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("restart_delay=%d", restart_delay)) ;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    jitter      = $test$plusargs("jitter");
    hclk_phase  = 1.5 + real'((seed * 7919) % 7000) / 1000.0;
  end

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_core   = 1'b0;
  logic hclk       = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn    = 1'b0;
  logic scan_en    = 1'b0;
  logic test_mode  = 1'b0;
  logic [15:0] scan_in = '0;

  real next_hclk_rise = 0.0;
  real last_hclk_rise = 0.0;
  int  hclk_rises     = 0;
  logic [31:0] jitter_state = 32'h2545_F491;

  function automatic real hclk_half();
    real offset;
    offset = 0.0;
    if (jitter) begin
      jitter_state = jitter_state ^ (jitter_state << 13);
      jitter_state = jitter_state ^ (jitter_state >> 17);
      jitter_state = jitter_state ^ (jitter_state << 5);
      offset = (real'(jitter_state % 91) - 45.0) / 1000.0;
    end
    return hclk_period / 2.0 + offset;
  endfunction

  initial begin : core_clock
    #0.731;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : fabric_clock
    real high;
    real low;
    #1.0;
    #(hclk_phase);
    jitter_state = jitter_state ^ 32'(seed);
    forever begin
      high = hclk_half();
      low  = hclk_half();
      hclk_rises = hclk_rises + 1;
      hclk = 1'b1;
      last_hclk_rise = $realtime;
      next_hclk_rise = $realtime + high + low;
      #(high);
      hclk = 1'b0;
      #(low);
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic [31:0] s_axis_tdata   = '0;
  logic        s_axis_tvalid  = 1'b0;
  logic        s_axis_tuser   = 1'b0;
  logic        s_axis_tready;
  logic [47:0] gnss_timestamp = '0;
  logic        gnss_pps       = 1'b0;

  logic        ahb_hsel   = 1'b0;
  logic [15:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot  = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq_offset;
  logic [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  pilchuck_sfn dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .gnss_timestamp (gnss_timestamp),
    .gnss_pps       (gnss_pps),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq_offset     (irq_offset)
  );

  // ===========================================================================
  // Protocol checkers
  // ===========================================================================

  int ahb_errors;
  int ahb_okay;
  int ahb_error_responses;
  int stream_errors;
  int stream_transfers;
  int stream_intervals;
  int longest_interval;

  ahb_checker u_ahb_checker (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (ahb_hsel),
    .htrans          (ahb_htrans),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .errors          (ahb_errors),
    .okay_responses  (ahb_okay),
    .error_responses (ahb_error_responses)
  );

  stream_checker #(.FRAME_CYCLES(FRAME_CYCLES)) u_stream_checker (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .tvalid           (s_axis_tvalid),
    .tready           (s_axis_tready),
    .errors           (stream_errors),
    .transfers        (stream_transfers),
    .intervals        (stream_intervals),
    .longest_interval (longest_interval)
  );

  // ===========================================================================
  // Random numbers and error reporting
  // ===========================================================================

  logic [31:0] random_state = 32'h1357_9BDF;
  int          bench_errors = 0;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = random32();
    return int'(value % 32'(limit));
  endfunction

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[31:0]  = random32();
    value[63:32] = random32();
    return value;
  endfunction

  // lanes and sites of the block as built, from the ID register
  int          lanes        = 8;
  int          site_count   = SITES;
  logic [31:0] id_value     = {ID_MARK, 8'd8, ID_VERSION};

  // bits of the per-site registers that exist
  function automatic logic [31:0] site_bits(input logic [31:0] value);
    return (site_count >= 32) ? value : value & ((32'd1 << site_count) - 32'd1);
  endfunction

  task automatic fail(input string message);
    bench_errors = bench_errors + 1;
    if (bench_errors <= 40)
      $display("%0t ERROR %s", $realtime, message);
    else if (bench_errors == 41)
      $display("%0t further errors are counted, not shown", $realtime);
  endtask

  task automatic finish_run();
    int total;
    total = bench_errors + ahb_errors + stream_errors;
    $display("summary: %0d bench, %0d AHB protocol, %0d stream errors; %0d OKAY, %0d ERROR responses; %0d samples accepted",
             bench_errors, ahb_errors, stream_errors, ahb_okay, ahb_error_responses, stream_transfers);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
      $fatal(1, "bench failed");
    end
  endtask

  function automatic string address_name(input logic [15:0] address);
    string half;
    half = address[2] ? "high" : "low";
    case (address)
      ADDR_ID:              return "ID";
      ADDR_SITE_START:      return "SITE_START";
      ADDR_SITE_ACTIVE:     return "SITE_ACTIVE";
      ADDR_IRQ_PENDING:     return "IRQ_PENDING";
      ADDR_IRQ_ENABLE:      return "IRQ_ENABLE";
      ADDR_LOOP_GAIN:       return "LOOP_GAIN";
      ADDR_WRAP_CORRECTION: return "WRAP_CORRECTION";
      ADDR_PPS_TIME_LO:     return "PPS_TIME_LO";
      ADDR_PPS_TIME_HI:     return "PPS_TIME_HI";
      ADDR_QUEUE_PEAK:      return "QUEUE_PEAK";
      ADDR_IRQ_PERSIST:     return "IRQ_PERSIST";
      default: ;
    endcase
    if (address[15:12] == 4'h1)
      return $sformatf("CFG_CODE[%0d].%s", int'(address[8:3]), half);
    if (address[15:12] == 4'h2)
      return $sformatf("CFG_OFFSET[%0d].%s", int'(address[8:3]), half);
    if (address[15:12] == 4'h4)
      return $sformatf("RESULT[site %0d, slot %0d].%s", int'(address[10:6]), int'(address[5:3]), half);
    if (address >= BASE_HISTORY)
      return $sformatf("HISTORY_%0d[site %0d, slot %0d].%s", int'(address[13:11]),
                       int'(address[10:6]), int'(address[5:3]), half);
    return $sformatf("0x%04h", address);
  endfunction

  // ===========================================================================
  // Test vectors
  // ===========================================================================

  logic [31:0] params        [0:15];
  logic [47:0] setup_lines   [0:MAX_LINES-1];
  logic [47:0] restart_lines [0:MAX_LINES-1];
  logic [47:0] expect_lines  [0:MAX_LINES-1];
  logic [35:0] samples       [0:MAX_SAMPLES-1];
  logic [31:0] observed      [0:MAX_LINES-1];

  int          sample_count  = 0;
  int          setup_count   = 0;
  int          restart_count = 0;
  int          expect_count  = 0;
  int          restart_points [0:MAX_RESTARTS-1];
  logic [47:0] time_origin   = '0;

  function automatic string case_file(input string name);
    return {cases_dir, "/", case_name, "/", name};
  endfunction

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path)) begin
      $display("%0t ERROR cannot open %s", $realtime, path);
      $display("BENCH FAIL (missing test vectors)");
      $fatal(1, "missing test vectors");
    end
  endtask

  function automatic int count_lines(input int which);
    logic [47:0] line;
    for (int index = 0; index < MAX_LINES; index++) begin
      case (which)
        0:       line = setup_lines[index];
        1:       line = restart_lines[index];
        default: line = expect_lines[index];
      endcase
      if (line[47:32] == END_MARKER)
        return index;
      if (line[47:32] == MISSING_MARKER || $isunknown(line))
        return -1;
    end
    return -1;
  endfunction

  task automatic load_case();
    string path;
    for (int index = 0; index < 16; index++)
      params[index] = 32'hFFFF_FFFF;
    for (int index = 0; index < MAX_LINES; index++) begin
      setup_lines[index]   = {MISSING_MARKER, 32'h0};
      restart_lines[index] = {MISSING_MARKER, 32'h0};
      expect_lines[index]  = {MISSING_MARKER, 32'h0};
    end
    for (int index = 0; index < MAX_SAMPLES; index++)
      samples[index] = 36'hF_0000_0000;

    path = case_file("params.hex");
    require_file(path);
    $readmemh(path, params);
    path = case_file("setup.hex");
    require_file(path);
    $readmemh(path, setup_lines);
    path = case_file("samples.hex");
    require_file(path);
    $readmemh(path, samples);
    path = case_file("expect.hex");
    require_file(path);
    $readmemh(path, expect_lines);

    sample_count = int'(params[0]);
    time_origin  = {params[2][15:0], params[1]};
    setup_count  = count_lines(0);
    expect_count = count_lines(2);
    if (params[0] == 32'hFFFF_FFFF || params[2] == 32'hFFFF_FFFF || sample_count > MAX_SAMPLES)
      fail("params.hex: missing or bad sample count or T0");
    if (setup_count < 0)
      fail("setup.hex: no end marker");
    if (expect_count <= 0)
      fail("expect.hex: no end marker or no lines");
    for (int index = 0; index < sample_count && index < MAX_SAMPLES; index++)
      if (samples[index][35:33] != 3'b000 || $isunknown(samples[index])) begin
        fail($sformatf("samples.hex: line %0d missing or malformed", index));
        break;
      end

    if (test_name == "restart") begin
      path = case_file("restart.hex");
      require_file(path);
      $readmemh(path, restart_lines);
      restart_count = count_lines(1);
      if (restart_count <= 0 || restart_count > MAX_RESTARTS)
        fail("restart.hex: no restart writes or too many");
      for (int index = 0; index < restart_count && index < MAX_RESTARTS; index++) begin
        restart_points[index] = int'(params[3 + index]);
        if (params[3 + index] == 32'hFFFF_FFFF || restart_points[index] < 2 || restart_points[index] >= sample_count
            || (index > 0 && restart_points[index] < restart_points[index - 1] + 2))
          fail($sformatf("params.hex line %0d: missing or bad restart point", 3 + index));
      end
    end
    if (bench_errors != 0) begin
      $display("BENCH FAIL (unusable test vectors in %s/%s)", cases_dir, case_name);
      $fatal(1, "unusable test vectors");
    end
    $display("case %s: %0d samples, %0d setup writes, %0d expected reads, T0 = 0x%012h",
             case_name, sample_count, setup_count, expect_count, time_origin);
  endtask

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  logic        xfer_write [MAX_XFERS];
  logic [15:0] xfer_addr  [MAX_XFERS];
  logic [31:0] xfer_wdata [MAX_XFERS];
  logic [2:0]  xfer_size  [MAX_XFERS];
  int          xfer_gap   [MAX_XFERS];
  logic [31:0] xfer_rdata [MAX_XFERS];
  int          xfer_resp  [MAX_XFERS];
  int          xfer_count    = 0;
  bit          ahb_busy      = 1'b0;
  int          fabric_resets = 0;

  logic        hready_seen = 1'b1;
  logic        hresp_seen  = 1'b0;
  logic [31:0] hrdata_seen = '0;

  // DUT outputs are taken mid-cycle, where every output register has settled
  always @(negedge hclk) begin
    hready_seen = ahb_hreadyout;
    hresp_seen  = ahb_hresp;
    hrdata_seen = ahb_hrdata;
  end

  function automatic int random_gap();
    int draw;
    draw = random_below(10);
    if (draw < 3)
      return 0;
    if (draw < 7)
      return 1;
    return 2 + random_below(3);
  endfunction

  task automatic drive_idle();
    logic [31:0] noise;
    noise = random32();
    ahb_hsel    = noise[0];
    ahb_htrans  = noise[0] ? 2'b00 : noise[2:1];
    ahb_haddr   = noise[31:16];
    ahb_hwrite  = noise[3];
    ahb_hsize   = noise[6:4];
  endtask

  task automatic drive_transfer(input int slot);
    ahb_hsel    = 1'b1;
    ahb_htrans  = 2'b10;
    ahb_haddr   = xfer_addr[slot];
    ahb_hwrite  = xfer_write[slot];
    ahb_hsize   = xfer_size[slot];
    ahb_hburst  = 3'd0;
    ahb_hprot   = 4'b0011;
  endtask

  // Runs xfer_count single NONSEQ transfers, pipelined where a gap is zero.
  // With immediate set the first address phase is driven at once (the caller
  // is mid-cycle), otherwise from the next falling edge.
  task automatic ahb_run(input bit immediate);
    int next_slot;
    int address_slot;
    int data_slot;
    int idle_left;
    int resets_at_start;
    bit ready;

    for (int slot = 0; slot < xfer_count; slot++) begin
      xfer_resp[slot]  = RESP_LOST;
      xfer_rdata[slot] = 'x;
    end
    resets_at_start = fabric_resets;
    if (hresetn !== 1'b1)
      return;
    if (!immediate)
      @(negedge hclk);
    else
      while (next_hclk_rise - $realtime < 0.05 || $realtime - last_hclk_rise < 0.05)
        #0.1;
    if (fabric_resets != resets_at_start || hresetn !== 1'b1)
      return;

    next_slot       = 0;
    address_slot    = -1;
    data_slot       = -1;
    idle_left       = xfer_gap[0];
    ready           = 1'b1;
    forever begin
      if (ready) begin
        if (data_slot >= 0) begin
          xfer_rdata[data_slot] = hrdata_seen;
          xfer_resp[data_slot]  = (hresp_seen === 1'b1) ? RESP_ERROR : RESP_OKAY;
        end
        data_slot    = address_slot;
        address_slot = -1;
        if (data_slot >= 0 && xfer_write[data_slot])
          ahb_hwdata  = xfer_wdata[data_slot];
        else
          ahb_hwdata  = random32();
        if (next_slot < xfer_count && idle_left == 0) begin
          drive_transfer(next_slot);
          address_slot = next_slot;
          next_slot    = next_slot + 1;
          if (next_slot < xfer_count)
            idle_left = xfer_gap[next_slot];
        end else begin
          drive_idle();
          if (idle_left > 0)
            idle_left = idle_left - 1;
        end
      end
      if (next_slot >= xfer_count && address_slot < 0 && data_slot < 0)
        break;
      @(posedge hclk);
      ready = (hready_seen === 1'b1);
      #(DRIVE_DELAY);
      if (fabric_resets != resets_at_start)
        return;
    end
  endtask

  task automatic ahb_claim();
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_single(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, input bit immediate,
                            output logic [31:0] rdata, output int response);
    ahb_claim();
    xfer_count    = 1;
    xfer_write[0] = write;
    xfer_addr[0]  = address;
    xfer_wdata[0] = data;
    xfer_size[0]  = size;
    xfer_gap[0]   = immediate ? 0 : random_gap();
    ahb_run(immediate);
    rdata    = xfer_rdata[0];
    response = xfer_resp[0];
    ahb_release();
  endtask

  // low half, then high half, optionally with a long pause between them
  task automatic ahb_wide(input bit write, input logic [15:0] address, input logic [63:0] data,
                          input int pause, input bit immediate,
                          output logic [63:0] rdata, output int response_low, output int response_high);
    ahb_claim();
    xfer_count    = 2;
    xfer_write[0] = write;
    xfer_addr[0]  = address;
    xfer_wdata[0] = data[31:0];
    xfer_size[0]  = 3'd2;
    xfer_gap[0]   = immediate ? 0 : random_gap();
    xfer_write[1] = write;
    xfer_addr[1]  = address + 16'd4;
    xfer_wdata[1] = data[63:32];
    xfer_size[1]  = 3'd2;
    xfer_gap[1]   = (pause >= 0) ? pause : random_gap();
    ahb_run(immediate);
    rdata         = {xfer_rdata[1], xfer_rdata[0]};
    response_low  = xfer_resp[0];
    response_high = xfer_resp[1];
    ahb_release();
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  // Interrupt bits as the bench knows them: the lower bounds take a bit
  // away when its write starts and add it when the write ends, the upper
  // bounds the other way round.
  logic [31:0] enable_model   = '0;
  logic [31:0] enable_upper   = '0;
  bit          test_model     = 1'b0;
  bit          test_upper     = 1'b0;
  logic [31:0] known_pending  = '0;
  logic [31:0] pending_upper  = '0;
  bit          pending_exact  = 1'b0;
  bit          irq_checks     = 1'b0;
  int          irq_high_age   = 0;
  int          irq_low_age    = 0;

  function automatic string response_name(input int response);
    case (response)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "no response";
    endcase
  endfunction

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int response;
    ahb_single(1'b0, address, 32'h0, 3'd2, 1'b0, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("read of %s: %s", address_name(address), response_name(response)));
    else if ($isunknown(data))
      fail($sformatf("read of %s returned unknown bits 0x%08h", address_name(address), data));
  endtask

  task automatic irq_model_before(input logic [15:0] address, input logic [31:0] data);
    if (address == ADDR_IRQ_ENABLE) begin
      enable_model = enable_model & data;
      enable_upper = enable_upper | data;
    end
    if (address == ADDR_IRQ_PERSIST) begin
      test_model = test_model & data[31];
      test_upper = test_upper | data[31];
    end
    if (address == ADDR_IRQ_PENDING)
      known_pending = known_pending & ~data;
  endtask

  task automatic irq_model_after(input logic [15:0] address, input logic [31:0] data);
    if (address == ADDR_IRQ_ENABLE) begin
      enable_model = site_bits(data);
      enable_upper = site_bits(data);
    end
    if (address == ADDR_IRQ_PERSIST) begin
      test_model = data[31];
      test_upper = data[31];
    end
    if (address == ADDR_IRQ_PENDING)
      pending_upper = pending_upper & ~data;
    if (address == ADDR_IRQ_ENABLE || address == ADDR_IRQ_PENDING || address == ADDR_IRQ_PERSIST)
      irq_low_age = 0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int response;
    irq_model_before(address, data);
    ahb_single(1'b1, address, data, 3'd2, 1'b0, ignored, response);
    if (response != RESP_OKAY)
      fail($sformatf("write of %s: %s", address_name(address), response_name(response)));
    irq_model_after(address, data);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: %s read 0x%08h, expected 0x%08h", what, address_name(address), data, expected));
  endtask

  task automatic wide_write(input logic [15:0] address, input logic [63:0] data, input int pause);
    logic [63:0] ignored;
    int response_low;
    int response_high;
    ahb_wide(1'b1, address, data, pause, 1'b0, ignored, response_low, response_high);
    if (response_low != RESP_OKAY || response_high != RESP_OKAY)
      fail($sformatf("wide write of %s: %s, %s", address_name(address),
                     response_name(response_low), response_name(response_high)));
  endtask

  task automatic wide_read(input logic [15:0] address, input int pause, output logic [63:0] data);
    int response_low;
    int response_high;
    ahb_wide(1'b0, address, 64'h0, pause, 1'b0, data, response_low, response_high);
    if (response_low != RESP_OKAY || response_high != RESP_OKAY)
      fail($sformatf("wide read of %s: %s, %s", address_name(address),
                     response_name(response_low), response_name(response_high)));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] data;
    int response;
    ahb_single(write, address, random32(), size, 1'b0, data, response);
    if (response != RESP_ERROR)
      fail($sformatf("%s %s of %s (hsize %0d): %s, expected ERROR", what, write ? "write" : "read",
                     address_name(address), size, response_name(response)));
  endtask

  // ID gives the lane count; every other check takes the site count from it.
  // Backlog bound of the dump queue: one entry, plus one for every cycle in
  // which a lane of pipe 1 dumps inside pipe 0's dump window (cycles 4 to 19).
  function automatic int queue_limit(input int lane_count);
    int offsets [8] = '{0, 1, 8, 9, 4, 5, 12, 13};
    int limit;
    limit = 1;
    for (int lane = 4; lane < lane_count; lane++)
      for (int site = 0; site < 4; site++)
        if (offsets[lane] + 2 * site + 4 < 20)
          limit++;
    return limit;
  endfunction

  task automatic identify();
    logic [31:0] data;
    reg_read(ADDR_ID, data);
    if (data[31:16] !== ID_MARK || data[7:0] !== ID_VERSION || data[15:8] < 8'd4 || data[15:8] > 8'd8) begin
      fail($sformatf("ID read 0x%08h", data));
      return;
    end
    id_value   = data;
    lanes      = int'(data[15:8]);
    site_count = 4 * lanes;
    $display("block with %0d lanes, %0d sites", lanes, site_count);
  endtask

  task automatic hclk_cycles(input int count);
    if (count > 0) begin
      repeat (count) @(posedge hclk);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic core_cycles(input int count);
    if (count > 0) begin
      repeat (count) @(posedge clk_core);
      #(DRIVE_DELAY);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  real core_minimum    = 0.0;
  real fabric_minimum  = 0.0;

  task automatic assert_fabric_reset();
    hresetn    = 1'b0;
    fabric_resets = fabric_resets + 1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic assert_core_reset();
    rst_core_n    = 1'b0;
    known_pending = '0;
    pending_upper = '0;
    enable_model  = '0;
    enable_upper  = '0;
    test_model    = 1'b0;
    test_upper    = 1'b0;
    pending_exact = 1'b0;
  endtask

  // Both resets from the start, released in random order, then a settle time.
  task automatic power_on_reset();
    core_minimum   = 4.0 * core_period + 0.05;
    fabric_minimum = 2.0 * hclk_period + 0.2;
    hresetn    = 1'b0;
    rst_core_n = 1'b0;
    #(40.0 + real'(random_below(40)));
    if (random_below(2) == 0) begin
      rst_core_n = 1'b1;
      #(real'(random_below(300)) / 10.0);
      hresetn = 1'b1;
    end else begin
      hresetn = 1'b1;
      #(real'(random_below(300)) / 10.0);
      rst_core_n = 1'b1;
    end
    hclk_cycles(12);
  endtask

  // ===========================================================================
  // Sample stream
  // ===========================================================================

  logic tready_seen   = 1'b0;
  int   accepted      = 0;
  real  accept_time   = 0.0;
  bit   stream_done   = 1'b0;
  bit   stream_stop   = 1'b0;
  bit   valid_gaps    = 1'b0;
  bit   flag_request  = 1'b0;
  int   flagged_sample = -1;

  always @(negedge clk_core)
    tready_seen = s_axis_tready;

  task automatic present_sample(input logic [31:0] data, input logic user);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    @(posedge clk_core);
    while (tready_seen !== 1'b1)
      @(posedge clk_core);
    accepted = accepted + 1;
    accept_time = $realtime;
    #(DRIVE_DELAY);
    gnss_timestamp = time_origin + 48'(accepted);
  endtask

  // tvalid low between samples, with junk on the data lines
  task automatic stream_pause();
    int draw;
    int cycles;
    logic [31:0] noise;
    draw   = random_below(20);
    cycles = 0;
    if (draw >= 18)
      cycles = 21 + random_below(25);
    else if (draw >= 14)
      cycles = 1 + random_below(20);
    if (cycles == 0)
      return;
    noise = random32();
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = noise;
    s_axis_tuser   = noise[7];
    core_cycles(cycles);
  endtask

  task automatic stream_end();
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
  endtask

  // tvalid falls after the last sample, so a pause cannot repeat it
  task automatic stream_case(input int first, input int last);
    for (int index = first; index < last; index++) begin
      present_sample(samples[index][31:0], samples[index][32]);
      if (valid_gaps)
        stream_pause();
    end
    stream_end();
  endtask

  // random samples until stopped; a flag is sent when requested
  task automatic stream_random();
    logic [31:0] data;
    bit user;
    while (!stream_stop) begin
      data = random32();
      user = flag_request;
      present_sample(data, user);
      if (user) begin
        flag_request   = 1'b0;
        flagged_sample = accepted - 1;
      end
      if (valid_gaps)
        stream_pause();
    end
    stream_end();
  endtask

  // ===========================================================================
  // Timestamp capture on gnss_pps
  // ===========================================================================

  logic [47:0] pps_expected = '0;

  // Rises a few cycles after an acceptance, so the timestamp is steady around
  // the edge whatever the detector's own delay.
  task automatic pulse_pps(input int high_cycles);
    int count_now;
    count_now = accepted;
    wait (accepted > count_now);
    core_cycles(4);
    pps_expected = gnss_timestamp;
    gnss_pps     = 1'b1;
    core_cycles(high_cycles);
    gnss_pps     = 1'b0;
  endtask

  task automatic check_pps(input string what);
    check_read(ADDR_PPS_TIME_LO, pps_expected[31:0], what);
    check_read(ADDR_PPS_TIME_HI, {1'b1, 15'h0, pps_expected[47:32]}, what);
  endtask

  // ===========================================================================
  // Interrupt output
  // ===========================================================================

  int core_reset_age    = 0;
  int fabric_release_age = 0;

  // irq_offset is 0 during a reset of either domain, once the core reset has
  // had time to cross
  always @(negedge hclk) begin
    core_reset_age = (rst_core_n === 1'b1) ? 0 : core_reset_age + 1;
    if (irq_checks && (hresetn === 1'b0 || core_reset_age > 4) && irq_offset !== 1'b0)
      fail($sformatf("irq_offset is not 0 during a reset (hresetn %b, core reset for %0d cycles)", hresetn, core_reset_age));
  end

  // The fabric domain leaves reset at the second or third hclk edge after
  // hresetn rises, and the interrupt then needs two synchronizer stages and
  // its output register, so irq_offset stays 0 for four cycles whatever the
  // core requests.
  always @(negedge hclk) begin
    fabric_release_age = (hresetn === 1'b1) ? fabric_release_age + 1 : 0;
    if (irq_checks && hresetn === 1'b1 && fabric_release_age <= 4 && irq_offset !== 1'b0)
      fail($sformatf("irq_offset is %b %0d cycles after the fabric reset", irq_offset, fabric_release_age));
  end

  // irq_offset must follow every enabled pending bit that a read has shown and
  // no write has cleared, and T, and may be high only while such a bit or T
  // can exist.
  always @(negedge hclk) begin
    if (!irq_checks || hresetn !== 1'b1 || rst_core_n !== 1'b1) begin
      irq_high_age = 0;
      irq_low_age  = 0;
    end else if ((known_pending & enable_model) != 0 || test_model) begin
      irq_low_age  = 0;
      irq_high_age = irq_high_age + 1;
      if (irq_high_age > IRQ_LATENCY && irq_offset !== 1'b1)
        fail($sformatf("irq_offset is %b with enabled pending bits 0x%08h and T %b", irq_offset,
                       known_pending & enable_model, test_model));
    end else if (pending_exact && (pending_upper & enable_upper) == 0 && !test_upper) begin
      irq_high_age = 0;
      irq_low_age  = irq_low_age + 1;
      if (irq_low_age > IRQ_LATENCY && irq_offset !== 1'b0)
        fail($sformatf("irq_offset is %b with no enabled pending bit", irq_offset));
    end else begin
      irq_high_age = 0;
      irq_low_age  = 0;
    end
  end

  task automatic read_pending(output logic [31:0] data);
    reg_read(ADDR_IRQ_PENDING, data);
    known_pending = data;
    pending_upper = data;
  endtask

  // ===========================================================================
  // Setup and expected contents
  // ===========================================================================

  logic [63:0] offset_config     [0:63];
  bit          offset_configured [0:63];
  logic [63:0] code_config       [0:63];

  task automatic apply_setup();
    logic [47:0] line;
    for (int index = 0; index < setup_count; index++) begin
      line = setup_lines[index];
      reg_write(line[47:32], line[31:0]);
      if (line[47:32] >= BASE_CFG_OFFSET && line[47:32] < BASE_CFG_OFFSET + 16'h0200) begin
        if (line[34])
          offset_config[line[40:35]][63:32] = line[31:0];
        else
          offset_config[line[40:35]][31:0] = line[31:0];
        offset_configured[line[40:35]] = 1'b1;
      end
      if (line[47:32] >= BASE_CFG_CODE && line[47:32] < BASE_CFG_CODE + 16'h0200) begin
        if (line[34])
          code_config[line[40:35]][63:32] = line[31:0];
        else
          code_config[line[40:35]][31:0] = line[31:0];
      end
    end
  endtask

  // Reads back every configuration word the setup wrote, low half first.
  task automatic verify_setup();
    logic [47:0] line;
    logic [15:0] address;
    logic [31:0] words   [0:255];
    bit          written [0:255];
    logic [63:0] data;
    int slot;
    for (int index = 0; index < 256; index++)
      written[index] = 1'b0;
    for (int index = 0; index < setup_count; index++) begin
      line    = setup_lines[index];
      address = line[47:32];
      if (address[15:9] == 7'h08 || address[15:9] == 7'h10) begin
        slot          = int'({address[13], address[8:2]});
        words[slot]   = line[31:0];
        written[slot] = 1'b1;
      end
    end
    for (int word = 0; word < 128; word++) begin
      if (!written[2 * word] && !written[2 * word + 1])
        continue;
      address = ((word >= 64) ? BASE_CFG_OFFSET : BASE_CFG_CODE) + 16'((word % 64) * 8);
      wide_read(address, -1, data);
      if (written[2 * word] && data[31:0] !== words[2 * word])
        fail($sformatf("setup read-back %s: 0x%08h, written 0x%08h", address_name(address),
                       data[31:0], words[2 * word]));
      if (written[2 * word + 1] && data[63:32] !== words[2 * word + 1])
        fail($sformatf("setup read-back %s: 0x%08h, written 0x%08h", address_name(address + 16'd4),
                       data[63:32], words[2 * word + 1]));
    end
  endtask

  // Checks that follow from the word formats alone, applied to the vectors.
  task automatic check_vector_formats();
    logic [15:0] address;
    logic [31:0] value;
    int results;
    int histories;
    results   = 0;
    histories = 0;
    for (int index = 0; index < expect_count; index++) begin
      address = expect_lines[index][47:32];
      value   = expect_lines[index][31:0];
      if (address[15:11] == 5'b01000) begin
        if (!address[2]) begin
          results = results + 1;
          if (value[31:25] != 7'h0)
            fail($sformatf("vector: %s has bits 31:25 set", address_name(address)));
        end else if (value[18:16] != address[5:3] || value[15:10] != 6'h0) begin
          fail($sformatf("vector: %s sequence 0x%04h does not fit its slot", address_name(address),
                         value[31:16]));
        end
      end
      if (address[15] && !address[2])
        histories = histories + 1;
      if (address[15] && address[2] && value[31:16] != 16'h0)
        fail($sformatf("vector: %s has bits above 47 set", address_name(address)));
    end
    if (test_name == "start_all" && (results != site_count || histories != 5 * site_count))
      fail($sformatf("vector: start_all expects %0d result and %0d history words, not %0d and %0d",
                     site_count, 5 * site_count, results, histories));
  endtask

  task automatic read_expected();
    logic [31:0] data;
    for (int index = 0; index < expect_count; index++) begin
      reg_read(expect_lines[index][47:32], data);
      observed[index] = data;
    end
  endtask

  // ===========================================================================
  // Collisions of wide accesses with dumps
  // ===========================================================================

  logic [63:0] first_pair      [0:MAX_LINES-1];
  bit          first_seen      [0:MAX_LINES-1];
  bit          final_seen      [0:MAX_LINES-1];
  logic [63:0] alternate_config [0:63];
  bit          alternate_used  [0:63];
  int          wide_targets    [0:MAX_LINES-1];
  int          toggle_sites    [0:63];
  int          toggle_count      = 0;
  int          wide_target_count = 0;
  int          torn_checks       = 0;
  int          offset_toggles    = 0;

  function automatic logic [31:0] sign_extend_offset(input logic [23:0] offset);
    return {{8{offset[23]}}, offset};
  endfunction

  // result low half for a record whose arrival gives the expected half under
  // the configured word, but which used the alternate word
  function automatic logic [31:0] alternate_result(input logic [31:0] expected_low, input int site);
    longint offset;
    longint arrival;
    longint other;
    longint tolerance;
    logic [31:0] low;
    offset    = longint'(signed'(sign_extend_offset(expected_low[23:0])));
    arrival   = (offset + longint'(offset_config[site][22:0])) % PHASE_PERIOD;
    if (arrival < 0)
      arrival = arrival + PHASE_PERIOD;
    other     = arrival - longint'(alternate_config[site][22:0]);
    if (other >= PHASE_HALF)
      other = other - PHASE_PERIOD;
    if (other < -PHASE_HALF)
      other = other + PHASE_PERIOD;
    tolerance = longint'(alternate_config[site][54:32]);
    low       = '0;
    low[23:0] = 24'(other);
    low[24]   = (other > tolerance) || (-other > tolerance);
    return low;
  endfunction

  task automatic prepare_wide_collisions();
    logic [15:0] address;
    longint tolerance;
    longint delta;
    for (int index = 0; index < expect_count; index++) begin
      address           = expect_lines[index][47:32];
      first_seen[index] = 1'b0;
      final_seen[index] = 1'b0;
      if (!address[2] && (address[15] || address[15:11] == 5'b01000) && index + 1 < expect_count
          && expect_lines[index + 1][47:32] == address + 16'd4) begin
        wide_targets[wide_target_count] = index;
        wide_target_count = wide_target_count + 1;
      end
    end
    for (int site = 0; site < 64; site++) begin
      alternate_used[site] = 1'b0;
      if (site >= site_count || !offset_configured[site])
        continue;
      tolerance = longint'(offset_config[site][54:32]);
      if (tolerance < 4)
        continue;
      delta = tolerance / 2 + 1;
      alternate_config[site]        = '0;
      alternate_config[site][22:0]  = 23'((longint'(offset_config[site][22:0]) + delta) % PHASE_PERIOD);
      alternate_config[site][54:32] = 23'h0;
      toggle_sites[toggle_count]    = site;
      toggle_count                  = toggle_count + 1;
    end
  endtask

  // Wide reads of words that dumps are writing, and wide rewrites of the
  // offset configuration that the offset unit is reading.
  task automatic collide_wide_accesses();
    int target;
    int site;
    logic [15:0] address;
    logic [63:0] pair;
    logic [63:0] expected;
    bit rewritten;
    while (!stream_done) begin
      if (random_below(3) == 0 && toggle_count > 0) begin
        site = toggle_sites[random_below(toggle_count)];
        alternate_used[site] = 1'b1;
        offset_toggles = offset_toggles + 1;
        wide_write(BASE_CFG_OFFSET + 16'(site * 8), alternate_config[site], random_below(30));
        hclk_cycles(random_below(20));
        wide_write(BASE_CFG_OFFSET + 16'(site * 8), offset_config[site], random_below(30));
      end else if (wide_target_count > 0) begin
        target   = wide_targets[random_below(wide_target_count)];
        address  = expect_lines[target][47:32];
        expected = {expect_lines[target + 1][31:0], expect_lines[target][31:0]};
        wide_read(address, random_below(12), pair);
        torn_checks = torn_checks + 1;
        if (!first_seen[target]) begin
          first_seen[target] = 1'b1;
          first_pair[target] = pair;
        end

        // a result made with the rewritten offset word is judged at the end
        rewritten = address[15:11] == 5'b01000 && pair[63:32] === expected[63:32]
                    && alternate_used[int'(address[10:6])];
        if (pair === expected)
          final_seen[target] = 1'b1;
        else if ((final_seen[target] || pair !== first_pair[target]) && !rewritten)
          fail($sformatf("wide read of %s during dumps returned 0x%016h: neither 0x%016h nor the earlier 0x%016h",
                         address_name(address), pair, expected, first_pair[target]));
      end
      hclk_cycles(random_below(3));
    end
  endtask

  // ===========================================================================
  // Interrupt run
  // ===========================================================================

  logic [31:0] cleared_bits = '0;
  int          irq_clears   = 0;

  function automatic int count_bits(input logic [31:0] value);
    int total;
    total = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      total = total + int'(value[bit_index]);
    return total;
  endfunction

  function automatic logic [31:0] lowest_bit(input logic [31:0] value);
    return value & (~value + 32'd1);
  endfunction

  // Clears the oldest pending bit while another stays set, as dumps set more.
  task automatic poll_interrupts();
    logic [31:0] pending;
    logic [31:0] target;
    while (!stream_done) begin
      hclk_cycles(5 + random_below(30));
      read_pending(pending);
      if (count_bits(pending & enable_model) >= 2) begin
        target       = lowest_bit(pending & enable_model);
        cleared_bits = cleared_bits | target;
        irq_clears   = irq_clears + 1;
        reg_write(ADDR_IRQ_PENDING, target);
      end
    end
  endtask

  function automatic logic [31:0] expected_value(input logic [15:0] address);
    for (int index = 0; index < expect_count; index++)
      if (expect_lines[index][47:32] == address)
        return expect_lines[index][31:0];
    return 'x;
  endfunction

  // Frame whose dump sets a site's pending bit, for a run of one dump per
  // site. A frame carries the flag of the sample two before it, so an armed
  // site starts two frames after the flagged sample and dumps 8190 - k0
  // frames later.
  function automatic int dump_frame(input int site);
    int flagged;
    flagged = -1;
    for (int index = 0; index < sample_count; index++)
      if (samples[index][32]) begin
        flagged = index;
        break;
      end
    if (flagged < 0)
      return -1;
    return flagged + 2 + 8190 - int'(code_config[site][38:26]);
  endfunction

  // frame cycle of a site's dump register: lane offset, two cycles a site,
  // and four cycles from the first read
  function automatic int dump_cycle(input int site);
    int offsets [0:7];
    offsets = '{0, 1, 8, 9, 4, 5, 12, 13};
    return offsets[site / 4] + 2 * (site % 4) + 4;
  endfunction

  // hclk edge at which irq_offset reaches a level, or -1.0 after a limit
  task automatic irq_edge(input logic level, output real edge_time);
    edge_time = -1.0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge hclk);
      if (irq_offset === level) begin
        edge_time = $realtime;
        break;
      end
    end
    #(DRIVE_DELAY);
  endtask

  task automatic clear_at_once(input logic [31:0] bits, output real issued);
    logic [31:0] data;
    int response;
    known_pending = known_pending & ~bits;
    cleared_bits  = cleared_bits | bits;
    irq_clears    = irq_clears + 1;
    issued        = $realtime;
    ahb_single(1'b1, ADDR_IRQ_PENDING, bits, 3'd2, 1'b1, data, response);
    pending_upper = pending_upper & ~bits;
    irq_low_age   = 0;
    if (response != RESP_OKAY)
      fail($sformatf("clear of IRQ_PENDING: %s", response_name(response)));
  endtask

  // The stream is stepped so that the latencies from a dump to irq_offset
  // rising and from a clear to irq_offset falling can be measured. A clear
  // of one pending bit is then timed to land just after the set of the next.
  task automatic irq_stream();
    logic [31:0] expected;
    logic [31:0] setup_enable;
    logic [31:0] pending;
    int order [0:2];
    int frame [0:2];
    int found;
    int low_run;
    int longest_low;
    real rise;
    real fall;
    real issued;
    real rise_latency;
    real fall_latency;
    real target;

    expected     = expected_value(ADDR_IRQ_PENDING);
    setup_enable = enable_model;
    found        = 0;
    for (int next_frame = 0; next_frame < sample_count && found < 3; next_frame++)
      for (int site = 0; site < site_count; site++)
        if (expected[site] && dump_frame(site) == next_frame && (found == 0 || frame[found - 1] < next_frame)) begin
          order[found] = site;
          frame[found] = next_frame;
          found        = found + 1;
          break;
        end
    if ($isunknown(expected) || found < 3) begin
      fail("irq: the vectors give fewer than three pending sites in separate frames");
      stream_case(0, sample_count);
      return;
    end
    reg_write(ADDR_IRQ_ENABLE, setup_enable | expected);

    // dump to irq_offset rising
    stream_case(0, frame[0] + 1);
    irq_edge(1'b1, rise);
    rise_latency = rise - accept_time;
    read_pending(pending);
    if (rise < 0.0 || !pending[order[0]])
      fail($sformatf("irq: site %0d not pending after its dump (IRQ_PENDING 0x%08h)", order[0], pending));

    // clear to irq_offset falling, with no other enabled bit pending
    clear_at_once(pending, issued);
    irq_edge(1'b0, fall);
    fall_latency = fall - issued;
    if (fall < 0.0)
      fail("irq: irq_offset did not fall after the last pending bit was cleared");

    // the second site's bit, cleared as the third site's bit is set
    stream_case(frame[0] + 1, frame[1] + 1);
    irq_edge(1'b1, rise);
    if (rise >= 0.0)
      rise_latency = rise - accept_time;
    read_pending(pending);
    if (!pending[order[1]])
      fail($sformatf("irq: site %0d not pending after its dump (IRQ_PENDING 0x%08h)", order[1], pending));
    stream_case(frame[1] + 1, frame[2]);
    longest_low = 0;
    fork
      stream_case(frame[2], frame[2] + 1);
      begin
        wait (accepted == frame[2] + 1);
        target = accept_time + rise_latency - fall_latency
                 + real'(dump_cycle(order[2]) - dump_cycle(order[1]) + IRQ_CLEAR_MARGIN) * core_period;
        if (target > $realtime)
          #(target - $realtime);
        clear_at_once(32'd1 << order[1], issued);
      end
      begin
        wait (accepted == frame[2] + 1);
        low_run = 0;
        repeat (60) begin
          @(posedge hclk);
          low_run = (irq_offset === 1'b1) ? 0 : low_run + 1;
          if (low_run > longest_low)
            longest_low = low_run;
        end
      end
    join
    read_pending(pending);
    $display("irq: rise %0.1f ns after a dump, fall %0.1f ns after a clear; clear of site %0d issued %0.1f ns after the sample of site %0d's dump, irq_offset low for %0d cycles",
             rise_latency, fall_latency, order[1], issued - accept_time, order[2], longest_low);
    if (!pending[order[2]] || pending[order[1]])
      fail($sformatf("irq: IRQ_PENDING 0x%08h after the clear of site %0d and the set of site %0d", pending,
                     order[1], order[2]));
    if (longest_low > 0)
      fail($sformatf("irq: irq_offset low for %0d cycles while a clear followed the next set", longest_low));

    // the rest, with clears of older bits as newer ones are set
    fork
      begin
        stream_case(frame[2] + 1, sample_count);
        stream_end();
        stream_done = 1'b1;
      end
      poll_interrupts();
    join
    reg_write(ADDR_IRQ_ENABLE, setup_enable);
  endtask

  task automatic finish_interrupts();
    logic [31:0] pending;
    logic [31:0] target;
    read_pending(pending);
    pending_exact = 1'b1;
    if (pending == 0) begin
      fail("irq: no pending bit is left to clear at the end of the stream");
      return;
    end
    reg_write(ADDR_IRQ_ENABLE, ~pending);
    hclk_cycles(3 * IRQ_LATENCY);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    hclk_cycles(3 * IRQ_LATENCY);
    while (pending != 0) begin
      target = lowest_bit(pending);
      reg_write(ADDR_IRQ_PENDING, target);
      pending = pending & ~target;
      hclk_cycles(random_below(2 * IRQ_LATENCY));
    end
    hclk_cycles(3 * IRQ_LATENCY);
    check_read(ADDR_IRQ_PENDING, 32'h0, "irq after clearing every bit");
    reg_write(ADDR_IRQ_PENDING, 32'hFFFF_FFFF);
    check_read(ADDR_IRQ_PENDING, 32'h0, "irq after a clear of nothing");
    $display("irq: %0d clears during the stream, %0d cleared bits", irq_clears, count_bits(cleared_bits));
  endtask

  // ===========================================================================
  // Comparison with the expected contents
  // ===========================================================================

  task automatic compare_expected();
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] alternate_sites;
    int site;
    int mismatches;
    mismatches      = 0;
    alternate_sites = '0;

    for (int index = 0; index < expect_count; index++) begin
      address  = expect_lines[index][47:32];
      expected = expect_lines[index][31:0];
      data     = observed[index];
      if (data === expected || address == ADDR_IRQ_PENDING)
        continue;
      site = int'(address[10:6]);
      if (test_name == "wide" && address[15:11] == 5'b01000 && !address[2] && alternate_used[site]
          && data === alternate_result(expected, site)) begin
        alternate_sites[site] = 1'b1;
        continue;
      end
      mismatches = mismatches + 1;
      fail($sformatf("%s read 0x%08h, expected 0x%08h", address_name(address), data, expected));
    end

    for (int index = 0; index < expect_count; index++) begin
      address  = expect_lines[index][47:32];
      expected = expect_lines[index][31:0];
      data     = observed[index];
      if (address != ADDR_IRQ_PENDING)
        continue;
      if (test_name == "irq") begin
        if ((data & ~expected) != 0 || ((expected & ~cleared_bits) & ~data) != 0) begin
          mismatches = mismatches + 1;
          fail($sformatf("IRQ_PENDING read 0x%08h, expected 0x%08h less cleared bits 0x%08h", data,
                         expected, cleared_bits));
        end
      end else if (test_name == "wide") begin
        if ((expected & ~data) != 0 || (data & ~(expected | alternate_sites)) != 0) begin
          mismatches = mismatches + 1;
          fail($sformatf("IRQ_PENDING read 0x%08h, expected 0x%08h with alternate sites 0x%08h", data,
                         expected, alternate_sites));
        end
      end else if (data !== expected) begin
        mismatches = mismatches + 1;
        fail($sformatf("IRQ_PENDING read 0x%08h, expected 0x%08h", data, expected));
      end
    end
    $display("compared %0d expected words, %0d mismatches", expect_count, mismatches);
    if (test_name == "wide")
      $display("wide: results of sites 0x%08h were made with a rewritten offset word", alternate_sites);
  endtask

  function automatic bit expects_address(input logic [15:0] address);
    for (int index = 0; index < expect_count; index++)
      if (expect_lines[index][47:32] == address)
        return 1'b1;
    return 1'b0;
  endfunction

  // One dump per code period: the records of a site fill its slots from 0
  // with sequence numbers 0, 1, 2 and so on.
  task automatic check_sequences();
    logic [15:0] address;
    int slots [0:SITES-1];
    int site;
    for (site = 0; site < SITES; site++)
      slots[site] = 0;
    for (int index = 0; index < expect_count; index++) begin
      address = expect_lines[index][47:32];
      if (address[15:11] != 5'b01000 || !address[2])
        continue;
      site = int'(address[10:6]);
      if (int'(address[5:3]) != slots[site] || int'(observed[index][31:16]) != slots[site])
        fail($sformatf("%s: sequence %0d where %0d was due", address_name(address), observed[index][31:16],
                       slots[site]));
      slots[site] = slots[site] + 1;
    end
    for (site = 0; site < SITES; site++)
      if (slots[site] != 0)
        $display("site %0d: %0d records in sequence", site, slots[site]);
  endtask

  // Offsets of a site must stay within one sample of each other and inside
  // their tolerance over every code period of the run.
  task automatic check_offsets_steady();
    logic [15:0] address;
    longint offset;
    longint lowest  [0:SITES-1];
    longint highest [0:SITES-1];
    int     records [0:SITES-1];
    int site;
    for (site = 0; site < SITES; site++)
      records[site] = 0;
    for (int index = 0; index < expect_count; index++) begin
      address = expect_lines[index][47:32];
      if (address[15:11] != 5'b01000 || address[2])
        continue;
      site   = int'(address[10:6]);
      offset = longint'(signed'(sign_extend_offset(observed[index][23:0])));
      if (observed[index][24])
        fail($sformatf("%s is out of tolerance (offset %0d)", address_name(address), offset));
      if (records[site] == 0 || offset < lowest[site])
        lowest[site] = offset;
      if (records[site] == 0 || offset > highest[site])
        highest[site] = offset;
      records[site] = records[site] + 1;
    end
    for (site = 0; site < SITES; site++) begin
      if (records[site] == 0)
        continue;
      $display("site %0d: %0d records, offsets %0d to %0d", site, records[site], lowest[site], highest[site]);
      if (highest[site] - lowest[site] > 1024)
        fail($sformatf("site %0d: offsets spread over %0d units", site, highest[site] - lowest[site]));
    end
  endtask

  // ===========================================================================
  // Runs from the reference model's vectors
  // ===========================================================================

  // Core cycles from the address phase of a SITE_START write to the start
  // offer, measured on the present bridge and configuration unit.
  localparam int START_LATENCY = 8;

  // A start of a site that dumps in the frame of sample R-1 is written
  // restart_delay cycles after that sample is accepted, so that it is taken
  // while the dump is in the delay-lock pipe. Any other start is offered one
  // cycle after the lane's first read of the site, so the lane must refuse it
  // until the site has left the evaluator. Where the next site of the lane
  // is active, its accumulation then holds the start for one more cycle.
  // With tvalid held the acceptances are exactly one frame apart, so a
  // negative delay is counted from the sample before.
  function automatic int start_delay(input logic [15:0] address, input logic [31:0] bits, input int point);
    int site;
    if (address != ADDR_SITE_START || count_bits(bits) != 1)
      return restart_delay;
    site = $clog2(bits);
    if (dump_frame(site) == point - 1)
      return restart_delay;
    return dump_cycle(site) - 4 + 1 - START_LATENCY;
  endfunction

  task automatic restart_sites();
    logic [31:0] data;
    logic [15:0] address;
    logic [31:0] bits;
    int response;
    int point;
    int delay;
    for (int index = 0; index < restart_count; index++) begin
      point   = restart_points[index];
      address = restart_lines[index][47:32];
      bits    = restart_lines[index][31:0];
      delay   = start_delay(address, bits, point);
      if (delay < 0) begin
        wait (accepted >= point - 1);
        core_cycles(FRAME_CYCLES + delay);
      end else begin
        wait (accepted >= point);
        core_cycles(delay);
      end
      ahb_single(1'b1, address, bits, 3'd2, 1'b1, data, response);
      if (response != RESP_OKAY)
        fail($sformatf("restart write of %s: %s", address_name(address), response_name(response)));
      $display("%0t restart write 0x%08h to %s, %0d cycles from the acceptance of sample %0d", $realtime, bits,
               address_name(address), delay, point - 1);
    end
  endtask

  task automatic run_case();
    logic [31:0] data;
    bit pps_wanted;

    load_case();
    for (int site = 0; site < 64; site++) begin
      offset_configured[site] = 1'b0;
      code_config[site]       = '0;
    end
    valid_gaps = (test_name == "carry" || test_name == "muted" || test_name == "wide");
    power_on_reset();
    irq_checks = 1'b1;
    identify();
    check_vector_formats();
    apply_setup();
    verify_setup();
    if (test_name == "wide")
      prepare_wide_collisions();

    // starts must be taken before the first flagged sample
    core_cycles(100);
    gnss_timestamp = time_origin;
    accepted       = 0;
    pps_wanted     = !expects_address(ADDR_PPS_TIME_LO) && !expects_address(ADDR_PPS_TIME_HI)
                     && sample_count > 8;

    fork
      begin
        if (test_name == "restart") begin
          fork
            stream_case(0, sample_count);
            restart_sites();
          join
        end else if (test_name == "irq") begin
          irq_stream();
        end else begin
          stream_case(0, sample_count);
        end
        stream_end();
        stream_done = 1'b1;
      end
      begin
        if (pps_wanted) begin
          wait (accepted >= sample_count / 2);
          pulse_pps(3);
        end
      end
      begin
        if (test_name == "wide")
          collide_wide_accesses();
      end
    join

    // drain the dump queue and the offset pipeline
    core_cycles(40 * FRAME_CYCLES);
    if (stream_transfers != sample_count || accepted != sample_count)
      fail($sformatf("%0d transfers on the stream for %0d samples", stream_transfers, sample_count));
    read_expected();
    compare_expected();

    if (pps_wanted)
      check_pps("timestamp capture");
    if (test_name == "workload") begin
      $display("FIGURE sample_interval_cycles %0d", longest_interval);
      if (stream_intervals < sample_count / 2)
        fail($sformatf("workload: only %0d intervals measured", stream_intervals));
      if (longest_interval > FRAME_CYCLES)
        fail($sformatf("workload: longest sample interval %0d cycles", longest_interval));
    end
    if (test_name == "start_all") begin
      reg_read(ADDR_QUEUE_PEAK, data);
      $display("FIGURE queue_peak %0d", data[3:0]);
      if (int'(data[3:0]) > queue_limit(lanes) || data[3:0] == 4'h0 || data[31:4] != 28'h0)
        fail($sformatf("start_all: QUEUE_PEAK 0x%08h", data));
      reg_write(ADDR_QUEUE_PEAK, random32());
      check_read(ADDR_QUEUE_PEAK, 32'h0, "queue peak after its clear");
    end
    if (test_name == "track" || test_name == "tswrap")
      check_offsets_steady();
    if (test_name == "carry")
      check_sequences();
    if (test_name == "tswrap" && !expects_address(ADDR_WRAP_CORRECTION))
      check_read(ADDR_WRAP_CORRECTION, 32'(WRAP_STEP), "wrap correction after the timestamp wrap");
    if (test_name == "wide") begin
      $display("wide: %0d pair reads checked, %0d offset word rewrites", torn_checks, offset_toggles);
      for (int site = 0; site < site_count; site++)
        if (offset_configured[site])
          wide_write(BASE_CFG_OFFSET + 16'(site * 8), offset_config[site], -1);
    end

    // the interrupt follows the final pending and enable bits
    reg_read(ADDR_IRQ_ENABLE, data);
    enable_model = data;
    enable_upper = data;
    read_pending(data);
    pending_exact = 1'b1;
    hclk_cycles(3 * IRQ_LATENCY);
    if (test_name == "irq")
      finish_interrupts();
  endtask

  // ===========================================================================
  // Reset run
  // ===========================================================================

  int first_access_errors = 0;
  int first_accesses      = 0;
  int cut_off_done        = 0;
  int cut_off_kept        = 0;

  // Every site with k0 = 8190, so a flagged sample makes all of them dump.
  task automatic prepare_sites();
    logic [63:0] word;
    logic [63:0] offset_word;
    for (int site = 0; site < site_count; site++) begin
      word         = '0;
      word[12:0]   = 13'(random32()) | 13'h1;
      word[25:13]  = 13'(random32()) | 13'h1;
      word[38:26]  = 13'd8190;
      word[48:39]  = 10'(random32());
      word[49]     = 1'b1;
      wide_write(BASE_CFG_CODE + 16'(site * 8), word, -1);
      offset_word        = '0;
      offset_word[22:0]  = 23'(random32() % 32'(PHASE_PERIOD));
      offset_word[54:32] = 23'(random32());
      wide_write(BASE_CFG_OFFSET + 16'(site * 8), offset_word, -1);
    end
    reg_write(ADDR_LOOP_GAIN, random32());
    reg_write(ADDR_IRQ_ENABLE, random32());
  endtask

  task automatic register_checks();
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] readback;
    logic [15:0] address;
    logic [15:0] read_only [0:10];
    logic [15:0] unmapped  [0:11];

    check_read(ADDR_ID, id_value, "identification");
    check_read(ADDR_SITE_START, 32'h0, "write-only register");
    check_read(ADDR_SITE_ACTIVE, 32'h0, "sites after reset");
    check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits after reset");
    check_read(ADDR_QUEUE_PEAK, 32'h0, "queue peak after reset");
    check_read(ADDR_IRQ_PERSIST, 32'h0, "persistence after reset");
    reg_read(ADDR_PPS_TIME_HI, data);
    if (data[31])
      fail("PPS_TIME_HI shows a pulse before any was sent");

    // read-only locations and windows
    read_only = '{ADDR_ID, ADDR_SITE_ACTIVE, ADDR_PPS_TIME_LO, ADDR_PPS_TIME_HI, BASE_RESULT,
                  BASE_RESULT + 16'h07FC, 16'h8000, 16'h8804, 16'h9010, 16'h9800, 16'hA7FC};
    foreach (read_only[index])
      expect_error(1'b1, read_only[index], 3'd2, "read-only");
    check_read(ADDR_ID, id_value, "identification after a refused write");

    // unmapped addresses
    unmapped = '{16'h002C, 16'h0100, 16'h0FFC, 16'h1200, 16'h1FFC, 16'h2200, 16'h3000,
                 16'h4800, 16'h7FFC, 16'hA800, 16'hC000, 16'hFFFC};
    foreach (unmapped[index]) begin
      expect_error(1'b0, unmapped[index], 3'd2, "unmapped");
      expect_error(1'b1, unmapped[index], 3'd2, "unmapped");
    end

    // sizes other than a word
    expect_error(1'b0, ADDR_ID, 3'd0, "byte");
    expect_error(1'b0, ADDR_ID, 3'd1, "halfword");
    expect_error(1'b0, ADDR_LOOP_GAIN, 3'd3, "doubleword");
    reg_write(ADDR_LOOP_GAIN, 32'h1234_5678);
    expect_error(1'b1, ADDR_LOOP_GAIN, 3'd1, "halfword");
    expect_error(1'b1, BASE_CFG_CODE + 16'h0100, 3'd0, "byte");
    check_read(ADDR_LOOP_GAIN, 32'h1234_5678, "loop gain after a refused halfword write");

    // read-write registers
    data = random32();
    reg_write(ADDR_LOOP_GAIN, data);
    check_read(ADDR_LOOP_GAIN, data, "loop gain");
    data = random32();
    reg_write(ADDR_IRQ_ENABLE, data);
    check_read(ADDR_IRQ_ENABLE, site_bits(data), "interrupt enable");
    reg_write(ADDR_SITE_START, ~site_bits(32'hFFFF_FFFF));
    check_read(ADDR_SITE_ACTIVE, 32'h0, "start of sites that do not exist");
    reg_write(ADDR_IRQ_PENDING, 32'hFFFF_FFFF);
    check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits after a clear of nothing");
    reg_write(ADDR_WRAP_CORRECTION, 32'h0000_1FFF);
    check_read(ADDR_WRAP_CORRECTION, 32'h0, "wrap correction written with 8191");
    reg_write(ADDR_WRAP_CORRECTION, 32'hFFFF_2005);
    check_read(ADDR_WRAP_CORRECTION, 32'h5, "wrap correction written with 0xFFFF2005");
    reg_write(ADDR_WRAP_CORRECTION, 32'd8190);
    check_read(ADDR_WRAP_CORRECTION, 32'd8190, "wrap correction written with 8190");
    reg_write(ADDR_WRAP_CORRECTION, 32'h0);
    reg_write(ADDR_QUEUE_PEAK, 32'h0);
    check_read(ADDR_QUEUE_PEAK, 32'h0, "queue peak after its clear");
    data = random32();
    reg_write(ADDR_IRQ_PERSIST, data);
    check_read(ADDR_IRQ_PERSIST, {data[31], 29'h0, data[1:0]}, "persistence and interrupt test");
    reg_write(ADDR_IRQ_PERSIST, 32'h0);
    reg_write(ADDR_SITE_START, 32'h0);

    // configuration windows, every bit of a word, low half then high half
    for (int trial = 0; trial < 6; trial++) begin
      address = ((trial % 2 == 0) ? BASE_CFG_CODE : BASE_CFG_OFFSET) + 16'(random_below(64) * 8);
      word    = random64();
      wide_write(address, word, random_below(6));
      wide_read(address, random_below(6), readback);
      if (readback !== word)
        fail($sformatf("%s read back 0x%016h, written 0x%016h", address_name(address), readback, word));
    end
  endtask

  task automatic pps_checks();
    pulse_pps(3);
    check_pps("first timestamp capture");
    pulse_pps(60);
    check_pps("timestamp capture held over acceptances");
    pulse_pps(1);
    check_pps("one-cycle timestamp capture");
  endtask

  // Waits for the fabric to see the core out of reset, reading ID until OKAY.
  task automatic settle_after_reset(input string what);
    logic [31:0] data;
    int response;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb_single(1'b0, ADDR_ID, 32'h0, 3'd2, 1'b0, data, response);
      if (response == RESP_OKAY) begin
        if (data[31:16] !== ID_MARK || data[7:0] !== ID_VERSION || (first_accesses > 1 && data !== id_value))
          fail($sformatf("%s: ID read 0x%08h", what, data));
        return;
      end
    end
    fail($sformatf("%s: still ERROR after 20 reads", what));
  endtask

  task automatic release_time_check(input real released, input string what, input int response);
    if (response == RESP_ERROR) begin
      first_access_errors = first_access_errors + 1;
      if ($realtime - released > 8.0 * hclk_period)
        fail($sformatf("%s: ERROR %0.1f ns after the reset ended", what, $realtime - released));
    end else if (response != RESP_OKAY) begin
      fail($sformatf("%s: %s", what, response_name(response)));
    end
  endtask

  // The access in the first cycle after a reset: a read of ID, or a write
  // that is read back. ERROR is allowed only while the core is seen in reset.
  // At power-on it is the read, because ID gives the site count.
  task automatic first_access(input bit immediate, input real released, input string what,
                              input bit read_only);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    int response;
    first_accesses = first_accesses + 1;
    if (read_only || random_below(2) == 0) begin
      ahb_single(1'b0, ADDR_ID, 32'h0, 3'd2, immediate, data, response);
      release_time_check(released, what, response);
      if (response == RESP_OKAY && (data[31:16] !== ID_MARK || data[7:0] !== ID_VERSION))
        fail($sformatf("%s: first read of ID returned 0x%08h", what, data));
    end else begin
      value = random32();
      previous     = enable_model;
      enable_model = enable_model & value;
      enable_upper = enable_upper | value;
      ahb_single(1'b1, ADDR_IRQ_ENABLE, value, 3'd2, immediate, data, response);
      release_time_check(released, what, response);
      settle_after_reset(what);
      if (response == RESP_OKAY) begin
        enable_model = site_bits(value);
        check_read(ADDR_IRQ_ENABLE, site_bits(value), {what, ": first write"});
      end else begin
        check_read(ADDR_IRQ_ENABLE, previous, {what, ": refused first write"});
        enable_model = previous;
      end
      enable_upper = enable_model;
    end
  endtask

  // One access cut off by a reset at a swept point of its handshake.
  task automatic cut_off(input int kind, input int step);
    int access;
    int word_index;
    logic [15:0] address;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] readback;
    logic [31:0] register_old;
    int response_low;
    int response_high;
    real delay;
    real core_length;
    real fabric_length;
    real core_lead;
    real released;
    bit burst;
    string what;

    access     = step % 3;
    word_index = 40 + (step % 24);
    burst      = (step % 4 == 3);
    address    = ((access == 1) ? BASE_CFG_CODE : BASE_CFG_OFFSET) + 16'(word_index * 8);
    what       = $sformatf("%s reset, step %0d", kind == RESET_FABRIC ? "fabric" : kind == RESET_CORE ? "core" : "both",
                           step);

    // known state
    old_value = random64();
    new_value = random64();
    if (access == 2) begin
      register_old = random32();
      reg_write(ADDR_LOOP_GAIN, register_old);
    end else begin
      wide_write(address, old_value, -1);
    end
    if (burst) begin
      reg_write(ADDR_SITE_START, 32'hFFFF_FFFF);
      flag_request = 1'b1;
      wait (flag_request == 1'b0);
    end

    delay         = real'(step) * 4.93 + real'(random_below(100)) / 100.0;
    core_length   = (step % 5 == 4) ? core_minimum + real'(random_below(40)) : core_minimum;
    fabric_length = (step % 5 == 4) ? fabric_minimum + real'(random_below(40)) : fabric_minimum;
    core_lead     = (random_below(3) == 0) ? 0.0 : real'(random_below(61)) - 30.0;
    released      = 0.0;

    fork
      begin
        if (access == 0) begin
          ahb_wide(1'b1, address, new_value, random_below(3), 1'b0, readback, response_low, response_high);
        end else if (access == 1) begin
          ahb_wide(1'b0, address, 64'h0, random_below(3), 1'b0, readback, response_low, response_high);
          if (response_low == RESP_OKAY && readback[31:0] !== old_value[31:0])
            fail($sformatf("%s: cut-off read of %s returned 0x%08h, stored 0x%08h", what,
                           address_name(address), readback[31:0], old_value[31:0]));
          if (response_low == RESP_OKAY && response_high == RESP_OKAY && kind == RESET_FABRIC
              && readback[63:32] !== old_value[63:32])
            fail($sformatf("%s: cut-off read of %s returned 0x%08h, stored 0x%08h", what,
                           address_name(address + 16'd4), readback[63:32], old_value[63:32]));
        end else begin
          ahb_single(1'b1, ADDR_LOOP_GAIN, new_value[31:0], 3'd2, 1'b0, readback[31:0], response_low);
        end
      end
      begin
        #(delay);
        if (kind == RESET_FABRIC) begin
          assert_fabric_reset();
          #(fabric_length);
          hresetn = 1'b1;
        end else if (kind == RESET_CORE) begin
          assert_core_reset();
          #(core_length);
          rst_core_n = 1'b1;
        end else begin
          fork
            begin
              if (core_lead < 0.0)
                #(-core_lead);
              assert_core_reset();
              #(core_length);
              rst_core_n = 1'b1;
            end
            begin
              if (core_lead > 0.0)
                #(core_lead);
              assert_fabric_reset();
              #(fabric_length);
              hresetn = 1'b1;
            end
          join
        end
        released = $realtime;
      end
    join

    // an access at once after the reset, then the outcome
    first_access(1'b1, released, what, 1'b0);
    settle_after_reset(what);
    if (access == 2) begin
      reg_read(ADDR_LOOP_GAIN, readback[31:0]);
      if (kind == RESET_FABRIC ? (readback[31:0] !== register_old && readback[31:0] !== new_value[31:0])
                               : (readback[31:0] !== 32'h0 && readback[31:0] !== new_value[31:0]))
        fail($sformatf("%s: cut-off write left LOOP_GAIN 0x%08h (before 0x%08h, written 0x%08h)", what,
                       readback[31:0], register_old, new_value[31:0]));
    end else begin
      wide_read(address, -1, readback);
      if (access == 0 && readback === new_value)
        cut_off_done = cut_off_done + 1;
      else if (readback === old_value)
        cut_off_kept = cut_off_kept + 1;
      else
        fail($sformatf("%s: %s holds 0x%016h, neither 0x%016h nor 0x%016h", what, address_name(address),
                       readback, old_value, new_value));
    end
    if (kind != RESET_FABRIC) begin
      check_read(ADDR_SITE_ACTIVE, 32'h0, {what, ": sites after a core reset"});
      check_read(ADDR_IRQ_PENDING, 32'h0, {what, ": pending bits after a core reset"});
    end
    hclk_cycles(random_below(4));
  endtask

  // A fabric reset in the first or second cycle of an ERROR response. The
  // slave must drive hresp 0 during the reset and after it.
  task automatic error_cut_off(input int error_cycle);
    logic [31:0] data;
    int response;
    int cycles;
    bit seen;
    string what;
    what = $sformatf("fabric reset in cycle %0d of an ERROR response", error_cycle + 1);
    seen = 1'b0;
    fork
      ahb_single(1'b0, 16'h0100, 32'h0, 3'd2, 1'b0, data, response);
      begin
        for (cycles = 0; cycles < 100 && !seen; cycles++) begin
          @(negedge hclk);
          #0.01;
          seen = (hresp_seen === 1'b1 && hready_seen === 1'b0);
        end
        if (seen && error_cycle > 0) begin
          @(negedge hclk);
          #0.01;
        end
        assert_fabric_reset();
        #(fabric_minimum);
        hresetn = 1'b1;
      end
    join
    if (!seen)
      fail({what, ": no ERROR response to an unmapped read"});
    hclk_cycles(3);
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1)
      fail($sformatf("%s: hresp %b, hreadyout %b after the reset", what, ahb_hresp, ahb_hreadyout));
    check_read(ADDR_ID, id_value, what);
  endtask

  // A fabric reset while irq_offset is high. The interrupt must fall during
  // the reset, stay low until the synchronizer has been refilled and then
  // follow the pending bits again.
  task automatic irq_fabric_reset();
    logic [31:0] pending;
    logic [31:0] enable;
    enable = enable_model;
    reg_write(ADDR_SITE_START, 32'hFFFF_FFFF);
    flag_request = 1'b1;
    wait (flag_request == 1'b0);
    core_cycles(6 * FRAME_CYCLES);
    read_pending(pending);
    if (pending == 0) begin
      fail("irq before a fabric reset: no site is pending");
      return;
    end
    reg_write(ADDR_IRQ_ENABLE, pending);
    hclk_cycles(3 * IRQ_LATENCY);
    if (irq_offset !== 1'b1)
      fail($sformatf("irq_offset is %b before a fabric reset with pending bits 0x%08h", irq_offset, pending));
    #(real'(random_below(100)) / 10.0);
    assert_fabric_reset();
    #(fabric_minimum);
    hresetn = 1'b1;
    hclk_cycles(3 * IRQ_LATENCY);
    if (irq_offset !== 1'b1)
      fail("irq_offset did not rise again after a fabric reset");
    reg_write(ADDR_IRQ_ENABLE, enable);
  endtask

  // A fabric reset while the core half performs a wide read's SRAM access,
  // swept in steps of 1.5 ns from the address phase. The read that follows
  // must return its own word, never the cut-off one.
  task automatic taken_read_cut_off(input int step);
    logic [63:0] cut_word;
    logic [63:0] next_word;
    logic [63:0] readback;
    logic [31:0] data;
    int response_low;
    int response_high;
    int response;
    real delay;
    string what;
    what      = $sformatf("fabric reset during a taken SRAM read, step %0d", step);
    cut_word  = random64();
    next_word = ~cut_word;
    wide_write(BASE_CFG_CODE + 16'h0160, cut_word, -1);
    wide_write(BASE_CFG_OFFSET + 16'h0168, next_word, -1);
    delay = 10.37 + 1.5 * real'(step);
    fork
      ahb_wide(1'b0, BASE_CFG_CODE + 16'h0160, 64'h0, 0, 1'b0, readback, response_low, response_high);
      begin
        @(posedge hclk);
        while (!(ahb_hsel === 1'b1 && ahb_htrans === 2'b10))
          @(posedge hclk);
        #(delay);
        assert_fabric_reset();
        #(fabric_minimum);
        hresetn = 1'b1;
      end
    join
    hclk_cycles(3);
    ahb_single(1'b0, BASE_CFG_OFFSET + 16'h0168, 32'h0, 3'd2, 1'b1, data, response);
    if (response != RESP_OKAY || data !== next_word[31:0])
      fail($sformatf("%s: next read of %s gave %s 0x%08h, stored 0x%08h", what,
                     address_name(BASE_CFG_OFFSET + 16'h0168), response_name(response), data, next_word[31:0]));
    check_read(BASE_CFG_OFFSET + 16'h016C, next_word[63:32], what);
  endtask

  // A long core reset: every access is refused and nothing is written.
  task automatic long_core_reset();
    logic [63:0] old_value;
    logic [63:0] readback;
    logic [31:0] data;
    int response_low;
    int response_high;
    int response;
    real released;
    old_value = random64();
    wide_write(BASE_CFG_OFFSET + 16'h01F0, old_value, -1);
    @(posedge clk_core);
    #(core_period * 0.37);
    assert_core_reset();
    hclk_cycles(4);
    ahb_single(1'b0, ADDR_ID, 32'h0, 3'd2, 1'b0, data, response);
    if (response != RESP_ERROR)
      fail($sformatf("core in reset: read of ID answered %s", response_name(response)));
    ahb_wide(1'b1, BASE_CFG_OFFSET + 16'h01F0, ~old_value, 0, 1'b0, readback, response_low, response_high);
    if (response_low != RESP_ERROR || response_high != RESP_ERROR)
      fail("core in reset: wide write not refused");
    ahb_wide(1'b0, BASE_CFG_CODE + 16'h01F0, 64'h0, 1, 1'b0, readback, response_low, response_high);
    if (response_low != RESP_ERROR || response_high != RESP_ERROR)
      fail("core in reset: wide read not refused");
    ahb_single(1'b1, ADDR_LOOP_GAIN, random32(), 3'd2, 1'b0, data, response);
    if (response != RESP_ERROR)
      fail($sformatf("core in reset: write of LOOP_GAIN answered %s", response_name(response)));
    core_cycles(10);
    rst_core_n = 1'b1;
    released = $realtime;
    first_access(1'b1, released, "long core reset", 1'b0);
    settle_after_reset("long core reset");
    wide_read(BASE_CFG_OFFSET + 16'h01F0, -1, readback);
    if (readback !== old_value)
      fail($sformatf("write refused in core reset changed the word to 0x%016h", readback));
  endtask

  // Test mode passes both resets straight to the flops; the block must still
  // reset and answer.
  task automatic test_mode_resets();
    assert_core_reset();
    assert_fabric_reset();
    core_cycles(8);
    test_mode = 1'b1;
    core_cycles(8);
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    hclk_cycles(6);
    settle_after_reset("test mode");
    check_read(ADDR_SITE_ACTIVE, 32'h0, "test mode reset");
    reg_write(ADDR_LOOP_GAIN, 32'hA5A5_5A5A);
    check_read(ADDR_LOOP_GAIN, 32'hA5A5_5A5A, "test mode");
    core_cycles(3 * FRAME_CYCLES);
    assert_core_reset();
    assert_fabric_reset();
    core_cycles(8);
    test_mode = 1'b0;
    core_cycles(8);
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    hclk_cycles(6);
    settle_after_reset("back from test mode");
  endtask

  task automatic run_resets();
    int steps;
    logic [31:0] upper;
    steps = 48;
    upper = random32();
    time_origin = {upper[15:0], random32()};
    power_on_reset_with_access();
    identify();
    irq_checks = 1'b1;
    valid_gaps = (seed % 2 == 0);

    fork
      stream_random();
    join_none

    register_checks();
    pps_checks();
    prepare_sites();
    reg_write(ADDR_SITE_START, 32'hFFFF_FFFF);
    flag_request = 1'b1;
    wait (flag_request == 1'b0);

    for (int kind = RESET_FABRIC; kind <= RESET_BOTH; kind++)
      for (int step = 0; step < steps; step++)
        cut_off(kind, step);
    error_cut_off(0);
    error_cut_off(1);
    irq_fabric_reset();
    for (int step = 0; step < 40; step++)
      taken_read_cut_off(step);
    long_core_reset();
    pps_checks();
    test_mode_resets();

    stream_stop = 1'b1;
    core_cycles(2 * FRAME_CYCLES);
    $display("resets: %0d first accesses after a reset, %0d answered ERROR; cut-off writes done %0d, not done %0d",
             first_accesses, first_access_errors, cut_off_done, cut_off_kept);
  endtask

  // power-on reset whose last release is followed at once by an access
  task automatic power_on_reset_with_access();
    real released;
    core_minimum   = 4.0 * core_period + 0.05;
    fabric_minimum = 2.0 * hclk_period + 0.2;
    #(40.0 + real'(random_below(40)));
    if (seed % 2 == 0) begin
      rst_core_n = 1'b1;
      hclk_cycles(10);
      #(hclk_period * (0.1 + real'(random_below(80)) / 100.0));
      hresetn  = 1'b1;
      released = $realtime;
      first_access(1'b1, released, "power-on, fabric released last", 1'b1);
    end else begin
      hresetn = 1'b1;
      hclk_cycles(4);
      #(real'(random_below(100)) / 10.0);
      rst_core_n = 1'b1;
      released   = $realtime;
      first_access(1'b1, released, "power-on, core released last", 1'b1);
    end
    settle_after_reset("power-on");
  endtask

  // ===========================================================================
  // Persistence run
  // ===========================================================================

  // Sites 0 to 15 are those of pipe 0, which exist at every lane count and
  // give at most one record per cycle.
  localparam int PERSIST_SITES  = 16;
  localparam int PERSIST_CHAIN  = 5;
  localparam int CODE_PERIOD    = 8191;

  // A tolerance of 0 puts every nonzero offset out of tolerance, and one
  // above P/2 keeps every offset inside.
  localparam logic [22:0] TOLERANCE_OUT = 23'h00_0000;
  localparam logic [22:0] TOLERANCE_IN  = 23'h7F_FFFF;

  // Out-of-tolerance pattern of each site's five chained records, the first
  // record in the leftmost bit.
  localparam logic [4:0] CHAIN_PATTERN [0:PERSIST_SITES-1] = '{
    5'b11111, 5'b01111, 5'b11011, 5'b10111, 5'b11101, 5'b00111, 5'b11110, 5'b01011,
    5'b11111, 5'b10101, 5'b01101, 5'b11001, 5'b00011, 5'b11100, 5'b10011, 5'b01111
  };

  // P in force for each record of the chain
  localparam int CHAIN_PERSIST [0:PERSIST_CHAIN-1] = '{0, 1, 2, 3, 1};

  // restarted between the second and third records, with the new run's first
  // record in the frame of the third
  localparam logic [15:0] CHAIN_RESTARTED = 16'h2100;
  localparam int          RESTART_LEAD    = 1000;

  // frames from a burst until its records are read, and between the aimed
  // bursts, which repeats the phase of hclk against the burst exactly
  localparam int BURST_DRAIN    = 40;
  localparam int REPLAY_FRAMES  = 200;

  // Aim of a write into a burst, in records after the first. The measured
  // latencies land it about three records earlier, near the middle.
  localparam real AIM_RECORD    = 10.5;

  int          persist_level = 0;
  bit          persist_test  = 1'b0;
  int          chain_count   [0:PERSIST_SITES-1];
  int          record_seq    [0:PERSIST_SITES-1];
  logic [31:0] slot_low      [0:PERSIST_SITES-1][0:7];
  bit          slot_read     [0:PERSIST_SITES-1][0:7];
  logic [22:0] site_expected [0:PERSIST_SITES-1];
  logic [15:0] burst_flags   = '0;
  logic [15:0] burst_made    = '0;
  int          dump_order    [0:PERSIST_SITES-1];
  int          dump_rank     [0:PERSIST_SITES-1];
  real         aim_delay     = 0.0;
  int          persist_records = 0;

  // sites of pipe 0 from position `first` on in dump order
  function automatic logic [15:0] order_suffix(input int first);
    logic [15:0] bits;
    bits = '0;
    for (int rank = 0; rank < PERSIST_SITES; rank++)
      if (rank >= first)
        bits[dump_order[rank]] = 1'b1;
    return bits;
  endfunction

  task automatic persist_order();
    int cycle_site [0:31];
    int rank;
    for (int cycle = 0; cycle < 32; cycle++)
      cycle_site[cycle] = -1;
    for (int site = 0; site < PERSIST_SITES; site++)
      cycle_site[dump_cycle(site)] = site;
    rank = 0;
    for (int cycle = 0; cycle < 32; cycle++)
      if (cycle_site[cycle] >= 0) begin
        dump_order[rank]             = cycle_site[cycle];
        dump_rank[cycle_site[cycle]] = rank;
        rank = rank + 1;
      end
  endtask

  // P with the run's T, which is 0 until the interrupt test part
  task automatic write_persist(input int level, input string what);
    logic [31:0] data;
    data = random32();
    data[1:0] = 2'(level);
    data[31]  = persist_test;
    reg_write(ADDR_IRQ_PERSIST, data);
    persist_level = level;
    check_read(ADDR_IRQ_PERSIST, {persist_test, 29'h0, 2'(level)}, what);
  endtask

  // Code word of a site: enabled, fine delay d0, starting chip k0.
  task automatic write_code(input int site, input int k0);
    logic [63:0] word;
    word        = '0;
    word[12:0]  = 13'(random32()) | 13'h1;
    word[25:13] = 13'(random32()) | 13'h1;
    word[38:26] = 13'(k0);
    word[48:39] = 10'(random32());
    word[49]    = 1'b1;
    wide_write(BASE_CFG_CODE + 16'(site * 8), word, -1);
  endtask

  // Tolerance of every site for its next record, read back between records
  // so that the offset unit's configuration read sees other words too.
  task automatic write_tolerances(input logic [15:0] out_of_tolerance);
    logic [63:0] word;
    logic [63:0] readback;
    for (int site = 0; site < PERSIST_SITES; site++) begin
      word        = '0;
      word[22:0]  = site_expected[site];
      word[54:32] = out_of_tolerance[site] ? TOLERANCE_OUT : TOLERANCE_IN;
      wide_write(BASE_CFG_OFFSET + 16'(site * 8), word, -1);
    end
    for (int site = 0; site < PERSIST_SITES; site++) begin
      word        = '0;
      word[22:0]  = site_expected[site];
      word[54:32] = out_of_tolerance[site] ? TOLERANCE_OUT : TOLERANCE_IN;
      wide_read(BASE_CFG_OFFSET + 16'(site * 8), -1, readback);
      if (readback !== word)
        fail($sformatf("%s read back 0x%016h, written 0x%016h", address_name(BASE_CFG_OFFSET + 16'(site * 8)),
                       readback, word));
    end
  endtask

  function automatic logic [15:0] chain_flags(input int record);
    logic [15:0] bits;
    for (int site = 0; site < PERSIST_SITES; site++)
      bits[site] = CHAIN_PATTERN[site][PERSIST_CHAIN - 1 - record];
    return bits;
  endfunction

  // Flag on sample `index`, which must not have been presented yet.
  task automatic flag_sample(input int index, input string what);
    if (accepted >= index) begin
      fail($sformatf("%s: sample %0d for the flag has passed (%0d accepted)", what, index, accepted));
      index = accepted + 1;
    end
    wait (accepted == index);
    flag_request = 1'b1;
    wait (flag_request == 1'b0);
    if (flagged_sample != index)
      fail($sformatf("%s: flag went with sample %0d, not %0d", what, flagged_sample, index));
  endtask

  task automatic wait_frame(input int frame, input string what);
    if (accepted > frame + 1)
      fail($sformatf("%s: frame %0d has passed (%0d accepted)", what, frame, accepted));
    wait (accepted >= frame + 1);
  endtask

  // SITE_START of some sites, then their first frame with the flag. A start
  // clears the site's count.
  task automatic restart_persist_sites(input logic [15:0] sites, input int flag_index, input string what);
    logic [31:0] active;
    reg_read(ADDR_SITE_ACTIVE, active);
    reg_write(ADDR_SITE_START, {16'h0, sites});
    for (int site = 0; site < PERSIST_SITES; site++)
      if (sites[site]) begin
        chain_count[site] = 0;
        record_seq[site]  = 0;
      end
    core_cycles(12 * FRAME_CYCLES);
    check_read(ADDR_SITE_ACTIVE, active & ~{16'h0, sites}, {what, ": sites armed before the flag"});
    flag_sample(flag_index, what);
  endtask

  // Reads the result word of each site's expected record. A record counts as
  // made when its sequence number is due and its low half is new in the
  // slot; the low half gives the record's own out-of-tolerance flag.
  task automatic read_burst(input logic [15:0] sites, input string what);
    logic [63:0] word;
    int slot;
    burst_flags = '0;
    burst_made  = '0;
    for (int site = 0; site < PERSIST_SITES; site++) begin
      if (!sites[site])
        continue;
      slot = record_seq[site] % 8;
      wide_read(BASE_RESULT + 16'((8 * site + slot) * 8), -1, word);
      if (word[63:48] !== 16'(record_seq[site]) || (slot_read[site][slot] && word[31:0] === slot_low[site][slot])) begin
        fail($sformatf("%s: no record %0d of site %0d (%s holds 0x%016h)", what, record_seq[site], site,
                       address_name(BASE_RESULT + 16'((8 * site + slot) * 8)), word));
        continue;
      end
      slot_low[site][slot]  = word[31:0];
      slot_read[site][slot] = 1'b1;
      record_seq[site]      = record_seq[site] + 1;
      burst_made[site]      = 1'b1;
      burst_flags[site]     = word[24];
      persist_records       = persist_records + 1;
    end
  endtask

  // One record of each made site, judged with the site's count before it
  function automatic logic [15:0] judge_burst(input int level);
    logic [15:0] sets;
    sets = '0;
    for (int site = 0; site < PERSIST_SITES; site++) begin
      if (!burst_made[site])
        continue;
      sets[site] = burst_flags[site] && chain_count[site] >= level;
      if (burst_flags[site])
        chain_count[site] = (chain_count[site] < 3) ? chain_count[site] + 1 : 3;
      else
        chain_count[site] = 0;
    end
    return sets;
  endfunction

  // IRQ_PENDING against the bits the records must have set, then a clear
  task automatic check_pending(input logic [15:0] expected, input string what);
    logic [31:0] pending;
    read_pending(pending);
    if (pending !== {16'h0, expected})
      fail($sformatf("%s: IRQ_PENDING 0x%08h, expected 0x%08h (P = %0d)", what, pending, {16'h0, expected},
                     persist_level));
    reg_write(ADDR_IRQ_PENDING, 32'hFFFF_FFFF);
  endtask

  // A write issued at a fixed delay after the acceptance that launches a
  // burst's frame.
  task automatic aimed_write(input int frame, input logic [15:0] address, input logic [31:0] data,
                             input string what);
    logic [31:0] ignored;
    int response;
    real target;
    wait_frame(frame, what);
    wait (accepted >= frame + 1);
    target = accept_time + aim_delay;
    if (accepted != frame + 1 || target <= $realtime)
      fail($sformatf("%s: write could not be aimed at frame %0d", what, frame));
    else
      #(target - $realtime);
    ahb_single(1'b1, address, data, 3'd2, 1'b1, ignored, response);
    if (response != RESP_OKAY)
      fail($sformatf("%s: write of %s: %s", what, address_name(address), response_name(response)));
  endtask

  // ---------------------------------------------------------------------------
  // Register and address checks
  // ---------------------------------------------------------------------------

  task automatic persist_register_checks();
    logic [15:0] neighbours [0:7];
    logic [31:0] patterns   [0:9];
    logic [31:0] data;
    check_read(ADDR_IRQ_PERSIST, 32'h0, "persistence after reset");

    // T in bit 31 and P in bits 1:0 load together, every other bit reads 0
    patterns = '{32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'h5555_5555, 32'h7FFF_FFFF, 32'h8000_0000,
                 32'h4000_0001, 32'hBFFF_FFFE, 32'h0000_0003, 32'h8000_0004, 32'hAAAA_AAAA};
    foreach (patterns[index]) begin
      data = patterns[index];
      reg_write(ADDR_IRQ_PERSIST, data);
      check_read(ADDR_IRQ_PERSIST, {data[31], 29'h0, data[1:0]},
                 $sformatf("persistence and interrupt test written with 0x%08h", data));
    end
    check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits with T set");
    check_read(ADDR_IRQ_ENABLE, 32'h0, "interrupt enable with T set");

    // Addresses one bit away from IRQ_PERSIST and the end of the window
    neighbours = '{16'h002C, 16'h0030, 16'h0038, 16'h0068, 16'h00A8, 16'h0128, 16'h0428, 16'h0828};
    foreach (neighbours[index]) begin
      expect_error(1'b0, neighbours[index], 3'd2, "unmapped");
      expect_error(1'b1, neighbours[index], 3'd2, "unmapped");
    end
    expect_error(1'b1, ADDR_SITE_ACTIVE, 3'd2, "read-only");
    expect_error(1'b1, ADDR_PPS_TIME_HI, 3'd2, "read-only");
    expect_error(1'b1, ADDR_IRQ_PERSIST, 3'd0, "byte");
    expect_error(1'b0, ADDR_IRQ_PERSIST, 3'd1, "halfword");
    check_read(ADDR_IRQ_PERSIST, 32'h8000_0002, "persistence after refused accesses");

    // the other read-write registers leave it alone, and it leaves them
    reg_write(ADDR_LOOP_GAIN, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD);
    reg_write(ADDR_WRAP_CORRECTION, 32'hFFFF_FFFD);
    reg_write(ADDR_QUEUE_PEAK, 32'hFFFF_FFFD);
    reg_write(ADDR_IRQ_PENDING, 32'hFFFF_FFFD);
    reg_write(ADDR_SITE_START, 32'h0);
    check_read(ADDR_IRQ_PERSIST, 32'h8000_0002, "persistence after writes of other registers");
    reg_write(ADDR_IRQ_PERSIST, 32'h0000_0001);
    reg_write(ADDR_IRQ_PENDING, 32'h8000_0000);
    reg_write(ADDR_QUEUE_PEAK, 32'h8000_0000);
    check_read(ADDR_IRQ_PERSIST, 32'h1, "persistence after writes of bit 31 to other registers");
    check_read(ADDR_LOOP_GAIN, 32'hFFFF_FFFF, "loop gain after a persistence write");
    check_read(ADDR_IRQ_ENABLE, site_bits(32'hFFFF_FFFD), "interrupt enable after a persistence write");
    check_read(ADDR_WRAP_CORRECTION, 32'h1FFD, "wrap correction after a persistence write");
    check_read(ADDR_QUEUE_PEAK, 32'h0, "queue peak after a persistence write");
    check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits after a persistence write");
    check_read(ADDR_ID, id_value, "identification after a persistence write");
    check_read(ADDR_IRQ_PERSIST, 32'h1, "persistence");

    reg_write(ADDR_LOOP_GAIN, 32'h0);
    reg_write(ADDR_WRAP_CORRECTION, 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    write_persist(0, "persistence before the stream");
  endtask

  // ---------------------------------------------------------------------------
  // Chained records
  // ---------------------------------------------------------------------------

  // Five records of every site, one code period apart, with the loop gains
  // at 0 so that no carry moves a dump. Each record's tolerance and P are
  // set between bursts.
  task automatic persist_chain(output int last_burst);
    logic [15:0] expected;
    int first_burst;
    int burst_frame;
    int restart_flag;
    string what;

    first_burst = 100;
    for (int record = 0; record < PERSIST_CHAIN; record++) begin
      burst_frame = first_burst + record * CODE_PERIOD;
      what        = $sformatf("record %0d of the chain, P = %0d", record + 1, CHAIN_PERSIST[record]);
      write_tolerances(chain_flags(record));
      if (persist_level != CHAIN_PERSIST[record])
        write_persist(CHAIN_PERSIST[record], {what, ": write between records"});

      if (record == 0) begin
        restart_persist_sites(16'hFFFF, first_burst - 2, what);
      end else if (record == 2) begin
        // the restarted sites' code words put their new first dump in this burst
        restart_flag = burst_frame - CODE_PERIOD + RESTART_LEAD;
        for (int site = 0; site < PERSIST_SITES; site++)
          if (CHAIN_RESTARTED[site])
            write_code(site, RESTART_LEAD + 1);
        restart_persist_sites(CHAIN_RESTARTED, restart_flag, {what, ": restart"});
      end else if (record == 3) begin
        // a fabric reset alone keeps P and every count
        assert_fabric_reset();
        #(fabric_minimum);
        hresetn = 1'b1;
        settle_after_reset({what, ": fabric reset"});
        check_read(ADDR_IRQ_PERSIST, 32'(persist_level), {what, ": persistence after a fabric reset"});
        check_read(ADDR_SITE_ACTIVE, 32'h0000_FFFF, {what, ": sites after a fabric reset"});
      end

      check_read(ADDR_IRQ_PERSIST, 32'(persist_level), {what, ": persistence after the configuration writes"});
      wait_frame(burst_frame + BURST_DRAIN, what);
      read_burst(16'hFFFF, what);
      check_read(ADDR_SITE_ACTIVE, 32'h0000_FFFF, {what, ": sites"});
      if (burst_flags !== chain_flags(record))
        $display("%s: out-of-tolerance flags 0x%04h where the pattern gives 0x%04h", what, burst_flags,
                 chain_flags(record));
      expected = judge_burst(persist_level);
      check_pending(expected, what);
      $display("%s: flags 0x%04h, pending 0x%04h", what, burst_flags, expected);
    end
    last_burst = first_burst + (PERSIST_CHAIN - 1) * CODE_PERIOD;
  endtask

  // ---------------------------------------------------------------------------
  // Core reset and aimed writes
  // ---------------------------------------------------------------------------

  // A burst of first records after a start of every site, one frame after
  // the flag because every k0 is 8190.
  task automatic quick_burst(input int flag_index, input string what);
    restart_persist_sites(16'hFFFF, flag_index, what);
  endtask

  task automatic persist_aimed(input int chain_end, output int replay_frame, output int cut);
    logic [31:0] pending;
    logic [15:0] expected;
    int burst_frame;
    int first_set;
    real launched;
    real rise;
    real fall;
    real issued;
    real rise_latency;
    real fall_latency;

    replay_frame = -1;
    cut          = -1;

    // core reset in the middle of every count, with P at 3
    wait_frame(chain_end + BURST_DRAIN + 60, "core reset");
    write_persist(3, "before a core reset");
    @(posedge clk_core);
    #(core_period * 0.41);
    assert_core_reset();
    #(core_minimum);
    rst_core_n = 1'b1;
    persist_level = 0;
    for (int site = 0; site < PERSIST_SITES; site++)
      chain_count[site] = 0;
    settle_after_reset("core reset in the middle of a count");
    check_read(ADDR_IRQ_PERSIST, 32'h0, "persistence after a core reset");
    check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits after a core reset");
    check_read(ADDR_SITE_ACTIVE, 32'h0, "sites after a core reset");

    // first records after the reset behave as 1.0, and measure the latencies
    for (int site = 0; site < PERSIST_SITES; site++)
      write_code(site, 8190);
    write_tolerances(16'hFFFF);
    reg_write(ADDR_IRQ_ENABLE, 32'd1 << dump_order[0]);
    burst_frame = chain_end + 400;
    quick_burst(burst_frame - 2, "first records after the core reset");
    wait_frame(burst_frame, "first records after the core reset");
    launched = accept_time;
    irq_edge(1'b1, rise);
    rise_latency = rise - launched;
    wait_frame(burst_frame + BURST_DRAIN, "first records after the core reset");
    read_burst(16'hFFFF, "first records after the core reset");
    check_read(ADDR_SITE_ACTIVE, 32'h0000_FFFF, "sites after the core reset and a start");
    expected = judge_burst(persist_level);
    read_pending(pending);
    if (pending !== {16'h0, expected})
      fail($sformatf("first records after the core reset: IRQ_PENDING 0x%08h, expected 0x%08h", pending,
                     {16'h0, expected}));
    clear_at_once(pending, issued);
    irq_edge(1'b0, fall);
    fall_latency = fall - issued;
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    if (rise < 0.0 || fall < 0.0 || burst_flags != 16'hFFFF) begin
      fail("first records after the core reset: no latency measured, aimed writes skipped");
      return;
    end
    aim_delay = rise_latency - fall_latency + AIM_RECORD * core_period;
    $display("aimed writes: rise %0.1f ns after the burst's sample, fall %0.1f ns after a clear, writes issued %0.1f ns after the sample",
             rise_latency, fall_latency, aim_delay);

    // a clear of every bit in the burst: the record in its cycle keeps its bit
    burst_frame = burst_frame + REPLAY_FRAMES;
    quick_burst(burst_frame - 2, "clear in a burst");
    aimed_write(burst_frame, ADDR_IRQ_PENDING, 32'h0000_FFFF, "clear in a burst");
    wait_frame(burst_frame + BURST_DRAIN, "clear in a burst");
    read_burst(16'hFFFF, "clear in a burst");
    void'(judge_burst(persist_level));
    read_pending(pending);
    first_set = -1;
    for (int rank = 0; rank <= PERSIST_SITES; rank++)
      if (pending[15:0] === order_suffix(rank))
        first_set = rank;
    if (first_set < 1 || first_set >= PERSIST_SITES || pending[31:16] != 0 || burst_flags != 16'hFFFF) begin
      fail($sformatf("clear in a burst: IRQ_PENDING 0x%08h is no clean cut inside the burst", pending));
      return;
    end
    $display("clear in a burst: took effect in the cycle of site %0d's record, position %0d of %0d",
             dump_order[first_set], first_set, PERSIST_SITES);
    reg_write(ADDR_IRQ_PENDING, 32'hFFFF_FFFF);

    // P from 1 to 0 at the same cycle: that record is judged with P = 1
    write_persist(1, "before a write in the cycle of a record");
    burst_frame = burst_frame + REPLAY_FRAMES;
    quick_burst(burst_frame - 2, "write of IRQ_PERSIST in the cycle of a record");
    aimed_write(burst_frame, ADDR_IRQ_PERSIST, 32'h0, "write of IRQ_PERSIST in the cycle of a record");
    persist_level = 0;
    wait_frame(burst_frame + BURST_DRAIN, "write of IRQ_PERSIST in the cycle of a record");
    read_burst(16'hFFFF, "write of IRQ_PERSIST in the cycle of a record");
    void'(judge_burst(persist_level));
    check_read(ADDR_IRQ_PERSIST, 32'h0, "persistence after a write in the cycle of a record");
    check_pending(order_suffix(first_set + 1), "write of IRQ_PERSIST in the cycle of a record");

    // SITE_START at the same cycle: the start wins over that record's count
    write_persist(1, "before a start in the cycle of a record");
    burst_frame = burst_frame + REPLAY_FRAMES;
    quick_burst(burst_frame - 2, "start in the cycle of a record");
    aimed_write(burst_frame, ADDR_SITE_START, 32'h0000_FFFF, "start in the cycle of a record");
    replay_frame = burst_frame;
    cut          = first_set;
    wait_frame(burst_frame + BURST_DRAIN, "start in the cycle of a record");
    read_burst(16'hFFFF, "start in the cycle of a record");
    check_pending(16'h0, "start in the cycle of a record");
    for (int site = 0; site < PERSIST_SITES; site++) begin
      chain_count[site] = (dump_rank[site] > first_set && burst_flags[site]) ? 1 : 0;
      record_seq[site]  = 0;
    end
    flag_sample(burst_frame + BURST_DRAIN + 40, "records after a start in the cycle of a record");
    burst_frame = burst_frame + BURST_DRAIN + 42;
    wait_frame(burst_frame + BURST_DRAIN, "records after a start in the cycle of a record");
    read_burst(16'hFFFF, "records after a start in the cycle of a record");
    expected = judge_burst(persist_level);
    if (expected !== order_suffix(first_set + 1))
      fail($sformatf("records after a start in the cycle of a record: counts give 0x%04h, the cut 0x%04h",
                     expected, order_suffix(first_set + 1)));
    check_pending(expected, "records after a start in the cycle of a record");
  endtask

  // ===========================================================================
  // Interrupt test bit (1.2)
  // ===========================================================================

  // hclk and clk_core come back to the same phase every 129 hclk cycles
  // (1290 ns, 200 clk_core cycles), and the bridge then repeats its timing.
  // Without jitter, writes issued at edges of one phase therefore reach
  // irq_offset after exactly the same number of edges.
  localparam int PHASE_EDGES    = 129;
  localparam int LATENCY_PHASES = 10;

  // irq_offset follows a write of T or IRQ_ENABLE at the hclk edge that
  // completes the transfer or at one of the two edges before it.
  localparam int IRQ_WRITE_EARLIEST  = -2;
  localparam int IRQ_WRITE_LATEST    = 0;

  // hclk edges from the rise of hresetn to the rise of irq_offset: the
  // fabric leaves reset at the second or third edge, and two synchronizer
  // stages and the output register follow.
  localparam int IRQ_FABRIC_EARLIEST = 5;
  localparam int IRQ_FABRIC_LATEST   = 6;

  int enable_rise [0:LATENCY_PHASES-1];
  int enable_fall [0:LATENCY_PHASES-1];
  int before_completion_low  = 3 * IRQ_LATENCY;
  int before_completion_high = -3 * IRQ_LATENCY;

  // Returns just after an hclk edge of the given phase, at least `gap` edges
  // after the call.
  task automatic align_phase(input int phase, input int gap);
    int target;
    target = hclk_rises + gap;
    target = target + ((phase - target) % PHASE_EDGES + PHASE_EDGES) % PHASE_EDGES;
    while (hclk_rises < target)
      @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // A write issued mid-cycle, so its address phase is the next hclk edge.
  // Gives the edges from there to the edge at which irq_offset reaches the
  // level, or -1, and checks that edge against the one that completes the
  // transfer.
  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input logic level,
                             input string what, output int edges);
    logic [31:0] ignored;
    int response;
    int address_edge;
    int change_edge;
    int complete_edge;
    edges         = -1;
    change_edge   = -1;
    complete_edge = -1;
    if (irq_offset === level)
      fail($sformatf("%s: irq_offset is already %b", what, level));
    irq_model_before(address, data);
    address_edge = hclk_rises + 1;
    fork
      ahb_single(1'b1, address, data, 3'd2, 1'b1, ignored, response);
      begin
        @(posedge hclk);
        for (int cycle = 0; cycle < 3 * IRQ_LATENCY && (change_edge < 0 || complete_edge < 0); cycle++) begin
          @(negedge hclk);
          if (change_edge < 0 && irq_offset === level)
            change_edge = hclk_rises;
          if (complete_edge < 0 && ahb_hreadyout === 1'b1)
            complete_edge = hclk_rises + 1;
        end
      end
    join
    if (response != RESP_OKAY)
      fail($sformatf("%s: write of %s: %s", what, address_name(address), response_name(response)));
    irq_model_after(address, data);
    if (change_edge >= 0 && complete_edge >= 0) begin
      edges = change_edge - address_edge;
      before_completion_low  = (complete_edge - change_edge < before_completion_low) ?
                               complete_edge - change_edge : before_completion_low;
      before_completion_high = (complete_edge - change_edge > before_completion_high) ?
                               complete_edge - change_edge : before_completion_high;
    end
    if (change_edge < 0 || complete_edge < 0 || change_edge - complete_edge < IRQ_WRITE_EARLIEST
        || change_edge - complete_edge > IRQ_WRITE_LATEST)
      fail($sformatf("%s: irq_offset reached %b at hclk edge %0d, the transfer completed at edge %0d", what,
                     level, change_edge, complete_edge));
  endtask

  task automatic hold_irq(input logic level, input int cycles, input string what);
    int wrong;
    wrong = 0;
    repeat (cycles) begin
      @(negedge hclk);
      if (irq_offset !== level)
        wrong = wrong + 1;
    end
    if (wrong > 0)
      fail($sformatf("%s: irq_offset left %b in %0d of %0d hclk cycles", what, level, wrong, cycles));
  endtask

  task automatic test_burst(input int burst_frame, input string what);
    logic [15:0] expected;
    quick_burst(burst_frame - 2, what);
    wait_frame(burst_frame + BURST_DRAIN, what);
    read_burst(16'hFFFF, what);
    if (burst_flags !== 16'hFFFF)
      fail($sformatf("%s: out-of-tolerance flags 0x%04h", what, burst_flags));
    expected = judge_burst(persist_level);
    check_pending(expected, what);
    check_read(ADDR_IRQ_PERSIST, {persist_test, 29'h0, 2'(persist_level)}, {what, ": after the records"});
  endtask

  // ---------------------------------------------------------------------------
  // Latency against an enabled pending bit
  // ---------------------------------------------------------------------------

  task automatic test_latency();
    logic [31:0] pending;
    logic [15:0] expected;
    logic [31:0] site_a;
    logic [31:0] site_b;
    int burst_frame;
    int edges;
    int lowest;
    int highest;
    string what;

    // every site pending, none enabled
    persist_test = 1'b0;
    write_persist(0, "interrupt test: P = 0");
    burst_frame = accepted + 60;
    what        = "interrupt test: first records";
    quick_burst(burst_frame - 2, what);
    wait_frame(burst_frame + BURST_DRAIN, what);
    read_burst(16'hFFFF, what);
    expected = judge_burst(persist_level);
    read_pending(pending);
    if (burst_flags !== 16'hFFFF || pending !== {16'h0, expected})
      fail($sformatf("%s: flags 0x%04h, IRQ_PENDING 0x%08h", what, burst_flags, pending));
    site_a = 32'd1 << dump_order[0];
    site_b = 32'd1 << dump_order[1];

    // reference: an enable bit set and cleared over a pending bit
    for (int phase = 0; phase < LATENCY_PHASES; phase++) begin
      align_phase(phase, 20);
      timed_write(ADDR_IRQ_ENABLE, site_a, 1'b1, "enable of a pending bit", enable_rise[phase]);
      align_phase(phase, 20);
      timed_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "enable cleared over a pending bit", enable_fall[phase]);
    end

    // T with an enabled bit pending holds the line, and a clear under T
    // leaves it high
    reg_write(ADDR_IRQ_ENABLE, site_a);
    hclk_cycles(3 * IRQ_LATENCY);
    persist_test = 1'b1;
    fork
      write_persist(0, "T set with an enabled bit pending");
      hold_irq(1'b1, 4 * IRQ_LATENCY, "T set with an enabled bit pending");
    join
    fork
      reg_write(ADDR_IRQ_PENDING, site_a);
      hold_irq(1'b1, 4 * IRQ_LATENCY, "enabled pending bit cleared while T = 1");
    join
    read_pending(pending);
    if (pending !== ({16'h0, expected} & ~site_a))
      fail($sformatf("pending bit cleared while T = 1: IRQ_PENDING 0x%08h, expected 0x%08h", pending,
                     {16'h0, expected} & ~site_a));

    // T cleared: no enabled bit is left, so the line falls as for an enable
    persist_test = 1'b0;
    align_phase(0, 20);
    timed_write(ADDR_IRQ_PERSIST, 32'h0, 1'b0, "T cleared after the enabled bit", edges);
    if (edges != enable_fall[0])
      fail($sformatf("T cleared after the enabled bit: irq_offset fell at edge %0d, an enable at %0d", edges,
                     enable_fall[0]));
    hold_irq(1'b0, 2 * IRQ_LATENCY, "T cleared after the enabled bit");

    // then it follows pending and enable, also while T comes and goes
    reg_write(ADDR_IRQ_ENABLE, site_b);
    hclk_cycles(3 * IRQ_LATENCY);
    if (irq_offset !== 1'b1)
      fail("irq_offset does not follow an enabled pending bit after T was cleared");
    persist_test = 1'b1;
    fork
      write_persist(0, "T set over another enabled bit");
      hold_irq(1'b1, 4 * IRQ_LATENCY, "T set over another enabled bit");
    join
    persist_test = 1'b0;
    fork
      write_persist(0, "T cleared over another enabled bit");
      hold_irq(1'b1, 4 * IRQ_LATENCY, "T cleared over another enabled bit");
    join
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    hclk_cycles(IRQ_LATENCY);
    hold_irq(1'b0, 2 * IRQ_LATENCY, "enable cleared after T");

    // T alone, at the phases of the reference
    reg_write(ADDR_IRQ_PENDING, 32'hFFFF_FFFF);
    check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits before T alone");
    lowest  = 3 * IRQ_LATENCY;
    highest = -1;
    for (int phase = 0; phase < LATENCY_PHASES; phase++) begin
      align_phase(phase, 20);
      timed_write(ADDR_IRQ_PERSIST, 32'h8000_0000, 1'b1, "T set with nothing pending", edges);
      if (edges != enable_rise[phase])
        fail($sformatf("T set at phase %0d: irq_offset rose at edge %0d, for an enable at %0d", phase, edges,
                       enable_rise[phase]));
      lowest  = (edges < lowest) ? edges : lowest;
      highest = (edges > highest) ? edges : highest;
      align_phase(phase, 20);
      timed_write(ADDR_IRQ_PERSIST, 32'h0, 1'b0, "T cleared with nothing pending", edges);
      if (edges != enable_fall[phase])
        fail($sformatf("T cleared at phase %0d: irq_offset fell at edge %0d, for an enable at %0d", phase, edges,
                       enable_fall[phase]));
      lowest  = (edges < lowest) ? edges : lowest;
      highest = (edges > highest) ? edges : highest;
      hold_irq(1'b0, IRQ_LATENCY, "T cleared with nothing pending");
    end
    check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits after T alone");
    $display("interrupt test: irq_offset follows T %0d to %0d hclk edges after the address phase, as an enable at %0d phases, and %0d to %0d edges before the completion",
             lowest, highest, LATENCY_PHASES, before_completion_low, before_completion_high);
  endtask

  // ---------------------------------------------------------------------------
  // T beside P, and resets
  // ---------------------------------------------------------------------------

  task automatic test_persist(input int replay_frame, input int cut);
    logic [15:0] expected;
    int burst_frame;
    string what;

    // first records under P = 3 and 2 set nothing
    persist_test = 1'b1;
    for (int level = 3; level >= 2; level--) begin
      write_persist(level, $sformatf("T with P = %0d", level));
      test_burst(accepted + 60, $sformatf("records with T = 1 and P = %0d", level));
    end

    // P = 1: a start in the cycle of a record leaves a count of 1 after the
    // cut, and the next records set exactly those bits
    write_persist(1, "T with P = 1");
    what = "start in the cycle of a record with T = 1";
    if (replay_frame < 0 || cut < 0) begin
      fail({what, ": no aim, skipped"});
      return;
    end
    burst_frame = replay_frame;
    while (burst_frame < accepted + 60)
      burst_frame = burst_frame + REPLAY_FRAMES;
    quick_burst(burst_frame - 2, what);
    aimed_write(burst_frame, ADDR_SITE_START, 32'h0000_FFFF, what);
    wait_frame(burst_frame + BURST_DRAIN, what);
    read_burst(16'hFFFF, what);
    check_pending(16'h0, what);
    for (int site = 0; site < PERSIST_SITES; site++) begin
      chain_count[site] = (dump_rank[site] > cut && burst_flags[site]) ? 1 : 0;
      record_seq[site]  = 0;
    end
    what = "records after a start in the cycle of a record with T = 1";
    flag_sample(burst_frame + BURST_DRAIN + 40, what);
    burst_frame = burst_frame + BURST_DRAIN + 42;
    wait_frame(burst_frame + BURST_DRAIN, what);
    read_burst(16'hFFFF, what);
    expected = judge_burst(persist_level);
    if (expected !== order_suffix(cut + 1))
      fail($sformatf("%s: counts give 0x%04h, the cut 0x%04h", what, expected, order_suffix(cut + 1)));
    check_pending(expected, what);
    check_read(ADDR_IRQ_PERSIST, {1'b1, 29'h0, 2'(persist_level)}, {what, ": after the records"});
  endtask

  task automatic test_resets();
    int release_edge;
    int edges;
    real asserted;
    real fall;

    // fabric reset alone: the line drops and comes back, T stays
    hclk_cycles(3 * IRQ_LATENCY);
    if (irq_offset !== 1'b1)
      fail("irq_offset is not high with T = 1 before a fabric reset");
    #(real'(random_below(100)) / 10.0);
    assert_fabric_reset();
    #(fabric_minimum);
    hresetn      = 1'b1;
    release_edge = hclk_rises;
    edges        = -1;
    for (int cycle = 0; cycle < 3 * IRQ_LATENCY && edges < 0; cycle++) begin
      @(negedge hclk);
      if (irq_offset === 1'b1)
        edges = hclk_rises - release_edge;
    end
    if (edges < IRQ_FABRIC_EARLIEST || edges > IRQ_FABRIC_LATEST)
      fail($sformatf("fabric reset with T = 1: irq_offset rose at hclk edge %0d after hresetn, not %0d to %0d",
                     edges, IRQ_FABRIC_EARLIEST, IRQ_FABRIC_LATEST));
    check_read(ADDR_IRQ_PERSIST, {1'b1, 29'h0, 2'(persist_level)}, "persistence and T after a fabric reset");
    check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits after a fabric reset with T = 1");

    // Core reset of minimum length: the line falls three to four hclk
    // cycles after the core enters reset, at its second or third clk_core
    // edge, and T reads 0 after it.
    @(posedge clk_core);
    #(core_period * 0.41);
    assert_core_reset();
    asserted = $realtime;
    fall     = -1.0;
    fork
      begin
        #(core_minimum);
        rst_core_n = 1'b1;
      end
      begin
        for (int cycle = 0; cycle < 3 * IRQ_LATENCY && fall < 0.0; cycle++) begin
          @(negedge hclk);
          if (irq_offset === 1'b0)
            fall = last_hclk_rise;
        end
      end
    join
    persist_level = 0;
    persist_test  = 1'b0;
    for (int site = 0; site < PERSIST_SITES; site++)
      chain_count[site] = 0;
    if (fall < 0.0 || fall - asserted <= core_period + 2.0 * hclk_period
        || fall - asserted > 3.0 * core_period + 4.0 * hclk_period)
      fail($sformatf("core reset with T = 1: irq_offset fell %0.2f ns after rst_core_n, not within %0.2f to %0.2f ns",
                     fall - asserted, core_period + 2.0 * hclk_period, 3.0 * core_period + 4.0 * hclk_period));
    settle_after_reset("core reset with T = 1");
    check_read(ADDR_IRQ_PERSIST, 32'h0, "persistence and T after a core reset");
    check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits after a core reset with T = 1");
    check_read(ADDR_SITE_ACTIVE, 32'h0, "sites after a core reset with T = 1");
    hold_irq(1'b0, 3 * IRQ_LATENCY, "irq_offset after a core reset with T = 1");
    $display("interrupt test: irq_offset back %0d hclk edges after a fabric reset, down %0.2f ns after a core reset",
             edges, fall - asserted);
  endtask

  task automatic run_persist();
    logic [31:0] upper;
    int chain_end;
    int replay_frame;
    int cut;

    upper       = random32();
    time_origin = {1'b0, upper[14:0], random32()};
    power_on_reset();
    irq_checks = 1'b1;
    identify();
    persist_order();
    for (int site = 0; site < PERSIST_SITES; site++) begin
      chain_count[site]   = 0;
      record_seq[site]    = 0;
      site_expected[site] = 23'(random32() % 32'(PHASE_PERIOD));
      for (int slot = 0; slot < 8; slot++)
        slot_read[site][slot] = 1'b0;
    end
    persist_register_checks();
    for (int site = 0; site < PERSIST_SITES; site++)
      write_code(site, 8190);
    reg_write(ADDR_IRQ_ENABLE, 32'h0000_FFFF);

    gnss_timestamp = time_origin;
    accepted       = 0;
    valid_gaps     = 1'b0;
    fork
      stream_random();
    join_none

    persist_chain(chain_end);
    persist_aimed(chain_end, replay_frame, cut);
    test_latency();
    test_persist(replay_frame, cut);
    test_resets();

    stream_stop = 1'b1;
    core_cycles(2 * FRAME_CYCLES);
    $display("persist: %0d records judged", persist_records);
  endtask

  // ===========================================================================
  // Main sequence and watchdog
  // ===========================================================================

  initial begin : main
    real limit;
    $timeformat(-9, 3, " ns", 0);
    #0.5;
    if ($realtime != 0.5) begin
      $display("BENCH FAIL (the bench needs a time unit of 1 ns with 1 ps precision)");
      $fatal(1, "time unit");
    end
    random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
    void'(random32());
    $display("run %s, case %s, seed %0d, clk_core %0.3f ns, hclk %0.1f ns%s", test_name, case_name, seed,
             core_period, hclk_period, jitter ? " with jitter" : "");

    limit = 2.0e6;
    if (test_name == "persist") begin
      limit = 6.0e6;
    end else if (test_name != "resets") begin
      limit = 1.0e6;
      fork
        begin
          wait (sample_count > 0);
          limit = 1.0e6 + 3.0 * real'(sample_count) * real'(FRAME_CYCLES) * core_period;
        end
      join_none
    end
    fork
      begin
        while ($realtime < limit)
          #(limit - $realtime + 1.0);
        $display("%0t ERROR watchdog: run still going", $realtime);
        $display("BENCH FAIL (watchdog)");
        $fatal(1, "watchdog");
      end
    join_none

    case (test_name)
      "workload", "start_all", "track", "carry", "muted", "irq", "wide", "restart", "tswrap":
        run_case();
      "resets":
        run_resets();
      "persist":
        run_persist();
      default: begin
        $display("BENCH FAIL (unknown test %s)", test_name);
        $fatal(1, "unknown test");
      end
    endcase
    finish_run();
  end

endmodule
