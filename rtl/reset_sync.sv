// ---------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with test-mode bypass
// ---------------------------------------------------------------------------

module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic synced;

  if (ASYNC_ASSERT) begin : g_async_assert

    // assert at once, release after two edges
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        meta   <= 1'b0;
        synced <= 1'b0;
      end else begin
        meta   <= 1'b1;
        synced <= meta;
      end
    end

  end else begin : g_sync_assert

    // Both edges pass the two flops, so the reset only changes just after
    // a clock edge. These flops have no reset and are unknown until the
    // input has been low for two edges.
    always_ff @(posedge clk) begin
      meta   <= rst_n_in;
      synced <= meta;
    end

  end

  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
