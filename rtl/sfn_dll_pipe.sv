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
  // Stage 1: lane select and rounding of the early and late taps
  // ===========================================================================

  // Only the squares are used, so the magnitude of round_away(tap / 2^12) is
  // kept, as a truncated part and a round bit that the power stage adds. A
  // negative tap clamps to -32768, so its magnitude may reach 32768, while a
  // positive one clamps to 32767 by dropping the round bit.
  function automatic logic [15:0] tap_magnitude(input logic [ACC_BITS-1:0] tap);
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

  logic                  input_valid;
  logic                  input_clk;
  logic [3:0]            input_site;
  logic [TAG_BITS-1:0]   input_tag;
  logic [3:0][15:0]      input_magnitude;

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
      input_site      <= '0;
      input_tag       <= '0;
      input_magnitude <= '0;
    end else begin
      input_site         <= pick_site;
      input_tag          <= pick_tag;
      input_magnitude[0] <= tap_magnitude(pick_early_i);
      input_magnitude[1] <= tap_magnitude(pick_early_q);
      input_magnitude[2] <= tap_magnitude(pick_late_i);
      input_magnitude[3] <= tap_magnitude(pick_late_q);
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
  logic [3:0][31:0]      power_round;

  // (t + 1)^2 = t^2 + 2t + 1 for a magnitude t rounded up
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      power_round[n] = {32{input_magnitude[n][15]}} & {16'd0, input_magnitude[n][14:0], 1'b1};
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
      power_zero  <= ~|input_magnitude;
      power_early <= input_magnitude[0][14:0] * input_magnitude[0][14:0]
                   + input_magnitude[1][14:0] * input_magnitude[1][14:0]
                   + power_round[0]
                   + power_round[1];
      power_late  <= input_magnitude[2][14:0] * input_magnitude[2][14:0]
                   + input_magnitude[3][14:0] * input_magnitude[3][14:0]
                   + power_round[2]
                   + power_round[3];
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

  logic                     quotient_valid;
  logic [3:0]               quotient_site;
  logic [TAG_BITS-1:0]      quotient_tag;
  logic                     quotient_zero;
  logic                     quotient_negative;
  logic [QUOTIENT_BITS-1:0] quotient;

  sfn_divider #(
    .SIDE_BITS (8)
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
  // Stage 10: gain products and integrator read
  // ===========================================================================

  logic [GAIN_BITS-1:0]     gain_k1;
  logic [GAIN_BITS-1:0]     gain_k2;
  logic [10:0]              quotient_clamped;
  logic [PHASE_BITS-1:0]    integrator_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]              product_a_full;
  logic [26:0]              product_b_full;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_k1 <= '0;
      gain_k2 <= '0;
    end else begin
      gain_k1 <= loop_gain[GAIN_BITS-1:0];
      gain_k2 <= loop_gain[2*GAIN_BITS-1:GAIN_BITS];
    end
  end

  // 2048 only when one power is zero
  assign quotient_clamped = quotient[10:0] | {11{quotient[11]}};
  assign product_a_full   = gain_k1 * quotient_clamped;
  assign product_b_full   = gain_k2 * quotient_clamped;

  always_comb begin
    integrator_read = '0;
    for (int site = 0; site < SITES; site++) begin
      integrator_read = integrator_read | ({PHASE_BITS{quotient_site == 4'(site)}} & integrator[site]);
    end
  end

  logic                  product_valid;
  logic                  product_clk;
  logic [3:0]            product_site;
  logic [TAG_BITS-1:0]   product_tag;
  logic                  product_zero;
  logic                  product_negative;
  logic                  product_stale;
  logic [26:3]           product_a;
  logic [26:7]           product_b;
  logic [PHASE_BITS-1:0] product_integrator;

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
      product_site       <= '0;
      product_tag        <= '0;
      product_zero       <= 1'b0;
      product_negative   <= 1'b0;
      product_stale      <= 1'b0;
      product_a          <= '0;
      product_b          <= '0;
      product_integrator <= '0;
    end else begin
      product_site       <= quotient_site;
      product_tag        <= quotient_tag;
      product_zero       <= quotient_zero;
      product_negative   <= quotient_negative;
      product_stale      <= start_pending && start_pending_site == quotient_site;
      product_a          <= product_a_full[26:3];
      product_b          <= product_b_full[26:7];
      product_integrator <= integrator_read;
    end
  end

  // ===========================================================================
  // Stage 11: integrator
  // ===========================================================================

  // The sign of q is applied from here on. Because round_away is symmetric,
  // the rounded negative product is the one's complement of the rounded
  // magnitude plus the inverted round bit, which enters as a carry.
  logic [24:0]           step_b;
  logic                  step_b_carry;
  logic [24:0]           integrator_sum;
  logic [PHASE_BITS-1:0] integrator_saturated;

  assign step_b         = {6'd0, product_b[26:8]} ^ {25{product_negative}};
  assign step_b_carry   = product_b[7] ^ product_negative;
  assign integrator_sum = {product_integrator[PHASE_BITS-1], product_integrator} + step_b + {24'd0, step_b_carry};

  always_comb begin
    if (!integrator_sum[24] && integrator_sum[23]) begin
      integrator_saturated = INTEGRATOR_MAX;
    end else if (integrator_sum[24] && !integrator_sum[23]) begin
      integrator_saturated = INTEGRATOR_MIN;
    end else begin
      integrator_saturated = integrator_sum[23:0];
    end
  end

  logic                  integrator_valid;
  logic                  integrator_clk;
  logic [3:0]            integrator_site;
  logic [TAG_BITS-1:0]   integrator_tag;
  logic                  integrator_zero;
  logic                  integrator_negative;
  logic                  integrator_stale;
  logic [26:3]           integrator_a;
  logic [PHASE_BITS-1:0] integrator_value;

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
      integrator_site     <= '0;
      integrator_tag      <= '0;
      integrator_zero     <= 1'b0;
      integrator_negative <= 1'b0;
      integrator_stale    <= 1'b0;
      integrator_a        <= '0;
      integrator_value    <= '0;
    end else begin
      integrator_site     <= product_site;
      integrator_tag      <= product_tag;
      integrator_zero     <= product_zero;
      integrator_negative <= product_negative;
      integrator_stale    <= product_stale || (start_pending && start_pending_site == product_site);
      integrator_a        <= product_a;
      integrator_value    <= integrator_saturated;
    end
  end

  // ===========================================================================
  // Stage 12: phase step
  // ===========================================================================

  logic [24:0]           step_a;
  logic                  step_a_carry;
  logic [24:0]           delta_sum;
  logic [PHASE_BITS-1:0] delta_clamped;

  assign step_a       = {2'd0, integrator_a[26:4]} ^ {25{integrator_negative}};
  assign step_a_carry = integrator_a[3] ^ integrator_negative;
  assign delta_sum    = {integrator_value[PHASE_BITS-1], integrator_value} + step_a + {24'd0, step_a_carry};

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
  logic                  delta_zero;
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
      delta_stale      <= 1'b0;
      delta_integrator <= '0;
      delta_value      <= '0;
    end else begin
      delta_site       <= integrator_site;
      delta_tag        <= integrator_tag;
      delta_zero       <= integrator_zero;
      delta_stale      <= integrator_stale || (start_pending && start_pending_site == integrator_site);
      delta_integrator <= integrator_value;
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
  // started after the dump left the lane (the tag differs) or after the
  // integrator read at stage 10.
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
      if (delta_zero) begin
        ret_d     <= phase_read[PHASE_BITS-1 -: FINE_BITS];
        ret_carry <= CARRY_NONE;
      end else begin
        ret_d     <= phase_step[PHASE_BITS-1 -: FINE_BITS];
        ret_carry <= carry;
      end
    end
  end

  assign ret_site = {PIPE[0], return_site};

endmodule
