// ---------------------------------------------------------------------------
// sfn_frontend.sv  Sample stream slave and Farrow term broadcast
// ---------------------------------------------------------------------------

module sfn_frontend
  import sfn_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [31:0]               s_axis_tdata,
  input  logic                      s_axis_tvalid,
  input  logic                      s_axis_tuser,
  output logic                      s_axis_tready,

  input  logic [TIME_BITS-1:0]      gnss_timestamp,
  input  logic                      gnss_pps,

  output logic [GROUPS-1:0]         bc_frame,
  output logic [GROUPS-1:0]         bc_flag,
  output logic [GROUPS*48-1:0]      bc_time,
  output logic [GROUPS*72-1:0]      bc_terms_i,
  output logic [GROUPS*72-1:0]      bc_terms_q,

  output logic [TIME_BITS-1:0]      pps_time,
  output logic                      pps_seen
);

  localparam int USED_GROUPS     = (LANES + 1) / 2;
  localparam int TIME_SLICE_BITS = 8;
  localparam int TIME_SLICES     = TIME_BITS / TIME_SLICE_BITS;

  // c1 and c3 are 16m/6 rounded to nearest, ties away from zero. As 8m/3
  // never lies halfway, that is floor((8m + 1) / 3), formed here as
  // ((8m + 1 + 3 * 2^17) * M >> 21) - 2^17 with M = ceil(2^21 / 3). The bias
  // keeps the product positive. The result is exact for |m| <= 24570, which
  // covers both terms for every pair of 12-bit samples.
  localparam logic signed [40:0] SCALE  = 41'sd5592408;        // 8 * M
  localparam logic signed [40:0] BIAS   = 41'sd274878737067;   // (1 + 3 * 2^17) * M
  localparam logic signed [40:0] OFFSET = 41'sd131072;        // 2^17

  // ===========================================================================
  // Acceptance
  // ===========================================================================

  logic       ready;
  logic [4:0] holdoff;
  logic       transfer;

  assign transfer      = s_axis_tvalid & ready;
  assign s_axis_tready = ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready   <= 1'b0;
      holdoff <= '0;
    end else begin
      ready <= !transfer && holdoff == '0;

      if (transfer) begin
        holdoff <= 5'(FRAME_CYCLES - 2);
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 5'd1;
      end
    end
  end

  // ===========================================================================
  // Sample history
  // ===========================================================================

  // index 0 holds the newest sample x[m], index 3 the oldest x[m-3]
  logic signed [SAMPLE_BITS-1:0] history_i [4];
  logic signed [SAMPLE_BITS-1:0] history_q [4];
  logic [TIME_BITS-1:0]          history_time [3];
  logic [2:0]                    history_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        history_i[index] <= '0;
        history_q[index] <= '0;
      end
      for (int index = 0; index < 3; index++) begin
        history_time[index] <= '0;
      end
      history_flag <= '0;
    end else if (transfer) begin
      history_i[0] <= s_axis_tdata[11:0];
      history_q[0] <= s_axis_tdata[27:16];
      for (int index = 1; index < 4; index++) begin
        history_i[index] <= history_i[index-1];
        history_q[index] <= history_q[index-1];
      end

      history_time[0] <= gnss_timestamp;
      history_time[1] <= history_time[0];
      history_time[2] <= history_time[1];
      history_flag    <= {history_flag[1:0], s_axis_tuser};
    end
  end

  // ===========================================================================
  // Term pipeline
  // ===========================================================================

  // The strobe of the third stage is kept only as copies in the lane groups.
  logic accepted;
  logic summed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      summed   <= 1'b0;
    end else begin
      accepted <= transfer;
      summed   <= accepted;
    end
  end

  // Both components run the same stages. The history only changes on an
  // acceptance, so the stages load every cycle and the broadcast registers
  // change exactly in frame cycle 0.
  logic signed [SAMPLE_BITS-1:0] node          [2];
  logic signed [15:0]            linear_sum    [2];
  logic signed [14:0]            cubic_sum     [2];
  logic signed [13:0]            square_sum    [2];
  logic signed [SAMPLE_BITS-1:0] node_held     [2];
  logic signed [13:0]            square_held   [2];
  logic signed [17:0]            linear_result [2];
  logic signed [16:0]            cubic_result  [2];

  for (genvar component = 0; component < 2; component++) begin : g_component

    logic signed [SAMPLE_BITS-1:0] earlier;
    logic signed [SAMPLE_BITS-1:0] now;
    logic signed [SAMPLE_BITS-1:0] next;
    logic signed [SAMPLE_BITS-1:0] after;

    assign earlier = component == 0 ? history_i[3] : history_q[3];
    assign now     = component == 0 ? history_i[2] : history_q[2];
    assign next    = component == 0 ? history_i[1] : history_q[1];
    assign after   = component == 0 ? history_i[0] : history_q[0];

    // sums of the nodes: c1 = 16 m1 / 6, c2 = 8 m2, c3 = 16 m3 / 6
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        node[component]       <= '0;
        linear_sum[component] <= '0;
        cubic_sum[component]  <= '0;
        square_sum[component] <= '0;
      end else begin
        node[component]       <= now;
        linear_sum[component] <= 16'(6 * int'(next) - 2 * int'(earlier) - 3 * int'(now) - int'(after));
        cubic_sum[component]  <= 15'(3 * int'(now) - int'(earlier) - 3 * int'(next) + int'(after));
        square_sum[component] <= 14'(int'(earlier) - 2 * int'(now) + int'(next));
      end
    end

    // rounded division by 6
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        node_held[component]     <= '0;
        square_held[component]   <= '0;
        linear_result[component] <= '0;
        cubic_result[component]  <= '0;
      end else begin
        node_held[component]     <= node[component];
        square_held[component]   <= square_sum[component];
        linear_result[component] <= 18'(((41'(linear_sum[component]) * SCALE + BIAS) >>> 21) - OFFSET);
        cubic_result[component]  <= 17'(((41'(cubic_sum[component]) * SCALE + BIAS) >>> 21) - OFFSET);
      end
    end

  end

  // ===========================================================================
  // Broadcast registers, one copy per lane group
  // ===========================================================================

  // The copies are placed at their lane groups, so they load straight from
  // the quotient registers. Only the bits that carry information are stored:
  // x0 of c0 = 16 x0, m2 of c2 = 8 m2, and c3 in 17 bits. The other bits of
  // each 18-bit term are zeros or copies of the sign.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group

    if (group < USED_GROUPS) begin : g_used

      logic                          frame;
      logic                          flag;
      logic [TIME_BITS-1:0]          time_stamp;
      logic [TIME_SLICES-1:0]        divided_copy;
      logic signed [SAMPLE_BITS-1:0] node_term   [2];
      logic signed [17:0]            linear_term [2];
      logic signed [13:0]            square_term [2];
      logic signed [16:0]            cubic_term  [2];
      logic [71:0]                   terms       [2];

      // strobe copies, one per timestamp slice
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          divided_copy <= '0;
        end else begin
          divided_copy <= {TIME_SLICES{summed}};
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          frame <= 1'b0;
          flag  <= 1'b0;
        end else begin
          frame <= divided_copy[0];
          if (divided_copy[0]) begin
            flag <= history_flag[2];
          end
        end
      end

      for (genvar slice = 0; slice < TIME_SLICES; slice++) begin : g_time

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            time_stamp[slice*TIME_SLICE_BITS +: TIME_SLICE_BITS] <= '0;
          end else if (divided_copy[slice]) begin
            time_stamp[slice*TIME_SLICE_BITS +: TIME_SLICE_BITS] <= history_time[2][slice*TIME_SLICE_BITS +: TIME_SLICE_BITS];
          end
        end

      end

      for (genvar component = 0; component < 2; component++) begin : g_component

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            node_term[component]   <= '0;
            linear_term[component] <= '0;
            square_term[component] <= '0;
            cubic_term[component]  <= '0;
          end else begin
            node_term[component]   <= node_held[component];
            linear_term[component] <= linear_result[component];
            square_term[component] <= square_held[component];
            cubic_term[component]  <= cubic_result[component];
          end
        end

        assign terms[component][0  +: 18] = {{2{node_term[component][11]}}, node_term[component], 4'b0};
        assign terms[component][18 +: 18] = linear_term[component];
        assign terms[component][36 +: 18] = {square_term[component][13], square_term[component], 3'b0};
        assign terms[component][54 +: 18] = {cubic_term[component][16], cubic_term[component]};

      end

      assign bc_frame[group]          = frame;
      assign bc_flag[group]           = flag;
      assign bc_time[group*48 +: 48]  = time_stamp;
      assign bc_terms_i[group*72 +: 72] = terms[0];
      assign bc_terms_q[group*72 +: 72] = terms[1];

    end else begin : g_unused

      assign bc_frame[group]            = 1'b0;
      assign bc_flag[group]             = 1'b0;
      assign bc_time[group*48 +: 48]    = '0;
      assign bc_terms_i[group*72 +: 72] = '0;
      assign bc_terms_q[group*72 +: 72] = '0;

    end

  end

  // ===========================================================================
  // Pulse-per-second capture
  // ===========================================================================

  // The edge detector resets to 1, so a pulse that is already high when the
  // reset ends is not taken for a rising edge.
  logic pps_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_last <= 1'b1;
      pps_time <= '0;
      pps_seen <= 1'b0;
    end else begin
      pps_last <= gnss_pps;
      if (gnss_pps && !pps_last) begin
        pps_time <= gnss_timestamp;
        pps_seen <= 1'b1;
      end
    end
  end

endmodule
