// ---------------------------------------------------------------------------
// pilchuck_sfn.sv  SFN timing-offset verifier top level
// ---------------------------------------------------------------------------

module pilchuck_sfn #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  // feeds the core reset synchronizer and, asynchronously, the fabric's
  // capture of a core reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  input  logic [47:0] gnss_timestamp,
  input  logic        gnss_pps,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        irq_offset,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        test_mode
);

  localparam int SITES = 4 * LANES;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic fabric_rst_n;

  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // Scan chains are stitched after placement, so the ports stay open here.
  // The burst and protection attributes carry nothing a register slave uses.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, ahb_hburst, ahb_hprot};
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Front end and broadcast
  // ---------------------------------------------------------------------------

  logic [3:0]      bc_frame;
  logic [3:0]      bc_flag;
  logic [4*48-1:0] bc_time;
  logic [4*72-1:0] bc_terms_i;
  logic [4*72-1:0] bc_terms_q;
  logic [47:0]     pps_time;
  logic            pps_seen;

  sfn_frontend #(
    .LANES (LANES)
  ) u_frontend (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .gnss_timestamp (gnss_timestamp),
    .gnss_pps       (gnss_pps),
    .bc_frame       (bc_frame),
    .bc_flag        (bc_flag),
    .bc_time        (bc_time),
    .bc_terms_i     (bc_terms_i),
    .bc_terms_q     (bc_terms_q),
    .pps_time       (pps_time),
    .pps_seen       (pps_seen)
  );

  // ---------------------------------------------------------------------------
  // Site start bus
  // ---------------------------------------------------------------------------

  logic             start_valid;
  logic [4:0]       start_site;
  logic             start_enable;
  logic [12:0]      start_k;
  logic [12:0]      start_a;
  logic [12:0]      start_b;
  logic [9:0]       start_d;
  logic [LANES-1:0] lane_start_ready;
  logic             start_ready;
  logic             start_take;

  assign start_ready = |lane_start_ready;
  assign start_take  = start_valid & start_ready;

  // ---------------------------------------------------------------------------
  // Correlator lanes
  // ---------------------------------------------------------------------------

  logic [1:0]         ret_valid;
  logic [9:0]         ret_site;
  logic [3:0]         ret_tag;
  logic [19:0]        ret_d;
  logic [3:0]         ret_carry;
  logic [1:0]         ret_update;

  // dump_valid copies of a lane, one per 16 select bits of a record
  localparam int DUMP_SLICE     = 16;
  localparam int RECORD_BITS    = 5 + 2 + 48 + 13 + 10 + 5 * 48;
  localparam int PICK_BITS      = 4 + 2 + 4 * 28;
  localparam int HISTORY_COPIES = (RECORD_BITS + DUMP_SLICE - 1) / DUMP_SLICE;
  localparam int PIPE_COPIES    = (PICK_BITS + DUMP_SLICE - 1) / DUMP_SLICE;
  localparam int DUMP_COPIES    = HISTORY_COPIES + PIPE_COPIES;

  logic [LANES-1:0]                dump_valid;
  logic [LANES*DUMP_COPIES-1:0]    dump_valid_copy;
  logic [LANES*HISTORY_COPIES-1:0] history_dump_valid;
  logic [LANES*PIPE_COPIES-1:0]    pipe_dump_valid;
  logic [LANES*5-1:0]              dump_site;
  logic [LANES*2-1:0]              dump_tag;
  logic [LANES*280-1:0]            dump_taps;
  logic [LANES*48-1:0]             dump_time;
  logic [LANES*13-1:0]             dump_k;
  logic [LANES*10-1:0]             dump_d;
  logic [SITES-1:0]                lane_site_active;
  logic [31:0]                     site_active;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

    localparam int GROUP = lane / 2;
    localparam int PIPE  = lane / 4;

    sfn_lane #(
      .LANE   (lane),
      .COPIES (DUMP_COPIES)
    ) u_lane (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .frame           (bc_frame[GROUP]),
      .flag            (bc_flag[GROUP]),
      .time_stamp      (bc_time[GROUP*48 +: 48]),
      .terms_i         (bc_terms_i[GROUP*72 +: 72]),
      .terms_q         (bc_terms_q[GROUP*72 +: 72]),
      .start_valid     (start_valid),
      .start_site      (start_site),
      .start_enable    (start_enable),
      .start_k         (start_k),
      .start_a         (start_a),
      .start_b         (start_b),
      .start_d         (start_d),
      .start_ready     (lane_start_ready[lane]),
      .ret_valid       (ret_valid[PIPE]),
      .ret_site        (ret_site[PIPE*5 +: 5]),
      .ret_tag         (ret_tag[PIPE*2 +: 2]),
      .ret_d           (ret_d[PIPE*10 +: 10]),
      .ret_carry       (ret_carry[PIPE*2 +: 2]),
      .ret_update      (ret_update[PIPE]),
      .dump_valid      (dump_valid[lane]),
      .dump_valid_copy (dump_valid_copy[lane*DUMP_COPIES +: DUMP_COPIES]),
      .dump_site       (dump_site[lane*5 +: 5]),
      .dump_tag        (dump_tag[lane*2 +: 2]),
      .dump_taps       (dump_taps[lane*280 +: 280]),
      .dump_time       (dump_time[lane*48 +: 48]),
      .dump_k          (dump_k[lane*13 +: 13]),
      .dump_d          (dump_d[lane*10 +: 10]),
      .site_active     (lane_site_active[lane*4 +: 4])
    );

    assign history_dump_valid[lane*HISTORY_COPIES +: HISTORY_COPIES] = dump_valid_copy[lane*DUMP_COPIES +: HISTORY_COPIES];
    assign pipe_dump_valid[lane*PIPE_COPIES +: PIPE_COPIES]          = dump_valid_copy[lane*DUMP_COPIES + HISTORY_COPIES +: PIPE_COPIES];

  end

  assign site_active = 32'(lane_site_active);

  // ---------------------------------------------------------------------------
  // Delay-lock unit
  // ---------------------------------------------------------------------------

  logic [31:0] loop_gain;

  sfn_dll #(
    .LANES  (LANES),
    .COPIES (PIPE_COPIES)
  ) u_dll (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .loop_gain       (loop_gain),
    .dump_valid      (dump_valid),
    .dump_valid_copy (pipe_dump_valid),
    .dump_site       (dump_site),
    .dump_tag        (dump_tag),
    .dump_taps       (dump_taps),
    .start_take      (start_take),
    .start_site      (start_site),
    .start_d         (start_d),
    .ret_valid       (ret_valid),
    .ret_site        (ret_site),
    .ret_tag         (ret_tag),
    .ret_d           (ret_d),
    .ret_carry       (ret_carry),
    .ret_update      (ret_update)
  );

  // ---------------------------------------------------------------------------
  // Dump queue and history writer
  // ---------------------------------------------------------------------------

  logic         hist_write;
  logic [7:0]   hist_addr;
  logic [239:0] hist_wdata;
  logic         rec_valid;
  logic [4:0]   rec_site;
  logic [15:0]  rec_seq;
  logic [47:0]  rec_time;
  logic [12:0]  rec_k;
  logic [9:0]   rec_d;
  logic         seq_clear;
  logic [4:0]   seq_clear_site;
  logic         peak_clear;
  logic [3:0]   queue_peak;

  sfn_history #(
    .LANES  (LANES),
    .COPIES (HISTORY_COPIES)
  ) u_history (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dump_valid      (dump_valid),
    .dump_valid_copy (history_dump_valid),
    .dump_site       (dump_site),
    .dump_tag        (dump_tag),
    .dump_taps       (dump_taps),
    .dump_time       (dump_time),
    .dump_k          (dump_k),
    .dump_d          (dump_d),
    .seq_clear       (seq_clear),
    .seq_clear_site  (seq_clear_site),
    .peak_clear      (peak_clear),
    .queue_peak      (queue_peak),
    .hist_write      (hist_write),
    .hist_addr       (hist_addr),
    .hist_wdata      (hist_wdata),
    .rec_valid       (rec_valid),
    .rec_site        (rec_site),
    .rec_seq         (rec_seq),
    .rec_time        (rec_time),
    .rec_k           (rec_k),
    .rec_d           (rec_d)
  );

  // ---------------------------------------------------------------------------
  // Offset unit
  // ---------------------------------------------------------------------------

  logic        cfgo_read;
  logic [5:0]  cfgo_addr;
  logic [63:0] cfgo_rdata;
  logic        result_write;
  logic [7:0]  result_addr;
  logic [63:0] result_wdata;
  logic        wrap_write;
  logic [12:0] wrap_wdata;
  logic [12:0] wrap_correction;
  logic [31:0] pending_set;

  sfn_offset u_offset (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rec_valid       (rec_valid),
    .rec_site        (rec_site),
    .rec_seq         (rec_seq),
    .rec_time        (rec_time),
    .rec_k           (rec_k),
    .rec_d           (rec_d),
    .cfgo_read       (cfgo_read),
    .cfgo_addr       (cfgo_addr),
    .cfgo_rdata      (cfgo_rdata),
    .result_write    (result_write),
    .result_addr     (result_addr),
    .result_wdata    (result_wdata),
    .wrap_write      (wrap_write),
    .wrap_wdata      (wrap_wdata),
    .wrap_correction (wrap_correction),
    .pending_set     (pending_set)
  );

  // ---------------------------------------------------------------------------
  // Site configuration
  // ---------------------------------------------------------------------------

  logic [31:0] site_start;
  logic        cfgc_read;
  logic [5:0]  cfgc_addr;
  logic [63:0] cfgc_rdata;

  sfn_config #(
    .LANES (LANES)
  ) u_config (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .site_start     (site_start),
    .cfgc_read      (cfgc_read),
    .cfgc_addr      (cfgc_addr),
    .cfgc_rdata     (cfgc_rdata),
    .start_valid    (start_valid),
    .start_site     (start_site),
    .start_enable   (start_enable),
    .start_k        (start_k),
    .start_a        (start_a),
    .start_b        (start_b),
    .start_d        (start_d),
    .start_ready    (start_ready),
    .seq_clear      (seq_clear),
    .seq_clear_site (seq_clear_site)
  );

  // ---------------------------------------------------------------------------
  // Registers and memory arbitration
  // ---------------------------------------------------------------------------

  logic         access_valid;
  logic         access_write;
  logic [15:2]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_taken;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_error;
  logic         irq_core;

  logic [4:0]   hist_ram_enable;
  logic         hist_ram_write;
  logic [7:0]   hist_ram_addr;
  logic [239:0] hist_ram_wdata;
  logic [239:0] hist_ram_rdata;
  logic         result_ram_enable;
  logic         result_ram_write;
  logic [7:0]   result_ram_addr;
  logic [63:0]  result_ram_wdata;
  logic [63:0]  result_ram_rdata;
  logic         code_ram_enable;
  logic         code_ram_write;
  logic [5:0]   code_ram_addr;
  logic [63:0]  code_ram_wdata;
  logic [63:0]  code_ram_rdata;
  logic         offset_ram_enable;
  logic         offset_ram_write;
  logic [5:0]   offset_ram_addr;
  logic [63:0]  offset_ram_wdata;
  logic [63:0]  offset_ram_rdata;

  sfn_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_taken      (access_taken),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .hist_write        (hist_write),
    .hist_addr         (hist_addr),
    .hist_wdata        (hist_wdata),
    .result_write      (result_write),
    .result_addr       (result_addr),
    .result_wdata      (result_wdata),
    .cfgc_read         (cfgc_read),
    .cfgc_addr         (cfgc_addr),
    .cfgc_rdata        (cfgc_rdata),
    .cfgo_read         (cfgo_read),
    .cfgo_addr         (cfgo_addr),
    .cfgo_rdata        (cfgo_rdata),
    .site_start        (site_start),
    .site_active       (site_active),
    .pending_set       (pending_set),
    .loop_gain         (loop_gain),
    .wrap_write        (wrap_write),
    .wrap_wdata        (wrap_wdata),
    .wrap_correction   (wrap_correction),
    .pps_time          (pps_time),
    .pps_seen          (pps_seen),
    .peak_clear        (peak_clear),
    .queue_peak        (queue_peak),
    .irq_core          (irq_core),
    .hist_ram_enable   (hist_ram_enable),
    .hist_ram_write    (hist_ram_write),
    .hist_ram_addr     (hist_ram_addr),
    .hist_ram_wdata    (hist_ram_wdata),
    .hist_ram_rdata    (hist_ram_rdata),
    .result_ram_enable (result_ram_enable),
    .result_ram_write  (result_ram_write),
    .result_ram_addr   (result_ram_addr),
    .result_ram_wdata  (result_ram_wdata),
    .result_ram_rdata  (result_ram_rdata),
    .code_ram_enable   (code_ram_enable),
    .code_ram_write    (code_ram_write),
    .code_ram_addr     (code_ram_addr),
    .code_ram_wdata    (code_ram_wdata),
    .code_ram_rdata    (code_ram_rdata),
    .offset_ram_enable (offset_ram_enable),
    .offset_ram_write  (offset_ram_write),
    .offset_ram_addr   (offset_ram_addr),
    .offset_ram_wdata  (offset_ram_wdata),
    .offset_ram_rdata  (offset_ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  sram_256x48 #(
    .GATED (1'b1)
  ) u_hist_m1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (hist_ram_enable[0]),
    .write   (hist_ram_write),
    .addr    (hist_ram_addr),
    .wdata   (hist_ram_wdata[0*48 +: 48]),
    .rdata   (hist_ram_rdata[0*48 +: 48])
  );

  sram_256x48 #(
    .GATED (1'b1)
  ) u_hist_mh (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (hist_ram_enable[1]),
    .write   (hist_ram_write),
    .addr    (hist_ram_addr),
    .wdata   (hist_ram_wdata[1*48 +: 48]),
    .rdata   (hist_ram_rdata[1*48 +: 48])
  );

  sram_256x48 #(
    .GATED (1'b1)
  ) u_hist_p0 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (hist_ram_enable[2]),
    .write   (hist_ram_write),
    .addr    (hist_ram_addr),
    .wdata   (hist_ram_wdata[2*48 +: 48]),
    .rdata   (hist_ram_rdata[2*48 +: 48])
  );

  sram_256x48 #(
    .GATED (1'b1)
  ) u_hist_ph (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (hist_ram_enable[3]),
    .write   (hist_ram_write),
    .addr    (hist_ram_addr),
    .wdata   (hist_ram_wdata[3*48 +: 48]),
    .rdata   (hist_ram_rdata[3*48 +: 48])
  );

  sram_256x48 #(
    .GATED (1'b1)
  ) u_hist_p1 (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (hist_ram_enable[4]),
    .write   (hist_ram_write),
    .addr    (hist_ram_addr),
    .wdata   (hist_ram_wdata[4*48 +: 48]),
    .rdata   (hist_ram_rdata[4*48 +: 48])
  );

  sram_256x64 u_result (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .enable (result_ram_enable),
    .write  (result_ram_write),
    .addr   (result_ram_addr),
    .wdata  (result_ram_wdata),
    .rdata  (result_ram_rdata)
  );

  sram_64x64 u_cfg_code (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .enable (code_ram_enable),
    .write  (code_ram_write),
    .addr   (code_ram_addr),
    .wdata  (code_ram_wdata),
    .rdata  (code_ram_rdata)
  );

  sram_64x64 u_cfg_offset (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .enable (offset_ram_enable),
    .write  (offset_ram_write),
    .addr   (offset_ram_addr),
    .wdata  (offset_ram_wdata),
    .rdata  (offset_ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Fabric interface and clock crossing
  // ---------------------------------------------------------------------------

  logic         fabric_valid;
  logic [15:2]  fabric_addr;
  logic         fabric_write;
  logic [31:0]  fabric_wdata;
  logic         fabric_done;
  logic         fabric_error;
  logic [31:0]  fabric_rdata;

  logic         bridge_req;
  logic [15:2]  bridge_addr;
  logic         bridge_write;
  logic [31:0]  bridge_wdata;
  logic         bridge_ack;
  logic [31:0]  bridge_rdata;
  logic         bridge_error;

  // The slave runs from hresetn itself, which AHB releases on an hclk edge,
  // so it can hold off a transfer that starts in the first cycle after the
  // release while the bridge still waits for its synchronized reset.
  sfn_ahb u_ahb (
    .hclk          (hclk),
    .rst_n         (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .access_valid  (fabric_valid),
    .access_addr   (fabric_addr),
    .access_write  (fabric_write),
    .access_wdata  (fabric_wdata),
    .access_done   (fabric_done),
    .access_error  (fabric_error),
    .access_rdata  (fabric_rdata)
  );

  sfn_bridge_fabric u_bridge_fabric (
    .hclk         (hclk),
    .rst_n        (fabric_rst_n),
    .rst_core_n   (rst_core_n),
    .access_valid (fabric_valid),
    .access_addr  (fabric_addr),
    .access_write (fabric_write),
    .access_wdata (fabric_wdata),
    .access_done  (fabric_done),
    .access_error (fabric_error),
    .access_rdata (fabric_rdata),
    .req          (bridge_req),
    .req_addr     (bridge_addr),
    .req_write    (bridge_write),
    .req_wdata    (bridge_wdata),
    .ack          (bridge_ack),
    .ack_rdata    (bridge_rdata),
    .ack_error    (bridge_error),
    .irq_core     (irq_core),
    .irq_offset   (irq_offset)
  );

  sfn_bridge_core u_bridge_core (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .req          (bridge_req),
    .req_addr     (bridge_addr),
    .req_write    (bridge_write),
    .req_wdata    (bridge_wdata),
    .ack          (bridge_ack),
    .ack_rdata    (bridge_rdata),
    .ack_error    (bridge_error),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_taken (access_taken),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

endmodule
