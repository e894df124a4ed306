// ---------------------------------------------------------------------------
// sfn_bridge_fabric.sv  Fabric half of the register bridge
// ---------------------------------------------------------------------------

module sfn_bridge_fabric (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        rst_core_n,

  input  logic        access_valid,
  input  logic [15:2] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  output logic        req,
  output logic [15:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,

  input  logic        irq_core,
  output logic        irq_offset
);

  logic core_reset_seen;
  logic core_in_reset;
  logic ack_sync;
  logic launch;
  logic irq_sync;

  // ---------------------------------------------------------------------------
  // Core reset as seen from the fabric
  // ---------------------------------------------------------------------------

  // Set at once by a core reset pulse of any length, and held until the
  // first hclk edge after its release, so no core reset goes unseen.
  always_ff @(posedge hclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset_seen <= 1'b1;
    end else begin
      core_reset_seen <= 1'b0;
    end
  end

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_reset_seen),
    .q     (core_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Request and acknowledge
  // ---------------------------------------------------------------------------

  // The acknowledge reads as high after a fabric reset, so the first
  // request waits until the core has dropped the acknowledge of any access
  // that was cut off by that reset.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  assign launch = access_valid & ~req & ~ack_sync & ~core_in_reset;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_sync | core_in_reset) begin
      req <= 1'b0;
    end
  end

  // payload
  // No reset, so a fabric reset cannot change it while the core samples it.
  always_ff @(posedge hclk) begin
    if (launch) begin
      req_addr  <= access_addr;
      req_write <= access_write;
      req_wdata <= access_wdata;
    end
  end

  // completion
  // A waiting access ends with ERROR once the core is seen in reset, even
  // if its acknowledge arrives in the same cycle.
  assign access_done  = access_valid & (core_in_reset | (req & ack_sync));
  assign access_error = core_in_reset | ack_error;
  assign access_rdata = ack_rdata;

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (irq_core),
    .q     (irq_sync)
  );

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_offset <= 1'b0;
    end else begin
      irq_offset <= irq_sync;
    end
  end

endmodule
