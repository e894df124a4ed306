// ---------------------------------------------------------------------------
// stream_checker.sv  Sample-stream acceptance rules and interval figure
// ---------------------------------------------------------------------------

module stream_checker #(
  parameter int FRAME_CYCLES = 21
) (
  input  logic clk,
  input  logic rst_n,
  input  logic tvalid,
  input  logic tready,
  output int   errors,
  output int   transfers,
  output int   intervals,
  output int   longest_interval
);

  int  reset_edges     = 0;
  int  release_edges   = 0;
  int  since_transfer  = -1;
  int  interval_cycles = 0;
  bit  valid_held      = 1'b0;
  bit  ready_before    = 1'b0;
  bit  ready_seen      = 1'b0;

  initial begin
    errors           = 0;
    transfers        = 0;
    intervals        = 0;
    longest_interval = 0;
  end

  // ===========================================================================
  // Reset view
  // ===========================================================================

  // The core reset is synchronized in both edges by two flops, so the core is
  // in reset from the second clock edge that samples the pin low. Edges are
  // counted after the rules of the cycle that ends at the edge.
  task automatic count_reset_edges();
    if (rst_n !== 1'b1) begin
      reset_edges   = reset_edges + 1;
      release_edges = 0;
    end else begin
      reset_edges   = 0;
      release_edges = release_edges + 1;
    end
  endtask

  // ===========================================================================
  // Handshake rules
  // ===========================================================================

  // tready is taken mid-cycle, where its register has settled; tvalid is
  // taken at the edge that samples it.
  logic tready_seen = 1'b0;
  logic reset_seen  = 1'b1;

  // Test mode passes the reset straight to the flops, so a reset pin low in
  // mid-cycle is taken as reset as well.
  always @(negedge clk) begin
    tready_seen = tready;
    reset_seen  = (rst_n !== 1'b1);
  end

  always @(posedge clk) begin
    if (reset_edges >= 2) begin
      if (tready_seen !== 1'b0) begin
        errors = errors + 1;
        $display("%0t stream: s_axis_tready is %b while the core is in reset", $realtime, tready_seen);
      end
      since_transfer = -1;
      valid_held     = 1'b0;
      ready_before   = 1'b0;
    end else if (reset_edges > 0 || release_edges < 3 || reset_seen) begin
      since_transfer = -1;
      valid_held     = 1'b0;
      ready_before   = 1'b0;
      ready_seen     = (reset_edges == 0 && !reset_seen) && (ready_seen || tready_seen === 1'b1);
    end else begin
      // The core leaves reset at the second or third edge after the release
      // and is ready from the next one.
      ready_seen = ready_seen || tready_seen === 1'b1;
      if (release_edges == 4 && !ready_seen) begin
        errors = errors + 1;
        $display("%0t stream: s_axis_tready not high four cycles after the reset", $realtime);
      end

      if ($isunknown(tready_seen)) begin
        errors = errors + 1;
        $display("%0t stream: s_axis_tready is unknown", $realtime);
      end

      // acceptance pattern
      if (since_transfer >= 0) begin
        since_transfer = since_transfer + 1;
        if (since_transfer < FRAME_CYCLES && tready_seen === 1'b1) begin
          errors = errors + 1;
          $display("%0t stream: s_axis_tready high %0d cycles after a transfer", $realtime, since_transfer);
        end
        if (since_transfer == FRAME_CYCLES && tready_seen !== 1'b1) begin
          errors = errors + 1;
          $display("%0t stream: s_axis_tready not back %0d cycles after a transfer", $realtime, FRAME_CYCLES);
        end
      end
      if (ready_before && tready_seen !== 1'b1) begin
        errors = errors + 1;
        $display("%0t stream: s_axis_tready fell without a transfer", $realtime);
      end

      // interval between transfers with tvalid held high
      interval_cycles = interval_cycles + 1;
      if (tvalid !== 1'b1)
        valid_held = 1'b0;
      if (tvalid === 1'b1 && tready_seen === 1'b1) begin
        if (valid_held) begin
          intervals = intervals + 1;
          if (interval_cycles > longest_interval)
            longest_interval = interval_cycles;
        end
        transfers       = transfers + 1;
        interval_cycles = 0;
        since_transfer  = 0;
        valid_held      = 1'b1;
        ready_before    = 1'b0;
      end else begin
        ready_before = (tready_seen === 1'b1);
      end
    end
    count_reset_edges();
  end

endmodule
