// ---------------------------------------------------------------------------
// sfn_bridge_core.sv  Core half of the register bridge
// ---------------------------------------------------------------------------

module sfn_bridge_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic [15:2] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_taken,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    BUSY,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   req_sync;
  logic   withdrawn;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // An access not yet taken is dropped as soon as the request falls.
  assign access_valid = (state == WAIT) & req_sync;

  // handshake
  // Once taken, an access always completes. If the request fell meanwhile,
  // the fabric side has been reset and the acknowledge is not raised, so a
  // later request cannot pick up this result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      ack          <= 1'b0;
      withdrawn    <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state        <= WAIT;
            access_write <= req_write;
            access_addr  <= req_addr;
            access_wdata <= req_wdata;
          end
        end

        WAIT: begin
          withdrawn <= 1'b0;
          if (!req_sync) begin
            state <= IDLE;
          end else if (access_taken) begin
            state <= BUSY;
          end
        end

        BUSY: begin
          if (!req_sync) begin
            withdrawn <= 1'b1;
          end
          if (access_done) begin
            if (withdrawn | ~req_sync) begin
              state <= IDLE;
            end else begin
              state <= ACKNOWLEDGE;
              ack   <= 1'b1;
            end
          end
        end

        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // response
  // No reset, so a core reset cannot change it while the fabric samples it.
  always_ff @(posedge clk) begin
    if ((state == BUSY) & access_done) begin
      ack_rdata <= access_rdata;
      ack_error <= access_error;
    end
  end

endmodule
