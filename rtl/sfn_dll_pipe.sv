// ---------------------------------------------------------------------------
// sfn_dll_pipe.sv  Delay-lock pipe for up to four lanes
// ---------------------------------------------------------------------------

module sfn_dll_pipe
  import sfn_pkg::*;
#(
  parameter int PIPE   = 0,
  parameter int LANES  = 4,
  parameter int COPIES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2*GAIN_BITS-1:0]      loop_gain,
  input  logic [LANES-1:0]            dump_valid,
  input  logic [LANES*COPIES-1:0]     dump_valid_copy,
  input  logic [LANES*4-1:0]          dump_site,
  input  logic [LANES*TAG_BITS-1:0]   dump_tag,
  input  logic [LANES*ACC_BITS-1:0]   dump_early_i,
  input  logic [LANES*ACC_BITS-1:0]   dump_early_q,
  input  logic [LANES*ACC_BITS-1:0]   dump_late_i,
  input  logic [LANES*ACC_BITS-1:0]   dump_late_q,
  input  logic                        start_take,
  input  logic [4:0]                  start_site,
  input  logic [FINE_BITS-1:0]        start_d,
  output logic                        ret_valid,
  output logic [4:0]                  ret_site,
  output logic [TAG_BITS-1:0]         ret_tag,
  output logic [FINE_BITS-1:0]        ret_d,
  output logic [1:0]                  ret_carry,
  output logic                        ret_update
);

  localparam int SITES = LANES * SITES_PER_LANE;

  localparam logic [PHASE_BITS-1:0] INTEGRATOR_MAX = {1'b0, {(PHASE_BITS-1){1'b1}}};
  localparam logic [PHASE_BITS-1:0] INTEGRATOR_MIN = {1'b1, {(PHASE_BITS-1){1'b0}}};

  // ===========================================================================
  // Per-site state
  // ===========================================================================

  logic [PHASE_BITS-1:0] phase      [SITES];
  logic [PHASE_BITS-1:0] integrator [SITES];
  logic [TAG_BITS-1:0]   tag        [SITES];

  logic                  start_pending;
  logic [3:0]            start_pending_site;
  logic [FINE_BITS-1:0]  start_pending_d;
  logic [SITES-1:0]      start_hit;
  logic [SITES-1:0]      write_hit;
  logic [PHASE_BITS-1:0] phase_next;
  logic [PHASE_BITS-1:0] integrator_next;

  // A start is applied one edge after the lane takes it, because start_take
  // is formed from the lanes' start_ready in the top and has no time left
  // for the state update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending      <= 1'b0;
      start_pending_site <= '0;
      start_pending_d    <= '0;
    end else begin
      start_pending      <= start_take && start_site[4] == PIPE[0] && int'(start_site[3:0]) < SITES;
      start_pending_site <= start_site[3:0];
      start_pending_d    <= start_d;
    end
  end

  for (genvar site = 0; site < SITES; site++) begin : g_site

    logic                  site_clk;
    logic [PHASE_BITS-1:0] site_phase;
    logic [PHASE_BITS-1:0] site_integrator;
    logic [TAG_BITS-1:0]   site_tag;

    assign start_hit[site] = start_pending && start_pending_site == 4'(site);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start_hit[site] | write_hit[site]),
      .test_enable (scan_en),
      .gclk        (site_clk)
    );

    // a start wins over a write-back in the same cycle
    always_ff @(posedge site_clk or negedge rst_n) begin
      if (!rst_n) begin
        site_phase      <= '0;
        site_integrator <= '0;
        site_tag        <= '0;
      end else if (start_hit[site]) begin
        site_phase      <= {start_pending_d, {(PHASE_BITS-FINE_BITS){1'b0}}};
        site_integrator <= '0;
        site_tag        <= site_tag + 2'd1;
      end else begin
        site_phase      <= phase_next;
        site_integrator <= integrator_next;
      end
    end

    assign phase[site]      = site_phase;
    assign integrator[site] = site_integrator;
    assign tag[site]        = site_tag;

  end

  // ===========================================================================
  // Stage 1: lane select, tap rounding and cross products of the squares
  // ===========================================================================

  // Only the squares are used, so the magnitude m of round_away(tap / 2^12)
  // is kept, as the truncated magnitude f and the round bit u (m = f + u).
  // A negative tap clamps to -32768, so m may reach 32768, while a positive
  // one clamps to 32767 by dropping the round bit.
  function automatic logic [15:0] tap_fold(input logic [ACC_BITS-1:0] tap);
    logic                negative;
    logic [ACC_BITS-2:0] folded;
    logic                round_up;
    negative = tap[ACC_BITS-1];
    folded   = tap[ACC_BITS-2:0] ^ {(ACC_BITS-1){negative}};
    round_up = folded[11] | (negative & (&folded[10:0]));
    if (!negative && (&folded[26:12])) begin
      round_up = 1'b0;
    end
    return {round_up, folded[26:12]};
  endfunction

  logic                pick_valid;
  logic [3:0]          pick_site;
  logic [TAG_BITS-1:0] pick_tag;
  logic [ACC_BITS-1:0] pick_early_i;
  logic [ACC_BITS-1:0] pick_early_q;
  logic [ACC_BITS-1:0] pick_late_i;
  logic [ACC_BITS-1:0] pick_late_q;

  // At most one lane of a pipe dumps in a cycle. Each slice of the picked
  // bits is enabled by its own copy of the lane's dump_valid.
  localparam int PICK_BITS  = 4 + TAG_BITS + 4 * ACC_BITS;
  localparam int PICK_SLICE = (PICK_BITS + COPIES - 1) / COPIES;

  logic [PICK_BITS-1:0] pick_enable [LANES];
  logic [PICK_BITS-1:0] pick_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pick
    for (genvar bit_index = 0; bit_index < PICK_BITS; bit_index++) begin : g_bit
      assign pick_enable[lane][bit_index] = dump_valid_copy[lane*COPIES + bit_index / PICK_SLICE];
    end
  end

  always_comb begin
    pick_valid = |dump_valid;
    pick_word  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pick_word = pick_word | (pick_enable[lane] & {dump_site[lane*4 +: 4],
                                                    dump_tag[lane*TAG_BITS +: TAG_BITS],
                                                    dump_early_i[lane*ACC_BITS +: ACC_BITS],
                                                    dump_early_q[lane*ACC_BITS +: ACC_BITS],
                                                    dump_late_i[lane*ACC_BITS +: ACC_BITS],
                                                    dump_late_q[lane*ACC_BITS +: ACC_BITS]});
    end
  end

  assign {pick_site, pick_tag, pick_early_i, pick_early_q, pick_late_i, pick_late_q} = pick_word;

  // With f = 256 h + l, the square is m^2 = 2^16 h^2 + l^2 + 2^9 h l
  // + u (2f + 1). The cross product h l is formed here and the rest in
  // stage 2. There the round bit gates a row of 16 bits, so it is held
  // twice, one copy for each half of the row.
  logic [3:0][14:0]      pick_fold;
  logic [3:0]            pick_round;
  logic [3:0][14:0]      pick_product;

  assign {pick_round[0], pick_fold[0]} = tap_fold(pick_early_i);
  assign {pick_round[1], pick_fold[1]} = tap_fold(pick_early_q);
  assign {pick_round[2], pick_fold[2]} = tap_fold(pick_late_i);
  assign {pick_round[3], pick_fold[3]} = tap_fold(pick_late_q);

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pick_product[n] = pick_fold[n][14:8] * pick_fold[n][7:0];
    end
  end

  logic                  input_valid;
  logic                  input_clk;
  logic [3:0]            input_site;
  logic [TAG_BITS-1:0]   input_tag;
  logic                  input_zero;
  logic [1:0][3:0]       input_round;
  logic [3:0][14:0]      input_fold;
  logic [3:0][14:0]      input_product;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pick_valid;
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_site    <= '0;
      input_tag     <= '0;
      input_zero    <= 1'b0;
      input_round   <= '0;
      input_fold    <= '0;
      input_product <= '0;
    end else begin
      input_site    <= pick_site;
      input_tag     <= pick_tag;
      input_zero    <= ~|{pick_round, pick_fold};
      input_round   <= {2{pick_round}};
      input_fold    <= pick_fold;
      input_product <= pick_product;
    end
  end

  // ===========================================================================
  // Stage 2: early and late power
  // ===========================================================================

  logic                  power_valid;
  logic                  power_clk;
  logic [3:0]            power_site;
  logic [TAG_BITS-1:0]   power_tag;
  logic                  power_zero;
  logic [31:0]           power_early;
  logic [31:0]           power_late;
  logic [3:0][31:0]      power_square;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      power_square[n] = ((input_fold[n][14:8] * input_fold[n][14:8]) << 16)
                      + {8'd0, input_product[n], 9'd0}
                      + input_fold[n][7:0] * input_fold[n][7:0]
                      + {16'd0, {8{input_round[1][n]}} & input_fold[n][14:7],
                               {8{input_round[0][n]}} & {input_fold[n][6:0], 1'b1}};
    end
  end

  clock_gate u_gate_power (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gclk        (power_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= input_valid;
    end
  end

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_site  <= '0;
      power_tag   <= '0;
      power_zero  <= 1'b0;
      power_early <= '0;
      power_late  <= '0;
    end else begin
      power_site  <= input_site;
      power_tag   <= input_tag;
      power_zero  <= input_zero;
      power_early <= power_square[0] + power_square[1];
      power_late  <= power_square[2] + power_square[3];
    end
  end

  // ===========================================================================
  // Stage 3: difference and sum of the powers
  // ===========================================================================

  logic                  ratio_valid;
  logic                  ratio_clk;
  logic [3:0]            ratio_site;
  logic [TAG_BITS-1:0]   ratio_tag;
  logic                  ratio_zero;
  logic                  ratio_negative;
  logic [31:0]           ratio_difference;
  logic [32:0]           ratio_sum;
  logic [32:0]           early_minus_late;
  logic [31:0]           late_minus_early;

  assign early_minus_late = {1'b0, power_early} - {1'b0, power_late};
  assign late_minus_early = power_late - power_early;

  clock_gate u_gate_ratio (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gclk        (ratio_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_valid <= 1'b0;
    end else begin
      ratio_valid <= power_valid;
    end
  end

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_site       <= '0;
      ratio_tag        <= '0;
      ratio_zero       <= 1'b0;
      ratio_negative   <= 1'b0;
      ratio_difference <= '0;
      ratio_sum        <= '0;
    end else begin
      ratio_site       <= power_site;
      ratio_tag        <= power_tag;
      ratio_zero       <= power_zero;
      ratio_negative   <= early_minus_late[32];
      ratio_difference <= early_minus_late[32] ? late_minus_early : early_minus_late[31:0];
      ratio_sum        <= {1'b0, power_early} + {1'b0, power_late};
    end
  end

  // ===========================================================================
  // Stages 4 to 9: quotient magnitude
  // ===========================================================================

  logic                          quotient_valid;
  logic [3:0]                    quotient_site;
  logic [TAG_BITS-1:0]           quotient_tag;
  logic                          quotient_zero;
  logic                          quotient_negative;
  logic [1:0][QUOTIENT_BITS-2:0] quotient;

  // The quotient arrives limited to 2047, with one copy for each gain.
  sfn_divider #(
    .SIDE_BITS (8),
    .COPIES    (2)
  ) u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (ratio_valid),
    .in_side      ({ratio_site, ratio_tag, ratio_zero, ratio_negative}),
    .in_dividend  (ratio_difference),
    .in_divisor   (ratio_sum),
    .out_valid    (quotient_valid),
    .out_side     ({quotient_site, quotient_tag, quotient_zero, quotient_negative}),
    .out_quotient (quotient)
  );

  // ===========================================================================
  // Stage 10: gain products
  // ===========================================================================

  logic [1:0][GAIN_BITS-1:0] gain_k1;
  logic [1:0][GAIN_BITS-1:0] gain_k2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]               product_a_high_full;
  logic [21:0]               product_a_low_full;
  logic [20:0]               product_b_high_full;
  logic [21:0]               product_b_low_full;
  /* verilator lint_on UNUSEDSIGNAL */

  // Each gain register has one copy for each partial product, so that each
  // copy can be placed beside its own loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_k1 <= '0;
      gain_k2 <= '0;
    end else begin
      gain_k1 <= {2{loop_gain[GAIN_BITS-1:0]}};
      gain_k2 <= {2{loop_gain[2*GAIN_BITS-1:GAIN_BITS]}};
    end
  end

  // Each gain product is kept as two partial products, split at quotient
  // bit 6, and their sum is taken in the stage that uses it. The whole
  // products made this the slowest stage of the pipe, and stages 11 and 12
  // the fastest.
  assign product_a_high_full = gain_k1[1] * quotient[0][10:6];
  assign product_a_low_full  = gain_k1[0] * quotient[0][5:0];
  assign product_b_high_full = gain_k2[1] * quotient[1][10:6];
  assign product_b_low_full  = gain_k2[0] * quotient[1][5:0];

  logic                  product_valid;
  logic                  product_clk;
  logic [3:0]            product_site;
  logic [TAG_BITS-1:0]   product_tag;
  logic                  product_zero;
  logic                  product_negative;
  logic [1:0]            product_negative_copy;
  logic                  product_stale;
  logic [20:0]           product_a_high;
  logic [21:3]           product_a_low;
  logic [20:0]           product_b_high;
  logic [21:6]           product_b_low;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (quotient_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= quotient_valid;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_site          <= '0;
      product_tag           <= '0;
      product_zero          <= 1'b0;
      product_negative      <= 1'b0;
      product_negative_copy <= '0;
      product_stale         <= 1'b0;
      product_a_high        <= '0;
      product_a_low         <= '0;
      product_b_high        <= '0;
      product_b_low         <= '0;
    end else begin
      product_site          <= quotient_site;
      product_tag           <= quotient_tag;
      product_zero          <= quotient_zero;
      product_negative      <= quotient_negative;
      product_negative_copy <= {2{quotient_negative}};
      product_stale         <= start_pending && start_pending_site == quotient_site;
      product_a_high        <= product_a_high_full;
      product_a_low         <= product_a_low_full[21:3];
      product_b_high        <= product_b_high_full;
      product_b_low         <= product_b_low_full[21:6];
    end
  end

  // ===========================================================================
  // Stage 11: integrator
  // ===========================================================================

  // The sign of q is applied from here on. With b = 64 b_high + b_low,
  // round_away(|b| / 2^8) is b_high[20:2] + b_low[21:8] + k, where the
  // rounding carry k (0 to 2) is the carry of b_high[1:0] + b_low[7:6] + 2.
  // The lower bits of b_low cannot carry. A negative step adds both parts
  // inverted and 2^25 - 2^19 - 2^14 + 2, which makes up the two complements.
  // Here k is only formed, and stage 12 adds or subtracts it ahead of the
  // saturation, so that the two stages carry about the same depth of logic.
  // The sign register has two copies, each inverting one part, because one
  // register would drive more than 24 loads.
  logic [1:0]            carry_b;
  logic [24:0]           step_b_high;
  logic [24:0]           step_b_low;
  logic [24:0]           step_b_fixed;
  logic [PHASE_BITS-1:0] integrator_read;
  logic [24:0]           integrator_sum;

  assign carry_b      = 2'(({2'd0, product_b_high[1:0]} + {2'd0, product_b_low[7:6]} + 4'd2) >> 2);
  assign step_b_high  = {6'd0, product_b_high[20:2] ^ {19{product_negative_copy[0]}}};
  assign step_b_low   = {11'd0, product_b_low[21:8] ^ {14{product_negative_copy[1]}}};
  assign step_b_fixed = {{5{product_negative}}, 1'b0, {5{product_negative}}, 12'd0, product_negative, 1'b0};

  // The integrator is read here and written back in stage 13. A site dumps
  // once in a code period, so no two dumps of one site meet in the pipe.
  always_comb begin
    integrator_read = '0;
    for (int site = 0; site < SITES; site++) begin
      integrator_read = integrator_read | ({PHASE_BITS{product_site == 4'(site)}} & integrator[site]);
    end
  end

  assign integrator_sum = {integrator_read[PHASE_BITS-1], integrator_read}
                        + step_b_high
                        + step_b_low
                        + step_b_fixed;

  logic                  integrator_valid;
  logic                  integrator_clk;
  logic [3:0]            integrator_site;
  logic [TAG_BITS-1:0]   integrator_tag;
  logic                  integrator_zero;
  logic                  integrator_negative;
  logic [2:0]            integrator_negative_copy;
  logic                  integrator_stale;
  logic [20:0]           integrator_a_high;
  logic [21:3]           integrator_a_low;
  logic [24:0]           integrator_partial;
  logic [1:0]            integrator_round;

  clock_gate u_gate_integrator (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (integrator_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_valid <= 1'b0;
    end else begin
      integrator_valid <= product_valid;
    end
  end

  always_ff @(posedge integrator_clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_site          <= '0;
      integrator_tag           <= '0;
      integrator_zero          <= 1'b0;
      integrator_negative      <= 1'b0;
      integrator_negative_copy <= '0;
      integrator_stale         <= 1'b0;
      integrator_a_high        <= '0;
      integrator_a_low         <= '0;
      integrator_partial       <= '0;
      integrator_round         <= '0;
    end else begin
      integrator_site          <= product_site;
      integrator_tag           <= product_tag;
      integrator_zero          <= product_zero;
      integrator_negative      <= product_negative;
      integrator_negative_copy <= {3{product_negative}};
      integrator_stale         <= product_stale || (start_pending && start_pending_site == product_site);
      integrator_a_high        <= product_a_high;
      integrator_a_low         <= product_a_low;
      integrator_partial       <= integrator_sum;
      integrator_round         <= carry_b;
    end
  end

  // ===========================================================================
  // Stage 12: integrator saturation and phase step
  // ===========================================================================

  // With a = 64 a_high + a_low, round_away(|a| / 2^4) is 4 a_high +
  // a_low[21:4] + a_low[3]. A negative step adds both parts inverted and
  // 2^25 - 2^23 - 2^18 + 5 - a_low[3]. The sign register has three copies
  // for the same reason as in stage 11.
  logic [24:0]           integrator_total;
  logic [PHASE_BITS-1:0] integrator_saturated;
  logic [24:0]           step_a_high;
  logic [24:0]           step_a_low;
  logic [24:0]           step_a_fixed;
  logic [24:0]           delta_sum;
  logic [PHASE_BITS-1:0] delta_clamped;

  assign integrator_total = integrator_negative ? integrator_partial - {23'd0, integrator_round}
                                                : integrator_partial + {23'd0, integrator_round};

  always_comb begin
    if (!integrator_total[24] && integrator_total[23]) begin
      integrator_saturated = INTEGRATOR_MAX;
    end else if (integrator_total[24] && !integrator_total[23]) begin
      integrator_saturated = INTEGRATOR_MIN;
    end else begin
      integrator_saturated = integrator_total[23:0];
    end
  end

  assign step_a_high  = {2'd0,
                         integrator_a_high[20:10] ^ {11{integrator_negative_copy[0]}},
                         integrator_a_high[9:0] ^ {10{integrator_negative_copy[1]}},
                         2'd0};
  assign step_a_low   = {7'd0, integrator_a_low[21:4] ^ {18{integrator_negative_copy[2]}}};
  assign step_a_fixed = {integrator_negative, 1'b0, {5{integrator_negative}}, 15'd0,
                         integrator_negative, 1'b0, integrator_negative ^ integrator_a_low[3]};

  assign delta_sum = {integrator_saturated[PHASE_BITS-1], integrator_saturated}
                   + step_a_high
                   + step_a_low
                   + step_a_fixed;

  always_comb begin
    if (!delta_sum[24] && delta_sum[23]) begin
      delta_clamped = INTEGRATOR_MAX;
    end else if (delta_sum[24] && !delta_sum[23]) begin
      delta_clamped = INTEGRATOR_MIN;
    end else begin
      delta_clamped = delta_sum[23:0];
    end
  end

  logic                  delta_valid;
  logic                  delta_clk;
  logic [3:0]            delta_site;
  logic [TAG_BITS-1:0]   delta_tag;
  // no-update flag, with one copy for each half of ret_d
  logic                  delta_zero;
  logic [1:0]            delta_zero_copy;
  logic                  delta_stale;
  logic [PHASE_BITS-1:0] delta_integrator;
  logic [PHASE_BITS-1:0] delta_value;

  clock_gate u_gate_delta (
    .clk         (clk),
    .enable      (integrator_valid),
    .test_enable (scan_en),
    .gclk        (delta_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= integrator_valid;
    end
  end

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_site       <= '0;
      delta_tag        <= '0;
      delta_zero       <= 1'b0;
      delta_zero_copy  <= '0;
      delta_stale      <= 1'b0;
      delta_integrator <= '0;
      delta_value      <= '0;
    end else begin
      delta_site       <= integrator_site;
      delta_tag        <= integrator_tag;
      delta_zero       <= integrator_zero;
      delta_zero_copy  <= {2{integrator_zero}};
      delta_stale      <= integrator_stale || (start_pending && start_pending_site == integrator_site);
      delta_integrator <= integrator_saturated;
      delta_value      <= delta_clamped;
    end
  end

  // ===========================================================================
  // Stage 13: new phase, carry, write-back and return
  // ===========================================================================

  logic [PHASE_BITS-1:0] phase_read;
  logic [TAG_BITS-1:0]   tag_read;
  logic [25:0]           phase_step;
  logic [1:0]            carry;
  logic                  keep;
  logic                  write_back;

  always_comb begin
    phase_read = '0;
    tag_read   = '0;
    for (int site = 0; site < SITES; site++) begin
      phase_read = phase_read | ({PHASE_BITS{delta_site == 4'(site)}} & phase[site]);
      tag_read   = tag_read   | ({TAG_BITS{delta_site == 4'(site)}}   & tag[site]);
    end
  end

  assign phase_step = {2'b00, phase_read} - {{2{delta_value[PHASE_BITS-1]}}, delta_value};

  always_comb begin
    if (phase_step[25]) begin
      carry = CARRY_MINUS;
    end else if (phase_step[24]) begin
      carry = CARRY_PLUS;
    end else begin
      carry = CARRY_NONE;
    end
  end

  // A return is dropped, and never reaches the lanes, when its site was
  // started after the dump left the lane (the tag differs) or while the
  // dump was in stages 10 to 13.
  assign keep = delta_valid
             && delta_tag == tag_read
             && !delta_stale
             && !(start_pending && start_pending_site == delta_site);

  assign write_back      = keep && !delta_zero;
  assign phase_next      = phase_step[PHASE_BITS-1:0];
  assign integrator_next = delta_integrator;

  always_comb begin
    for (int site = 0; site < SITES; site++) begin
      write_hit[site] = write_back && delta_site == 4'(site);
    end
  end

  logic       return_clk;
  logic [3:0] return_site;

  clock_gate u_gate_return (
    .clk         (clk),
    .enable      (delta_valid),
    .test_enable (scan_en),
    .gclk        (return_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= keep;
    end
  end

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_site <= '0;
      ret_tag     <= '0;
      ret_d       <= '0;
      ret_carry   <= CARRY_NONE;
      ret_update  <= 1'b0;
    end else begin
      return_site <= delta_site;
      ret_tag     <= delta_tag;
      ret_update  <= !delta_zero;
      ret_carry   <= delta_zero ? CARRY_NONE : carry;
      ret_d[9:5]  <= delta_zero_copy[0] ? phase_read[PHASE_BITS-1 -: 5] : phase_step[PHASE_BITS-1 -: 5];
      ret_d[4:0]  <= delta_zero_copy[1] ? phase_read[PHASE_BITS-6 -: 5] : phase_step[PHASE_BITS-6 -: 5];
    end
  end

  assign ret_site = {PIPE[0], return_site};

endmodule
