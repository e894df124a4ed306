// ---------------------------------------------------------------------------
// sfn_lane.sv  Correlator lane for four sites
// ---------------------------------------------------------------------------

module sfn_lane
  import sfn_pkg::*;
#(
  parameter int LANE   = 0,
  parameter int COPIES = 28
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       frame,
  input  logic                       flag,
  input  logic [TIME_BITS-1:0]       time_stamp,
  input  logic [4*TERM_BITS-1:0]     terms_i,
  input  logic [4*TERM_BITS-1:0]     terms_q,

  input  logic                       start_valid,
  input  logic [4:0]                 start_site,
  input  logic                       start_enable,
  input  logic [CHIP_BITS-1:0]       start_k,
  input  logic [LFSR_BITS-1:0]       start_a,
  input  logic [LFSR_BITS-1:0]       start_b,
  input  logic [FINE_BITS-1:0]       start_d,
  output logic                       start_ready,

  input  logic                       ret_valid,
  input  logic [4:0]                 ret_site,
  input  logic [TAG_BITS-1:0]        ret_tag,
  input  logic [FINE_BITS-1:0]       ret_d,
  input  logic [1:0]                 ret_carry,
  input  logic                       ret_update,

  output logic                       dump_valid,
  output logic [COPIES-1:0]          dump_valid_copy,
  output logic [4:0]                 dump_site,
  output logic [TAG_BITS-1:0]        dump_tag,
  output logic [2*TAPS*ACC_BITS-1:0] dump_taps,
  output logic [TIME_BITS-1:0]       dump_time,
  output logic [CHIP_BITS-1:0]       dump_k,
  output logic [FINE_BITS-1:0]       dump_d,

  output logic [SITES_PER_LANE-1:0]  site_active
);

  localparam int         OFFSET  = lane_offset(LANE);
  localparam int         VALUES  = 2 * TAPS;
  localparam logic [2:0] LANE_ID = 3'(LANE);

  // register copies, each for one slice of its loads
  localparam int HOLD_BITS      = 2 + 1 + CHIP_BITS + 2 * LFSR_BITS + FINE_BITS + 2 * FINE_BITS - 2;
  localparam int HOLD_SLICE     = 7;
  localparam int HOLD_COPIES    = (HOLD_BITS + HOLD_SLICE - 1) / HOLD_SLICE;
  localparam int SOURCE_BITS    = FINE_BITS + 2 * FINE_BITS - 2;
  localparam int SELECT_SLICE   = ACC_BITS / 2;
  localparam int NEGATE_SLICE   = 8;

  localparam logic signed [ACC_BITS:0] ACC_MAX = (ACC_BITS+1)'((1 <<< (ACC_BITS - 1)) - 1);
  localparam logic signed [ACC_BITS:0] ACC_MIN = -(ACC_BITS+1)'(1 <<< (ACC_BITS - 1));

  // ===========================================================================
  // Per-site state
  // ===========================================================================

  logic [SITES_PER_LANE-1:0] active;
  logic [SITES_PER_LANE-1:0] armed;
  logic [SITES_PER_LANE-1:0] fresh;
  logic [TAG_BITS-1:0]       tag          [SITES_PER_LANE];
  logic [1:0]                carry        [SITES_PER_LANE];
  logic [CHIP_BITS-1:0]      chip         [SITES_PER_LANE];
  logic [LFSR_BITS-1:0]      state_a      [SITES_PER_LANE];
  logic [LFSR_BITS-1:0]      state_b      [SITES_PER_LANE];
  logic [FINE_BITS-1:0]      fine         [SITES_PER_LANE];
  logic [WEIGHT_BITS-1:0]    point_square [SITES_PER_LANE];
  logic [WEIGHT_BITS-1:0]    point_cube   [SITES_PER_LANE];
  logic [WEIGHT_BITS-1:0]    half_square  [SITES_PER_LANE];
  logic [WEIGHT_BITS-1:0]    half_cube    [SITES_PER_LANE];
  logic signed [ACC_BITS-1:0] tap_value   [SITES_PER_LANE][VALUES];

  assign site_active = active;

  // ===========================================================================
  // Frame schedule
  // ===========================================================================

  // Site s is read at frame cycles OFFSET + 2s (half-sample point) and
  // OFFSET + 2s + 1 (fine-delay point). The count rests at its top value
  // between frames.
  logic [4:0]                frame_count;
  logic [4:0]                frame_cycle;
  logic                      read_now;
  logic [2:0]                read_slot;
  logic [1:0]                read_site;
  logic                      read_point;
  logic [TIME_BITS-1:0]      frame_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '1;
    end else if (frame) begin
      frame_count <= 5'd1;
    end else if (frame_count != '1) begin
      frame_count <= frame_count + 5'd1;
    end
  end

  assign frame_cycle = frame ? '0 : frame_count;
  assign read_now    = int'(frame_cycle) >= OFFSET && int'(frame_cycle) < OFFSET + 2 * SITES_PER_LANE;
  assign read_slot   = 3'(int'(frame_cycle) - OFFSET);
  assign read_site   = read_slot[2:1];
  assign read_point  = read_slot[0];

  // frame timestamp
  // The last dump of a frame is loaded at frame cycle OFFSET + 10. Where that
  // is past frame cycle 20, the broadcast may already hold the next frame,
  // so the lane keeps its own copy.
  if (OFFSET + 2 * SITES_PER_LANE + 2 > FRAME_CYCLES - 1) begin : g_time_copy

    logic [TIME_BITS-1:0] copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= '0;
      end else if (read_now && read_slot == '0) begin
        copy <= time_stamp;
      end
    end

    assign frame_time = copy;

  end else begin : g_time_broadcast

    assign frame_time = time_stamp;

  end

  // ===========================================================================
  // Start acceptance
  // ===========================================================================

  logic                      operand_valid;
  logic [1:0]                operand_site;
  logic                      operand_point;
  logic                      sum_valid;
  logic [1:0]                sum_site;
  logic                      sum_point;
  logic                      value_valid;
  logic [1:0]                value_site;
  logic                      value_point;
  logic                      accumulate;
  logic [1:0]                accumulate_site;
  logic                      return_valid;
  logic                      return_accept;

  logic                      start_take;
  logic                      start_apply;
  logic                      site_busy;
  logic                      held_valid;
  logic                      held_valid_next;
  logic [HOLD_COPIES-1:0]    held_valid_copy;
  logic [2*FINE_BITS-3:0]    start_square;
  logic [HOLD_BITS-1:0]      hold_next;
  logic [HOLD_BITS-1:0]      hold_load;
  logic [HOLD_BITS-1:0]      hold;
  logic [1:0]                held_site;
  logic                      held_enable;
  logic [CHIP_BITS-1:0]      held_k;
  logic [LFSR_BITS-1:0]      held_a;
  logic [LFSR_BITS-1:0]      held_b;

  // A start is refused while its site is read or in the evaluator, so no
  // dump of the old run follows it. It waits in a holding register, with the
  // site's reads held off, until no site accumulates (the code registers
  // share one input) and the return register is empty.
  assign site_busy   = (read_now && read_site == start_site[1:0])
                    || (operand_valid && operand_site == start_site[1:0])
                    || (value_valid && value_site == start_site[1:0]);
  assign start_ready = start_site[4:2] == LANE_ID && !held_valid && !site_busy;
  assign start_take  = start_valid && start_ready;
  assign start_apply = held_valid && !accumulate && !return_valid;

  assign held_valid_next = held_valid ? !start_apply : start_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid      <= 1'b0;
      held_valid_copy <= '0;
    end else begin
      held_valid      <= held_valid_next;
      held_valid_copy <= {HOLD_COPIES{held_valid_next}};
    end
  end

  // Every payload bit loads through a select on the valid bit, so one copy
  // of it enables each slice of seven bits.
  assign start_square = start_d[8:0] * start_d[8:0];
  assign hold_next    = {start_site[1:0], start_enable, start_k, start_a, start_b, start_d, start_square};

  for (genvar slice = 0; slice < HOLD_COPIES; slice++) begin : g_hold

    localparam int LOW   = slice * HOLD_SLICE;
    localparam int WIDTH = LOW + HOLD_SLICE > HOLD_BITS ? HOLD_BITS - LOW : HOLD_SLICE;

    assign hold_load[LOW +: WIDTH] = held_valid_copy[slice] ? hold[LOW +: WIDTH] : hold_next[LOW +: WIDTH];

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= hold_load;
    end
  end

  // The held fine delay and square leave through the return register.
  assign {held_site, held_enable, held_k, held_a, held_b} = hold[HOLD_BITS-1:SOURCE_BITS];

  // ===========================================================================
  // Evaluator
  // ===========================================================================

  logic                      read_live;
  logic                      operand_next;
  logic                      evaluator_enable;
  logic                      evaluator_clk;
  logic [FINE_BITS-1:0]      read_fine;
  logic [FINE_BITS-1:0]      read_fraction;
  logic [WEIGHT_BITS-1:0]    read_square;
  logic [WEIGHT_BITS-1:0]    read_cube;
  logic signed [POINT_BITS-1:0] point_value [2];
  logic signed [POINT_BITS-1:0] half_value  [2];

  // the second read of a site follows the first
  assign read_live    = (active[read_site] || (armed[read_site] && flag))
                     && !(held_valid && held_site == read_site);
  assign operand_next = read_now && (read_point ? operand_valid && !operand_point : read_live);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_site  <= '0;
      operand_point <= 1'b0;
      sum_valid     <= 1'b0;
      sum_site      <= '0;
      sum_point     <= 1'b0;
      value_valid   <= 1'b0;
      value_site    <= '0;
      value_point   <= 1'b0;
    end else begin
      operand_valid <= operand_next;
      operand_site  <= read_site;
      operand_point <= read_point;
      sum_valid     <= operand_valid;
      sum_site      <= operand_site;
      sum_point     <= operand_point;
      value_valid   <= sum_valid;
      value_site    <= sum_site;
      value_point   <= sum_point;
    end
  end

  // weights of the point being read
  assign read_fine     = fine[read_site];
  assign read_fraction = read_point ? read_fine : {~read_fine[9], read_fine[8:0]};
  assign read_square   = read_point ? point_square[read_site] : half_square[read_site];
  assign read_cube     = read_point ? point_cube[read_site] : half_cube[read_site];

  assign evaluator_enable = (read_now && |(active | armed)) || operand_valid || sum_valid;

  clock_gate u_evaluator_gate (
    .clk         (clk),
    .enable      (evaluator_enable),
    .test_enable (scan_en),
    .gclk        (evaluator_clk)
  );

  sfn_lane_eval u_eval_i (
    .clk            (evaluator_clk),
    .rst_n          (rst_n),
    .terms          (terms_i),
    .fraction       (read_fraction),
    .weight_square  (read_square),
    .weight_cube    (read_cube),
    .value          (point_value[0]),
    .value_previous (half_value[0])
  );

  sfn_lane_eval u_eval_q (
    .clk            (evaluator_clk),
    .rst_n          (rst_n),
    .terms          (terms_q),
    .fraction       (read_fraction),
    .weight_square  (read_square),
    .weight_cube    (read_cube),
    .value          (point_value[1]),
    .value_previous (half_value[1])
  );

  // ===========================================================================
  // Code step and taps
  // ===========================================================================

  // Both values of a site are ready when its second read leaves the
  // evaluator; all five taps then accumulate at once.
  logic                      wrap;
  logic                      dump_now;
  logic [CHIP_BITS-1:0]      step_chip;
  logic [LFSR_BITS-1:0]      step_a;
  logic [LFSR_BITS-1:0]      step_b;
  logic [CHIP_BITS-1:0]      code_chip;
  logic [LFSR_BITS-1:0]      code_a;
  logic [LFSR_BITS-1:0]      code_b;
  logic [2:0]                chips;
  logic                      late_half;
  logic signed [ACC_BITS-1:0] tap_sum [VALUES];

  assign accumulate      = value_valid && value_point;
  assign accumulate_site = value_site;

  sfn_code_step u_code_step (
    .chip         (chip[accumulate_site]),
    .state_a      (state_a[accumulate_site]),
    .state_b      (state_b[accumulate_site]),
    .carry        (carry[accumulate_site]),
    .chip_next    (step_chip),
    .state_a_next (step_a),
    .state_b_next (step_b),
    .wrap         (wrap)
  );

  assign dump_now = accumulate && wrap;

  // shared input of the code registers
  assign code_chip = start_apply ? held_k : step_chip;
  assign code_a    = start_apply ? held_a : step_a;
  assign code_b    = start_apply ? held_b : step_b;

  // The accumulating site and its chip signs are registered while the sum
  // stage holds its second read, which takes the site decode off the
  // accumulation path. Neither changes while the site is in the evaluator.
  // Both are kept as equal copies, one per half accumulator for the site
  // select and one per operand slice for the sign.
  logic [SITES_PER_LANE-1:0] tap_select_next;
  logic [VALUES-1:0]         negate_next;
  logic [2*VALUES-1:0]       tap_select_copy [SITES_PER_LANE];
  logic [1:0]                negate_copy     [VALUES];

  assign chips     = state_a[sum_site][2:0] ^ state_b[sum_site][2:0];
  assign late_half = fine[sum_site][9];

  for (genvar component = 0; component < 2; component++) begin : g_component
    assign negate_next[2*TAP_M1 + component] = chips[2];
    assign negate_next[2*TAP_MH + component] = late_half ? chips[1] : chips[2];
    assign negate_next[2*TAP_P0 + component] = chips[1];
    assign negate_next[2*TAP_PH + component] = late_half ? chips[0] : chips[1];
    assign negate_next[2*TAP_P1 + component] = chips[0];
  end

  for (genvar site = 0; site < SITES_PER_LANE; site++) begin : g_select
    assign tap_select_next[site] = sum_valid && sum_point && sum_site == 2'(site) && !fresh[site];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int site = 0; site < SITES_PER_LANE; site++) begin
        tap_select_copy[site] <= '0;
      end
      for (int index = 0; index < VALUES; index++) begin
        negate_copy[index] <= '0;
      end
    end else begin
      for (int site = 0; site < SITES_PER_LANE; site++) begin
        tap_select_copy[site] <= {(2*VALUES){tap_select_next[site]}};
      end
      for (int index = 0; index < VALUES; index++) begin
        negate_copy[index] <= {2{negate_next[index]}};
      end
    end
  end

  // saturating sums, shared by the four sites
  for (genvar index = 0; index < VALUES; index++) begin : g_tap

    localparam int  TAP      = index / 2;
    localparam int  PART     = index % 2;
    localparam bit  HALF_TAP = TAP == TAP_MH || TAP == TAP_PH;

    logic signed [POINT_BITS-1:0] value;
    logic signed [ACC_BITS:0]     extended;
    logic signed [ACC_BITS:0]     operand;
    logic signed [ACC_BITS:0]     carry_in;
    logic signed [ACC_BITS-1:0]   previous;
    logic signed [ACC_BITS:0]     total;

    assign value    = HALF_TAP ? half_value[PART] : point_value[PART];
    always_comb begin
      previous = '0;
      for (int site = 0; site < SITES_PER_LANE; site++) begin
        previous[0 +: SELECT_SLICE] |= tap_value[site][index][0 +: SELECT_SLICE]
                                     & {SELECT_SLICE{tap_select_copy[site][2*index]}};
        previous[ACC_BITS-1:SELECT_SLICE] |= tap_value[site][index][ACC_BITS-1:SELECT_SLICE]
                                           & {(ACC_BITS-SELECT_SLICE){tap_select_copy[site][2*index+1]}};
      end
    end

    // subtraction as the ones' complement plus one
    assign extended = (ACC_BITS+1)'(value);
    assign operand  = {extended[ACC_BITS:NEGATE_SLICE] ^ {(ACC_BITS+1-NEGATE_SLICE){negate_copy[index][1]}},
                       extended[NEGATE_SLICE-1:0] ^ {NEGATE_SLICE{negate_copy[index][0]}}};
    assign carry_in = (ACC_BITS+1)'(negate_copy[index][0]);
    assign total    = previous + operand + carry_in;

    always_comb begin
      if (total > ACC_MAX) begin
        tap_sum[index] = ACC_MAX[ACC_BITS-1:0];
      end else if (total < ACC_MIN) begin
        tap_sum[index] = ACC_MIN[ACC_BITS-1:0];
      end else begin
        tap_sum[index] = total[ACC_BITS-1:0];
      end
    end

  end

  // ===========================================================================
  // Return and weight pipeline
  // ===========================================================================

  logic [1:0]                return_site;
  logic [TAG_BITS-1:0]       return_tag;
  logic [SOURCE_BITS-1:0]    return_source;
  logic [FINE_BITS-2:0]      return_remainder;
  logic [1:0]                return_carry;
  logic                      return_update;
  logic                      power_valid;
  logic                      power_start;
  logic [1:0]                power_site;
  logic                      power_enable;
  logic [1:0]                power_carry;
  logic [FINE_BITS-1:0]      weight_fine;
  logic [WEIGHT_BITS-1:0]    weight_point_square;
  logic [WEIGHT_BITS-1:0]    weight_point_cube;
  logic [WEIGHT_BITS-1:0]    weight_half_square;
  logic [WEIGHT_BITS-1:0]    weight_half_cube;
  logic                      return_here;
  logic [2*FINE_BITS-3:0]    ret_square;
  logic [SOURCE_BITS-1:0]    source_next;
  logic [FINE_BITS-1:0]      weight_fraction_next;
  logic [2*FINE_BITS-3:0]    weight_square_next;

  // The return register also holds the weight source, the returned d with
  // the square of its low nine bits, or else the held start as the holding
  // register loads it. The weights stage then starts from a register. The
  // low nine bits of d are held twice, because the cube would load one
  // register with more than 24 inputs.
  assign return_here = ret_valid && ret_site[4:2] == LANE_ID;
  assign ret_square  = ret_d[8:0] * ret_d[8:0];
  assign source_next = return_here ? {ret_d, ret_square} : hold_load[SOURCE_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid     <= 1'b0;
      return_site      <= '0;
      return_tag       <= '0;
      return_source    <= '0;
      return_remainder <= '0;
      return_carry     <= CARRY_NONE;
      return_update    <= 1'b0;
    end else begin
      return_valid     <= return_here;
      return_site      <= ret_site[1:0];
      return_tag       <= ret_tag;
      return_source    <= source_next;
      return_remainder <= source_next[SOURCE_BITS-2 -: FINE_BITS-1];
      return_carry     <= ret_carry;
      return_update    <= ret_update;
    end
  end

  // A return of an older start, or without an update, is dropped here.
  assign return_accept = return_valid && return_update && return_tag == tag[return_site];

  // power stage, from a return or a start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid  <= 1'b0;
      power_start  <= 1'b0;
      power_site   <= '0;
      power_enable <= 1'b0;
      power_carry  <= CARRY_NONE;
    end else begin
      power_valid  <= start_apply || return_accept;
      power_start  <= start_apply;
      power_site   <= return_valid ? return_site : held_site;
      power_enable <= held_enable;
      power_carry  <= return_carry;
    end
  end

  assign {weight_fraction_next, weight_square_next} = return_source;

  sfn_lane_weights u_weights (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .fraction_next         (weight_fraction_next),
    .remainder_copy_next   (return_remainder),
    .remainder_square_next (weight_square_next),
    .fraction              (weight_fine),
    .point_square          (weight_point_square),
    .point_cube            (weight_point_cube),
    .half_square           (weight_half_square),
    .half_cube             (weight_half_cube)
  );

  // ===========================================================================
  // Sites
  // ===========================================================================

  for (genvar site = 0; site < SITES_PER_LANE; site++) begin : g_site

    logic start_here;
    logic accumulate_here;
    logic activate_here;
    logic load_here;
    logic tap_clk;
    logic weight_clk;

    assign start_here      = start_apply && held_site == 2'(site);
    assign accumulate_here = accumulate && accumulate_site == 2'(site);
    assign activate_here   = operand_next && !read_point && read_site == 2'(site) && armed[site] && flag;
    assign load_here       = power_valid && power_site == 2'(site);

    // control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[site] <= 1'b0;
        armed[site]  <= 1'b0;
        fresh[site]  <= 1'b1;
        tag[site]    <= '0;
        carry[site]  <= CARRY_NONE;
      end else if (start_here) begin
        active[site] <= 1'b0;
        armed[site]  <= 1'b0;
        fresh[site]  <= 1'b1;
        tag[site]    <= tag[site] + 1'b1;
        carry[site]  <= CARRY_NONE;
      end else begin
        if (activate_here) begin
          active[site] <= 1'b1;
          armed[site]  <= 1'b0;
        end else if (load_here && power_start) begin
          armed[site]  <= power_enable;
        end

        if (accumulate_here) begin
          fresh[site]  <= dump_now;
          carry[site]  <= CARRY_NONE;
        end else if (load_here && !power_start) begin
          carry[site]  <= power_carry;
        end
      end
    end

    // accumulators and code registers
    clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (start_here || accumulate_here),
      .test_enable (scan_en),
      .gclk        (tap_clk)
    );

    logic [CHIP_BITS-1:0]       site_chip;
    logic [LFSR_BITS-1:0]       site_a;
    logic [LFSR_BITS-1:0]       site_b;
    logic signed [ACC_BITS-1:0] site_taps [VALUES];

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        site_chip <= '0;
        site_a    <= '0;
        site_b    <= '0;
        for (int index = 0; index < VALUES; index++) begin
          site_taps[index] <= '0;
        end
      end else begin
        site_chip <= code_chip;
        site_a    <= code_a;
        site_b    <= code_b;
        for (int index = 0; index < VALUES; index++) begin
          site_taps[index] <= tap_sum[index];
        end
      end
    end

    assign chip[site]      = site_chip;
    assign state_a[site]   = site_a;
    assign state_b[site]   = site_b;
    assign tap_value[site] = site_taps;

    // fine delay and weights
    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (load_here),
      .test_enable (scan_en),
      .gclk        (weight_clk)
    );

    logic [FINE_BITS-1:0]   site_fine;
    logic [WEIGHT_BITS-1:0] site_point_square;
    logic [WEIGHT_BITS-1:0] site_point_cube;
    logic [WEIGHT_BITS-1:0] site_half_square;
    logic [WEIGHT_BITS-1:0] site_half_cube;

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        site_fine         <= '0;
        site_point_square <= '0;
        site_point_cube   <= '0;
        site_half_square  <= '0;
        site_half_cube    <= '0;
      end else begin
        site_fine         <= weight_fine;
        site_point_square <= weight_point_square;
        site_point_cube   <= weight_point_cube;
        site_half_square  <= weight_half_square;
        site_half_cube    <= weight_half_cube;
      end
    end

    assign fine[site]         = site_fine;
    assign point_square[site] = site_point_square;
    assign point_cube[site]   = site_point_cube;
    assign half_square[site]  = site_half_square;
    assign half_cube[site]    = site_half_cube;

  end

  // ===========================================================================
  // Dump register
  // ===========================================================================

  logic dump_clk;

  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_now),
    .test_enable (scan_en),
    .gclk        (dump_clk)
  );

  // Each copy enables one slice of the record selects in the history and
  // the delay-lock pipe, so dump_valid keeps only the control loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid      <= 1'b0;
      dump_valid_copy <= '0;
    end else begin
      dump_valid      <= dump_now;
      dump_valid_copy <= {COPIES{dump_now}};
    end
  end

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_site <= '0;
      dump_tag  <= '0;
      dump_taps <= '0;
      dump_time <= '0;
      dump_k    <= '0;
      dump_d    <= '0;
    end else begin
      dump_site <= {LANE_ID, accumulate_site};
      dump_tag  <= tag[accumulate_site];
      for (int index = 0; index < VALUES; index++) begin
        dump_taps[index*ACC_BITS +: ACC_BITS] <= tap_sum[index];
      end
      dump_time <= frame_time;
      dump_k    <= chip[accumulate_site];
      dump_d    <= fine[accumulate_site];
    end
  end

endmodule
