// ---------------------------------------------------------------------------
// sfn_lane_weights.sv  Power weights of a new fine delay
// ---------------------------------------------------------------------------

module sfn_lane_weights
  import sfn_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [FINE_BITS-1:0]     fraction_next,
  input  logic [2*FINE_BITS-3:0]   remainder_square_next,
  output logic [FINE_BITS-1:0]     fraction,
  output logic [WEIGHT_BITS-1:0]   point_square,
  output logic [WEIGHT_BITS-1:0]   point_cube,
  output logic [WEIGHT_BITS-1:0]   half_square,
  output logic [WEIGHT_BITS-1:0]   half_cube
);

  // A fraction e = 512 t + r has e^2 = r^2 + t (1024 r + 2^18) and
  // e^3 = r^3 + t (1536 r^2 + 786432 r + 2^27). The fine-delay point and the
  // half-sample point share r and differ in t, so one square and one cube
  // serve both.
  logic [2*FINE_BITS-3:0] remainder_square;
  logic [3*FINE_BITS-4:0] remainder_cube;
  logic [FINE_BITS-2:0]   remainder;
  logic                   upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction         <= '0;
      remainder_square <= '0;
      remainder_cube   <= '0;
    end else begin
      fraction         <= fraction_next;
      remainder_square <= remainder_square_next;
      remainder_cube   <= remainder_square_next * fraction_next[FINE_BITS-2:0];
    end
  end

  assign remainder = fraction[FINE_BITS-2:0];
  assign upper     = fraction[FINE_BITS-1];

  // e^2 / 128 and e^3 / 131072, rounded to nearest with ties up
  logic [WEIGHT_BITS-1:0] lower_square;
  logic [WEIGHT_BITS-1:0] upper_square;
  logic [WEIGHT_BITS-1:0] lower_cube;
  logic [WEIGHT_BITS-1:0] upper_cube;

  assign lower_square = 13'((21'(remainder_square) + 21'd64) >> 7);
  assign upper_square = 13'((21'(remainder_square) + (21'(remainder) << 10) + 21'd262208) >> 7);
  assign lower_cube   = 13'((31'(remainder_cube) + 31'd65536) >> 17);
  assign upper_cube   = 13'((31'(remainder_cube) + 31'(remainder_square) * 31'd1536
                             + 31'(remainder) * 31'd786432 + 31'd134283264) >> 17);

  // the fine-delay point has t = d[9], the half-sample point the other
  assign point_square = upper ? upper_square : lower_square;
  assign point_cube   = upper ? upper_cube : lower_cube;
  assign half_square  = upper ? lower_square : upper_square;
  assign half_cube    = upper ? lower_cube : upper_cube;

endmodule
