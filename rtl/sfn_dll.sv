// ---------------------------------------------------------------------------
// sfn_dll.sv  Delay-lock unit with two pipes
// ---------------------------------------------------------------------------

module sfn_dll
  import sfn_pkg::*;
#(
  parameter int LANES  = 8,
  parameter int COPIES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [31:0]                loop_gain,
  input  logic [LANES-1:0]           dump_valid,
  input  logic [LANES*COPIES-1:0]    dump_valid_copy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*5-1:0]         dump_site,
  input  logic [LANES*2-1:0]         dump_tag,
  input  logic [LANES*280-1:0]       dump_taps,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       start_take,
  input  logic [4:0]                 start_site,
  input  logic [9:0]                 start_d,
  output logic [1:0]                 ret_valid,
  output logic [9:0]                 ret_site,
  output logic [3:0]                 ret_tag,
  output logic [19:0]                ret_d,
  output logic [3:0]                 ret_carry,
  output logic [1:0]                 ret_update
);

  localparam int RECORD_BITS = TAPS * 2 * ACC_BITS;
  localparam int LOW_LANES   = (LANES < SITES_PER_LANE) ? LANES : SITES_PER_LANE;
  localparam int HIGH_LANES  = LANES - LOW_LANES;

  // early and late taps of every lane
  logic [LANES*4-1:0]        local_site;
  logic [LANES*ACC_BITS-1:0] early_i;
  logic [LANES*ACC_BITS-1:0] early_q;
  logic [LANES*ACC_BITS-1:0] late_i;
  logic [LANES*ACC_BITS-1:0] late_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign local_site[lane*4 +: 4]            = dump_site[lane*5 +: 4];
    assign early_i[lane*ACC_BITS +: ACC_BITS] = dump_taps[lane*RECORD_BITS + (2*TAP_MH)*ACC_BITS   +: ACC_BITS];
    assign early_q[lane*ACC_BITS +: ACC_BITS] = dump_taps[lane*RECORD_BITS + (2*TAP_MH+1)*ACC_BITS +: ACC_BITS];
    assign late_i[lane*ACC_BITS +: ACC_BITS]  = dump_taps[lane*RECORD_BITS + (2*TAP_PH)*ACC_BITS   +: ACC_BITS];
    assign late_q[lane*ACC_BITS +: ACC_BITS]  = dump_taps[lane*RECORD_BITS + (2*TAP_PH+1)*ACC_BITS +: ACC_BITS];
  end

  // pipe 0, lanes 0 to 3
  sfn_dll_pipe #(
    .PIPE   (0),
    .LANES  (LOW_LANES),
    .COPIES (COPIES)
  ) u_pipe0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .loop_gain       (loop_gain),
    .dump_valid      (dump_valid[0 +: LOW_LANES]),
    .dump_valid_copy (dump_valid_copy[0 +: LOW_LANES*COPIES]),
    .dump_site       (local_site[0 +: LOW_LANES*4]),
    .dump_tag        (dump_tag[0 +: LOW_LANES*2]),
    .dump_early_i    (early_i[0 +: LOW_LANES*ACC_BITS]),
    .dump_early_q    (early_q[0 +: LOW_LANES*ACC_BITS]),
    .dump_late_i     (late_i[0 +: LOW_LANES*ACC_BITS]),
    .dump_late_q     (late_q[0 +: LOW_LANES*ACC_BITS]),
    .start_take      (start_take),
    .start_site      (start_site),
    .start_d         (start_d),
    .ret_valid       (ret_valid[0]),
    .ret_site        (ret_site[0 +: 5]),
    .ret_tag         (ret_tag[0 +: 2]),
    .ret_d           (ret_d[0 +: 10]),
    .ret_carry       (ret_carry[0 +: 2]),
    .ret_update      (ret_update[0])
  );

  // pipe 1, lanes 4 to 7
  if (HIGH_LANES > 0) begin : g_pipe1
    sfn_dll_pipe #(
      .PIPE   (1),
      .LANES  (HIGH_LANES),
      .COPIES (COPIES)
    ) u_pipe1 (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .loop_gain       (loop_gain),
      .dump_valid      (dump_valid[LOW_LANES +: HIGH_LANES]),
      .dump_valid_copy (dump_valid_copy[LOW_LANES*COPIES +: HIGH_LANES*COPIES]),
      .dump_site       (local_site[LOW_LANES*4 +: HIGH_LANES*4]),
      .dump_tag        (dump_tag[LOW_LANES*2 +: HIGH_LANES*2]),
      .dump_early_i    (early_i[LOW_LANES*ACC_BITS +: HIGH_LANES*ACC_BITS]),
      .dump_early_q    (early_q[LOW_LANES*ACC_BITS +: HIGH_LANES*ACC_BITS]),
      .dump_late_i     (late_i[LOW_LANES*ACC_BITS +: HIGH_LANES*ACC_BITS]),
      .dump_late_q     (late_q[LOW_LANES*ACC_BITS +: HIGH_LANES*ACC_BITS]),
      .start_take      (start_take),
      .start_site      (start_site),
      .start_d         (start_d),
      .ret_valid       (ret_valid[1]),
      .ret_site        (ret_site[5 +: 5]),
      .ret_tag         (ret_tag[2 +: 2]),
      .ret_d           (ret_d[10 +: 10]),
      .ret_carry       (ret_carry[2 +: 2]),
      .ret_update      (ret_update[1])
    );
  end else begin : g_no_pipe1
    assign ret_valid[1]      = 1'b0;
    assign ret_site[5 +: 5]  = '0;
    assign ret_tag[2 +: 2]   = '0;
    assign ret_d[10 +: 10]   = '0;
    assign ret_carry[2 +: 2] = '0;
    assign ret_update[1]     = 1'b0;
  end

endmodule
