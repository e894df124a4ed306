// ---------------------------------------------------------------------------
// sfn_divider.sv  Restoring divider, two quotient bits per stage
// ---------------------------------------------------------------------------

module sfn_divider #(
  parameter int SIDE_BITS = 8,
  parameter int COPIES    = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [SIDE_BITS-1:0] in_side,
  input  logic [31:0]          in_dividend,
  input  logic [32:0]          in_divisor,
  output logic                 out_valid,
  output logic [SIDE_BITS-1:0] out_side,
  output logic [COPIES*11-1:0] out_quotient
);

  localparam int STEPS = 6;

  // The quotient is floor(2^11 * dividend / divisor) for a dividend no
  // larger than the divisor, one bit per compare-subtract and most
  // significant first. The first compare takes the dividend itself, so bit
  // 11 is set only when the two are equal. The remainder stays below the
  // divisor, which is at most 2^32, so 32 bits hold it. The last stage
  // limits the quotient to 2047 and registers one copy of it for each user.

  for (genvar step = 1; step <= STEPS; step++) begin : g_step

    logic                 valid;
    logic                 enable;
    logic                 step_clk;
    logic [SIDE_BITS-1:0] side;
    logic [SIDE_BITS-1:0] side_next;
    logic [2*step-1:0]    quotient;
    logic [32:0]          divisor_now;
    logic [32:0]          first_in;
    logic                 first_bit;
    logic [31:0]          first_out;
    logic                 second_bit;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0]          first_less;
    logic [33:0]          second_less;
    logic [31:0]          second_out;
    /* verilator lint_on UNUSEDSIGNAL */

    if (step == 1) begin : g_first
      assign enable      = in_valid;
      assign side_next   = in_side;
      assign first_in    = {1'b0, in_dividend};
      assign divisor_now = in_divisor;
    end else begin : g_next
      assign enable      = g_step[step-1].valid;
      assign side_next   = g_step[step-1].side;
      assign first_in    = {g_step[step-1].g_carry.remainder, 1'b0};
      assign divisor_now = g_step[step-1].g_carry.divisor;
    end

    // two compare-subtracts in series
    assign first_less  = {1'b0, first_in} - {1'b0, divisor_now};
    assign first_bit   = !first_less[33];
    assign first_out   = first_bit ? first_less[31:0] : first_in[31:0];
    assign second_less = {1'b0, first_out, 1'b0} - {1'b0, divisor_now};
    assign second_bit  = !second_less[33];
    assign second_out  = second_bit ? second_less[31:0] : {first_out[30:0], 1'b0};

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (step_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= enable;
      end
    end

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        side <= '0;
      end else begin
        side <= side_next;
      end
    end

    if (step == 1) begin : g_first_bits
      always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
          quotient <= '0;
        end else begin
          quotient <= {first_bit, second_bit};
        end
      end
    end else if (step < STEPS) begin : g_next_bits
      always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
          quotient <= '0;
        end else begin
          quotient <= {g_step[step-1].quotient, first_bit, second_bit};
        end
      end
    end else begin : g_limit
      logic [COPIES*11-1:0] limited;

      assign quotient = {g_step[step-1].quotient, first_bit, second_bit};

      always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
          limited <= '0;
        end else begin
          limited <= {COPIES{quotient[10:0] | {11{quotient[11]}}}};
        end
      end
    end

    if (step < STEPS) begin : g_carry
      logic [31:0] remainder;
      logic [32:0] divisor;

      always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder <= '0;
          divisor   <= '0;
        end else begin
          remainder <= second_out;
          divisor   <= divisor_now;
        end
      end
    end

  end

  assign out_valid    = g_step[STEPS].valid;
  assign out_side     = g_step[STEPS].side;
  assign out_quotient = g_step[STEPS].g_limit.limited;

endmodule
