// ---------------------------------------------------------------------------
// ahb_checker.sv  AHB-Lite slave response protocol checker
// ---------------------------------------------------------------------------

module ahb_checker #(
  parameter int WAIT_LIMIT = 400
) (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       hsel,
  input  logic [1:0] htrans,
  input  logic       hready,
  input  logic       hreadyout,
  input  logic       hresp,
  input  logic [31:0] hrdata,
  output int         errors,
  output int         okay_responses,
  output int         error_responses
);

  bit data_phase    = 1'b0;
  bit error_first   = 1'b0;
  bit was_reset     = 1'b0;
  bit reset_seen    = 1'b0;
  int wait_cycles   = 0;
  bit reset_entry   = 1'b1;

  initial begin
    errors          = 0;
    okay_responses  = 0;
    error_responses = 0;
  end

  task automatic report(input string message);
    errors = errors + 1;
    $display("%0t ahb: %s", $realtime, message);
  endtask

  // ===========================================================================
  // Response rules
  // ===========================================================================

  // Outputs are taken mid-cycle, where every output register has settled;
  // the master's signals are taken at the edge that samples them.
  logic readyout_seen = 1'b1;
  logic resp_seen     = 1'b0;
  logic ready_seen    = 1'b1;
  logic [31:0] rdata_seen = '0;

  always @(negedge hclk) begin
    readyout_seen = hreadyout;
    resp_seen     = hresp;
    ready_seen    = hready;
    rdata_seen    = hrdata;
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      reset_seen  = 1'b1;
      was_reset   = 1'b1;
      data_phase  = 1'b0;
      error_first = 1'b0;
      wait_cycles = 0;
      if (readyout_seen !== 1'b1 && !reset_entry)
        report("hreadyout is not high during reset");
      if (resp_seen !== 1'b0 && !reset_entry)
        report("hresp is not 0 during reset");
      if (rdata_seen !== 32'h0 && !reset_entry)
        report($sformatf("hrdata is 0x%08h during reset", rdata_seen));
      reset_entry = 1'b0;
    end else if (reset_seen) begin
      if ($isunknown({readyout_seen, resp_seen}))
        report($sformatf("unknown response hreadyout=%b hresp=%b", readyout_seen, resp_seen));

      // idle bus
      if (!data_phase && (readyout_seen !== 1'b1 || resp_seen !== 1'b0))
        report($sformatf("response hreadyout=%b hresp=%b with no transfer in its data phase",
                         readyout_seen, resp_seen));

      // two-cycle error
      if (error_first && !(readyout_seen === 1'b1 && resp_seen === 1'b1))
        report("ERROR response not completed in its second cycle");
      if (!error_first && !was_reset && readyout_seen === 1'b1 && resp_seen === 1'b1)
        report("ERROR response without its first cycle");
      error_first = (readyout_seen === 1'b0 && resp_seen === 1'b1);

      // wait states
      if (readyout_seen === 1'b0) begin
        wait_cycles = wait_cycles + 1;
        if (wait_cycles == WAIT_LIMIT)
          report($sformatf("no response after %0d wait states", WAIT_LIMIT));
      end else begin
        wait_cycles = 0;
      end

      // completed transfers and the next data phase
      if (data_phase && readyout_seen === 1'b1) begin
        if (resp_seen === 1'b1)
          error_responses = error_responses + 1;
        else
          okay_responses = okay_responses + 1;
      end
      if (ready_seen === 1'b1)
        data_phase = (hsel === 1'b1 && htrans[1] === 1'b1);
      was_reset = 1'b0;
      reset_entry = 1'b1;
    end
  end

endmodule
