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

  // c0 * 8192 + c1 * w1 + c2 * w2 + c3 * w3, with w1 = 8 e
  // The three products and c0 form one adder tree with a single carry
  // network. Registering the products apart was no faster and larger.
  assign sum_next = (30'(node) <<< 17)
                  + ((linear * $signed({1'b0, linear_weight})) <<< 3)
                  + ((square * $signed({1'b0, square_weight})) <<< 3)
                  + cubic * $signed({1'b0, cubic_weight});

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
