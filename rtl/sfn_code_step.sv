// ---------------------------------------------------------------------------
// sfn_code_step.sv  Gold code generator step for one site
// ---------------------------------------------------------------------------

module sfn_code_step
  import sfn_pkg::*;
(
  input  logic [CHIP_BITS-1:0] chip,
  input  logic [LFSR_BITS-1:0] state_a,
  input  logic [LFSR_BITS-1:0] state_b,
  input  logic [1:0]           carry,
  output logic [CHIP_BITS-1:0] chip_next,
  output logic [LFSR_BITS-1:0] state_a_next,
  output logic [LFSR_BITS-1:0] state_b_next,
  output logic                 wrap
);

  localparam logic [CHIP_BITS-1:0] LAST_CHIP = CHIP_BITS'(CODE_LENGTH - 1);

  // feedback for one and for two steps
  logic feedback_a;
  logic feedback_b;
  logic feedback_a_second;
  logic feedback_b_second;

  assign feedback_a        = state_a[0] ^ state_a[1] ^ state_a[3] ^ state_a[4];
  assign feedback_b        = state_b[0] ^ state_b[4] ^ state_b[5] ^ state_b[7] ^ state_b[9] ^ state_b[10];
  assign feedback_a_second = state_a[1] ^ state_a[2] ^ state_a[4] ^ state_a[5];
  assign feedback_b_second = state_b[1] ^ state_b[5] ^ state_b[6] ^ state_b[8] ^ state_b[10] ^ state_b[11];

  always_comb begin
    case (carry)
      CARRY_PLUS: begin
        chip_next    = chip;
        state_a_next = state_a;
        state_b_next = state_b;
        wrap         = 1'b0;
      end
      CARRY_MINUS: begin
        wrap         = chip >= LAST_CHIP - 1;
        chip_next    = wrap ? chip - (LAST_CHIP - 1) : chip + 2;
        state_a_next = {feedback_a_second, feedback_a, state_a[12:2]};
        state_b_next = {feedback_b_second, feedback_b, state_b[12:2]};
      end
      default: begin
        wrap         = chip == LAST_CHIP;
        chip_next    = wrap ? '0 : chip + 1;
        state_a_next = {feedback_a, state_a[12:1]};
        state_b_next = {feedback_b, state_b[12:1]};
      end
    endcase
  end

endmodule
