// ---------------------------------------------------------------------------
// sfn_offset.sv  Arrival phase, offset and tolerance check
// ---------------------------------------------------------------------------

module sfn_offset
  import sfn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_valid,
  input  logic [4:0]  rec_site,
  input  logic [15:0] rec_seq,
  input  logic [47:0] rec_time,
  input  logic [12:0] rec_k,
  input  logic [9:0]  rec_d,

  output logic        cfgo_read,
  output logic [5:0]  cfgo_addr,
  input  logic [63:0] cfgo_rdata,

  output logic        result_write,
  output logic [7:0]  result_addr,
  output logic [63:0] result_wdata,

  input  logic        wrap_write,
  input  logic [12:0] wrap_wdata,
  output logic [12:0] wrap_correction,

  output logic [31:0] pending_set
);

  localparam int CODE    = CODE_LENGTH;
  localparam int PERIOD  = PHASE_PERIOD;
  localparam int HALF    = PHASE_HALF;
  localparam int WIDE    = OFFSET_BITS + 1;

  localparam logic [12:0] STEP_LIMIT = 13'(CODE - WRAP_STEP);

  typedef struct packed {
    logic                 valid;
    logic [4:0]           site;
    logic [SEQ_BITS-1:0]  seq;
    logic [FINE_BITS-1:0] d;
  } item_t;

  // ===========================================================================
  // Stage 1: chunk sum and timestamp wrap
  // ===========================================================================

  // 2^13 = 1 mod 8191, so the 13-bit chunks of T add up to T mod 8191
  // before the final reduction
  item_t                 stage1;
  logic [CHIP_BITS-1:0] stage1_k;
  logic [14:0]          stage1_sum;
  logic                 stage1_wrapped;
  logic [TIME_BITS-1:0] time_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1         <= '0;
      stage1_k       <= '0;
      stage1_sum     <= '0;
      stage1_wrapped <= 1'b0;
      time_last      <= '0;
    end else begin
      stage1.valid   <= rec_valid;
      stage1.site    <= rec_site;
      stage1.seq     <= rec_seq;
      stage1.d       <= rec_d;
      stage1_k       <= rec_k;
      stage1_sum     <= 15'(rec_time[12:0]) + 15'(rec_time[25:13]) + 15'(rec_time[38:26]) + 15'(rec_time[47:39]);
      stage1_wrapped <= rec_valid & (rec_time < time_last);
      if (rec_valid) begin
        time_last <= rec_time;
      end
    end
  end

  // ===========================================================================
  // Stage 2: T mod 8191, wrap correction
  // ===========================================================================

  // configuration read
  assign cfgo_read = stage1.valid;
  assign cfgo_addr = {1'b0, stage1.site};

  logic [13:0]          folded;
  logic [13:0]          folded_plus;
  item_t                 stage2;
  logic [CHIP_BITS-1:0] stage2_k;
  logic [12:0]          time_mod;
  logic [12:0]          wrap;
  logic [12:0]          wrap_next;

  assign folded      = 14'(stage1_sum[12:0]) + 14'(stage1_sum[14:13]);
  assign folded_plus = folded + 14'd1;

  // 2^48 mod 8191 = 512
  assign wrap_next = (wrap >= STEP_LIMIT) ? wrap - STEP_LIMIT : wrap + 13'(WRAP_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2   <= '0;
      stage2_k <= '0;
      time_mod <= '0;
      wrap     <= '0;
    end else begin
      stage2   <= stage1;
      stage2_k <= stage1_k;

      // folded is at most 8194, and folded + 1 reaches 2^13 exactly when
      // folded >= 8191
      if (folded_plus[13]) begin
        time_mod <= folded_plus[12:0];
      end else begin
        time_mod <= folded[12:0];
      end

      // a register write takes precedence over a wrap in the same cycle
      if (wrap_write) begin
        wrap <= (wrap_wdata == 13'(CODE)) ? 13'd0 : wrap_wdata;
      end else if (stage1.valid && stage1_wrapped) begin
        wrap <= wrap_next;
      end
    end
  end

  assign wrap_correction = wrap;

  // ===========================================================================
  // Stage 3: Tm + W - k
  // ===========================================================================

  item_t               stage3;
  logic signed [14:0] phase_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3    <= '0;
      phase_sum <= '0;
    end else begin
      stage3    <= stage2;
      phase_sum <= 15'(time_mod) + 15'(wrap) - 15'(stage2_k);
    end
  end

  // ===========================================================================
  // Stage 4: arrival phase, configuration word
  // ===========================================================================

  logic [12:0]        phase_low;
  logic signed [14:0] phase_high;
  logic [12:0]        phase;
  item_t               stage4;
  logic [22:0]        arrival;
  logic [22:0]        expected;
  logic [22:0]        tolerance;

  assign phase_low  = 13'(phase_sum + 15'sd8191);
  assign phase_high = phase_sum - 15'sd8191;

  always_comb begin
    if (phase_sum < 0) begin
      phase = phase_low;
    end else if (phase_high >= 0) begin
      phase = phase_high[12:0];
    end else begin
      phase = phase_sum[12:0];
    end
  end

  // The configuration word arrives two cycles after the read in stage 2
  // and is captured with no logic in front of the flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4    <= '0;
      arrival   <= '0;
      expected  <= '0;
      tolerance <= '0;
    end else begin
      stage4    <= stage3;
      arrival   <= {phase, stage3.d};
      expected  <= cfgo_rdata[22:0];
      tolerance <= cfgo_rdata[54:32];
    end
  end

  // ===========================================================================
  // Stage 5: difference
  // ===========================================================================

  item_t                   stage5;
  logic signed [WIDE-1:0] difference;
  logic [22:0]            stage5_tolerance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5           <= '0;
      difference       <= '0;
      stage5_tolerance <= '0;
    end else begin
      stage5           <= stage4;
      difference       <= WIDE'(arrival) - WIDE'(expected);
      stage5_tolerance <= tolerance;
    end
  end

  // ===========================================================================
  // Stage 6: centring to half a code period
  // ===========================================================================

  item_t                          stage6;
  logic signed [OFFSET_BITS-1:0] offset;
  logic [22:0]                   stage6_tolerance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6           <= '0;
      offset           <= '0;
      stage6_tolerance <= '0;
    end else begin
      stage6           <= stage5;
      stage6_tolerance <= stage5_tolerance;
      if (difference >= WIDE'(HALF)) begin
        offset <= OFFSET_BITS'(difference - WIDE'(PERIOD));
      end else if (difference < -WIDE'(HALF)) begin
        offset <= OFFSET_BITS'(difference + WIDE'(PERIOD));
      end else begin
        offset <= OFFSET_BITS'(difference);
      end
    end
  end

  // ===========================================================================
  // Stage 7: tolerance check, result write
  // ===========================================================================

  logic signed [WIDE-1:0] tolerance_wide;
  logic                   out_of_tolerance;

  // |offset| > tolerance, without forming |offset|
  assign tolerance_wide   = WIDE'(stage6_tolerance);
  assign out_of_tolerance = (WIDE'(offset) > tolerance_wide) | (WIDE'(offset) < -tolerance_wide);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= 1'b0;
      result_addr  <= '0;
      result_wdata <= '0;
      pending_set  <= '0;
    end else begin
      result_write <= stage6.valid;
      result_addr  <= {stage6.site, stage6.seq[2:0]};
      result_wdata <= {stage6.seq, 6'd0, stage6.d, 7'd0, out_of_tolerance, offset};
      pending_set  <= (stage6.valid && out_of_tolerance) ? (32'd1 << stage6.site) : 32'd0;
    end
  end

endmodule
