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
  logic [FINE_BITS-1:0]          linear_weight;
  logic [WEIGHT_BITS-1:0]        square_weight;
  logic [WEIGHT_BITS-1:0]        cubic_weight;

  // Farrow sum in units of 2^-17 LSB. The interpolant of 12-bit samples
  // stays within 2^29 of these units, so 30 bits hold the sum exactly.
  logic signed [29:0]            sum_next;
  logic signed [29:0]            sum;
  logic signed [POINT_BITS-1:0]  rounded;

  // operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node          <= '0;
      linear        <= '0;
      square        <= '0;
      cubic         <= '0;
      linear_weight <= '0;
      square_weight <= '0;
      cubic_weight  <= '0;
    end else begin
      node          <= terms[15:4];
      linear        <= terms[35:18];
      square        <= terms[52:39];
      cubic         <= terms[70:54];
      linear_weight <= fraction;
      square_weight <= weight_square;
      cubic_weight  <= weight_cube;
    end
  end

  // product rows, one per weight bit
  // The products are written out as rows to hold every operand bit to 18
  // loads. Built whole, a product was taken in radix 4 with the weight as
  // multiplicand in one instance, and a weight bit then drove 36 loads.
  // Each row holds its sign bit inverted (Baugh-Wooley), which adds one unit
  // at the sign's place. ROW_SIGNS takes these off for all rows, with the
  // sign of the first row at bit 20 (linear) and 16 (square, cubic).
  localparam logic [29:0] ROW_SIGNS = 30'd0
                                    - (30'((1 << FINE_BITS) - 1) << 20)
                                    - (30'((1 << WEIGHT_BITS) - 1) << 16)
                                    - (30'((1 << WEIGHT_BITS) - 1) << 16);

  logic [FINE_BITS-1:0][17:0]   linear_row;
  logic [WEIGHT_BITS-1:0][13:0] square_row;
  logic [WEIGHT_BITS-1:0][16:0] cubic_row;

  for (genvar row = 0; row < FINE_BITS; row++) begin : g_linear_row
    assign linear_row[row] = {~(linear[17] & linear_weight[row]), linear[16:0] & {17{linear_weight[row]}}};
  end

  for (genvar row = 0; row < WEIGHT_BITS; row++) begin : g_weight_row
    assign square_row[row] = {~(square[13] & square_weight[row]), square[12:0] & {13{square_weight[row]}}};
    assign cubic_row[row]  = {~(cubic[16] & cubic_weight[row]), cubic[15:0] & {16{cubic_weight[row]}}};
  end

  // c0 * 8192 + c1 * w1 + c2 * w2 + c3 * w3, with w1 = 8 e
  // The rows and c0 form one adder tree with a single carry network.
  // Registering the products apart was no faster and larger.
  always_comb begin
    sum_next = (30'(node) <<< 17) + ROW_SIGNS;
    for (int row = 0; row < FINE_BITS; row++) begin
      sum_next = sum_next + (30'(linear_row[row]) << (row + 3));
    end
    for (int row = 0; row < WEIGHT_BITS; row++) begin
      sum_next = sum_next + (30'(square_row[row]) << (row + 3)) + (30'(cubic_row[row]) << row);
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
