// ---------------------------------------------------------------------------
// sfn_lane_eval.sv  Farrow evaluator for one component
// ---------------------------------------------------------------------------

module sfn_lane_eval
  import sfn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [4*TERM_BITS-1:0]        terms,
  input  logic [FINE_BITS-1:0]          fraction,
  input  logic [WEIGHT_BITS-1:0]        weight_square,
  input  logic [WEIGHT_BITS-1:0]        weight_cube,
  output logic signed [POINT_BITS-1:0]  value,
  output logic signed [POINT_BITS-1:0]  value_previous
);

  // The terms come from the front end, where c0 = 16 x0 and c2 = 8 m2.
  // Only the bits that carry information are taken: c0[15:4], c1,
  // c2[16:3] and c3[16:0].
  logic signed [SAMPLE_BITS-1:0] node;
  logic signed [17:0]            linear;
  logic signed [13:0]            square;
  logic signed [16:0]            cubic;

  // Farrow sum in units of 2^-17 LSB. The interpolant of 12-bit samples
  // stays within 2^29 of these units, so 30 bits hold the sum exactly.
  logic signed [29:0]            sum_next;
  logic signed [29:0]            sum;
  logic signed [POINT_BITS-1:0]  rounded;

  // radix-4 digits of the weights
  // Each product is written out as rows, one per radix-4 digit of its
  // weight. The digits are decoded ahead of the operand registers and
  // registered as select and negate bits, so that each of these drives one
  // row, and a term bit drives two select gates in each of at most seven
  // rows. Built whole, a product was taken in radix 4 with the weight as
  // multiplicand in one instance, and a weight bit then drove 36 loads.
  localparam int LINEAR_DIGITS = FINE_BITS / 2 + 1;
  localparam int WEIGHT_DIGITS = WEIGHT_BITS / 2 + 1;

  logic [2*LINEAR_DIGITS:0] linear_code;
  logic [2*WEIGHT_DIGITS:0] square_code;
  logic [2*WEIGHT_DIGITS:0] cubic_code;

  assign linear_code = {{(2 * LINEAR_DIGITS - FINE_BITS){1'b0}}, fraction, 1'b0};
  assign square_code = {{(2 * WEIGHT_DIGITS - WEIGHT_BITS){1'b0}}, weight_square, 1'b0};
  assign cubic_code  = {{(2 * WEIGHT_DIGITS - WEIGHT_BITS){1'b0}}, weight_cube, 1'b0};

  logic [LINEAR_DIGITS-1:0] linear_one_next;
  logic [LINEAR_DIGITS-1:0] linear_two_next;
  logic [LINEAR_DIGITS-1:0] linear_negative_next;
  logic [WEIGHT_DIGITS-1:0] square_one_next;
  logic [WEIGHT_DIGITS-1:0] square_two_next;
  logic [WEIGHT_DIGITS-1:0] square_negative_next;
  logic [WEIGHT_DIGITS-1:0] cubic_one_next;
  logic [WEIGHT_DIGITS-1:0] cubic_two_next;
  logic [WEIGHT_DIGITS-1:0] cubic_negative_next;

  // digit from bits 2k+1, 2k and 2k-1: one, two, negative
  for (genvar digit = 0; digit < LINEAR_DIGITS; digit++) begin : g_linear_code
    logic [2:0] code;

    assign code                        = linear_code[2*digit +: 3];
    assign linear_one_next[digit]      = code[1] ^ code[0];
    assign linear_two_next[digit]      = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
    assign linear_negative_next[digit] = code[2] & ~(code[1] & code[0]);
  end

  for (genvar digit = 0; digit < WEIGHT_DIGITS; digit++) begin : g_weight_code
    logic [2:0] square_digit;
    logic [2:0] cubic_digit;

    assign square_digit                = square_code[2*digit +: 3];
    assign square_one_next[digit]      = square_digit[1] ^ square_digit[0];
    assign square_two_next[digit]      = (square_digit[2] & ~square_digit[1] & ~square_digit[0]) | (~square_digit[2] & square_digit[1] & square_digit[0]);
    assign square_negative_next[digit] = square_digit[2] & ~(square_digit[1] & square_digit[0]);

    assign cubic_digit                 = cubic_code[2*digit +: 3];
    assign cubic_one_next[digit]       = cubic_digit[1] ^ cubic_digit[0];
    assign cubic_two_next[digit]       = (cubic_digit[2] & ~cubic_digit[1] & ~cubic_digit[0]) | (~cubic_digit[2] & cubic_digit[1] & cubic_digit[0]);
    assign cubic_negative_next[digit]  = cubic_digit[2] & ~(cubic_digit[1] & cubic_digit[0]);
  end

  // operands
  logic [LINEAR_DIGITS-1:0] linear_one;
  logic [LINEAR_DIGITS-1:0] linear_two;
  logic [LINEAR_DIGITS-1:0] linear_negative;
  logic [WEIGHT_DIGITS-1:0] square_one;
  logic [WEIGHT_DIGITS-1:0] square_two;
  logic [WEIGHT_DIGITS-1:0] square_negative;
  logic [WEIGHT_DIGITS-1:0] cubic_one;
  logic [WEIGHT_DIGITS-1:0] cubic_two;
  logic [WEIGHT_DIGITS-1:0] cubic_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node            <= '0;
      linear          <= '0;
      square          <= '0;
      cubic           <= '0;
      linear_one      <= '0;
      linear_two      <= '0;
      linear_negative <= '0;
      square_one      <= '0;
      square_two      <= '0;
      square_negative <= '0;
      cubic_one       <= '0;
      cubic_two       <= '0;
      cubic_negative  <= '0;
    end else begin
      node            <= terms[15:4];
      linear          <= terms[35:18];
      square          <= terms[52:39];
      cubic           <= terms[70:54];
      linear_one      <= linear_one_next;
      linear_two      <= linear_two_next;
      linear_negative <= linear_negative_next;
      square_one      <= square_one_next;
      square_two      <= square_two_next;
      square_negative <= square_negative_next;
      cubic_one       <= cubic_one_next;
      cubic_two       <= cubic_two_next;
      cubic_negative  <= cubic_negative_next;
    end
  end

  // product rows
  // A row holds its sign bit inverted, which adds one unit at the sign's
  // place. ROW_SIGNS takes these off for all rows, modulo 2^30.
  function automatic logic [29:0] row_signs(int sign_bit, int digits, int shift);
    logic [29:0] total;
    total = '0;
    for (int digit = 0; digit < digits; digit++) begin
      total = total - (30'd1 << (sign_bit + 2 * digit + shift));
    end
    return total;
  endfunction

  localparam logic [29:0] ROW_SIGNS = row_signs(18, LINEAR_DIGITS, 3)
                                    + row_signs(14, WEIGHT_DIGITS, 3)
                                    + row_signs(17, WEIGHT_DIGITS, 0);

  logic [LINEAR_DIGITS-1:0][18:0] linear_row;
  logic [WEIGHT_DIGITS-1:0][14:0] square_row;
  logic [WEIGHT_DIGITS-1:0][17:0] cubic_row;

  for (genvar digit = 0; digit < LINEAR_DIGITS; digit++) begin : g_linear_digit
    logic [18:0] multiple;
    logic [18:0] row;

    assign multiple          = ({19{linear_one[digit]}} & {linear[17], linear}) | ({19{linear_two[digit]}} & {linear, 1'b0});
    assign row               = multiple ^ {19{linear_negative[digit]}};
    assign linear_row[digit] = {~row[18], row[17:0]};
  end

  for (genvar digit = 0; digit < WEIGHT_DIGITS; digit++) begin : g_weight_digit
    logic [14:0] square_multiple;
    logic [14:0] square_signed;
    logic [17:0] cubic_multiple;
    logic [17:0] cubic_signed;

    assign square_multiple   = ({15{square_one[digit]}} & {square[13], square}) | ({15{square_two[digit]}} & {square, 1'b0});
    assign square_signed     = square_multiple ^ {15{square_negative[digit]}};
    assign square_row[digit] = {~square_signed[14], square_signed[13:0]};

    assign cubic_multiple    = ({18{cubic_one[digit]}} & {cubic[16], cubic}) | ({18{cubic_two[digit]}} & {cubic, 1'b0});
    assign cubic_signed      = cubic_multiple ^ {18{cubic_negative[digit]}};
    assign cubic_row[digit]  = {~cubic_signed[17], cubic_signed[16:0]};
  end

  // c0 * 8192 + c1 * w1 + c2 * w2 + c3 * w3, with w1 = 8 e
  // The rows, their negation units and c0 form one adder tree with a
  // single carry network. Registering the products apart was no faster
  // and larger.
  always_comb begin
    sum_next = (30'(node) <<< 17) + ROW_SIGNS;
    for (int digit = 0; digit < LINEAR_DIGITS; digit++) begin
      sum_next = sum_next + (30'(linear_row[digit]) << (2 * digit + 3)) + (30'(linear_negative[digit]) << (2 * digit + 3));
    end
    for (int digit = 0; digit < WEIGHT_DIGITS; digit++) begin
      sum_next = sum_next + (30'(square_row[digit]) << (2 * digit + 3)) + (30'(square_negative[digit]) << (2 * digit + 3));
      sum_next = sum_next + (30'(cubic_row[digit]) << (2 * digit)) + (30'(cubic_negative[digit]) << (2 * digit));
    end
  end

  // round to nearest, ties away from zero
  assign rounded = 16'((sum + (sum[29] ? 30'sd8191 : 30'sd8192)) >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum            <= '0;
      value          <= '0;
      value_previous <= '0;
    end else begin
      sum            <= sum_next;
      value          <= rounded;
      value_previous <= value;
    end
  end

endmodule
