// ---------------------------------------------------------------------------
// sfn_config.sv  Site start sequencer
// ---------------------------------------------------------------------------

module sfn_config
  import sfn_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [31:0]          site_start,

  output logic                 cfgc_read,
  output logic [5:0]           cfgc_addr,
  input  logic [63:0]          cfgc_rdata,

  output logic                 start_valid,
  output logic [4:0]           start_site,
  output logic                 start_enable,
  output logic [CHIP_BITS-1:0] start_k,
  output logic [LFSR_BITS-1:0] start_a,
  output logic [LFSR_BITS-1:0] start_b,
  output logic [FINE_BITS-1:0] start_d,
  input  logic                 start_ready,

  output logic                 seq_clear,
  output logic [4:0]           seq_clear_site
);

  localparam int SITES = LANES * SITES_PER_LANE;

  // sites without a lane are never started, because no lane would accept them
  localparam logic [31:0] SITE_MASK = (SITES >= 32) ? '1 : ((32'd1 << SITES) - 32'd1);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    LOAD,
    OFFER
  } state_t;

  state_t      state;
  logic [31:0] pending;
  logic [4:0]  lowest;
  logic [31:0] taken;

  // lowest pending site
  always_comb begin
    lowest = '0;
    for (int site = 31; site >= 0; site--) begin
      if (pending[site]) begin
        lowest = 5'(site);
      end
    end
  end

  assign taken = (state == IDLE && pending != '0) ? (32'd1 << lowest) : 32'd0;

  // a start written while the same site is taken is kept for another pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~taken) | (site_start & SITE_MASK);
    end
  end

  // ===========================================================================
  // Configuration read and start offer
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      cfgc_read      <= 1'b0;
      cfgc_addr      <= '0;
      start_valid    <= 1'b0;
      start_site     <= '0;
      start_enable   <= 1'b0;
      start_k        <= '0;
      start_a        <= '0;
      start_b        <= '0;
      start_d        <= '0;
      seq_clear      <= 1'b0;
      seq_clear_site <= '0;
    end else begin
      cfgc_read <= 1'b0;
      seq_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (pending != '0) begin
            cfgc_read  <= 1'b1;
            cfgc_addr  <= {1'b0, lowest};
            start_site <= lowest;
            state      <= READ;
          end
        end

        READ: begin
          state <= WAIT;
        end

        // configuration word valid two cycles after the read
        WAIT: begin
          state <= LOAD;
        end

        LOAD: begin
          start_valid  <= 1'b1;
          start_a      <= cfgc_rdata[12:0];
          start_b      <= cfgc_rdata[25:13];
          start_k      <= cfgc_rdata[38:26];
          start_d      <= cfgc_rdata[48:39];
          start_enable <= cfgc_rdata[49];
          state        <= OFFER;
        end

        OFFER: begin
          if (start_ready) begin
            start_valid    <= 1'b0;
            seq_clear      <= 1'b1;
            seq_clear_site <= start_site;
            state          <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
