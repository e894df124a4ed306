// ---------------------------------------------------------------------------
// sfn_lane_weights.sv  Power weights of a new fine delay
// ---------------------------------------------------------------------------

module sfn_lane_weights
  import sfn_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [FINE_BITS-1:0]     fraction_next,
  input  logic [FINE_BITS-2:0]     remainder_copy_next,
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
  // serve both. The cube is taken as 512 r^2[17:9] r + r^2[8:0] r, with
  // each half on its own copy of r.
  logic [2*FINE_BITS-3:0] remainder_square;
  logic [3*FINE_BITS-4:0] remainder_cube;
  logic [FINE_BITS-2:0]   remainder;

  // The top bit of the fraction selects every weight bit, so it has one copy
  // for each slice of each weight.
  localparam int SLICE_BITS = (WEIGHT_BITS + 1) / 2;

  logic [7:0] upper_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction         <= '0;
      upper_copy       <= '0;
      remainder_square <= '0;
      remainder_cube   <= '0;
    end else begin
      fraction         <= fraction_next;
      upper_copy       <= {8{fraction_next[FINE_BITS-1]}};
      remainder_square <= remainder_square_next;
      remainder_cube   <= ((remainder_square_next[17:9] * remainder_copy_next) << 9)
                        + remainder_square_next[8:0] * fraction_next[FINE_BITS-2:0];
    end
  end

  assign remainder = fraction[FINE_BITS-2:0];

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
  for (genvar slice = 0; slice < 2; slice++) begin : g_slice

    localparam int LOW   = slice * SLICE_BITS;
    localparam int WIDTH = slice == 0 ? SLICE_BITS : WEIGHT_BITS - SLICE_BITS;

    assign point_square[LOW +: WIDTH] = upper_copy[4*slice]     ? upper_square[LOW +: WIDTH] : lower_square[LOW +: WIDTH];
    assign point_cube[LOW +: WIDTH]   = upper_copy[4*slice + 1] ? upper_cube[LOW +: WIDTH]   : lower_cube[LOW +: WIDTH];
    assign half_square[LOW +: WIDTH]  = upper_copy[4*slice + 2] ? lower_square[LOW +: WIDTH] : upper_square[LOW +: WIDTH];
    assign half_cube[LOW +: WIDTH]    = upper_copy[4*slice + 3] ? lower_cube[LOW +: WIDTH]   : upper_cube[LOW +: WIDTH];

  end

endmodule
