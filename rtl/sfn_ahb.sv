// ---------------------------------------------------------------------------
// sfn_ahb.sv  AHB-Lite register slave
// ---------------------------------------------------------------------------

module sfn_ahb (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        access_valid,
  output logic [15:2] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  logic        transfer;
  logic        data_phase;
  logic        error_first;
  logic [15:0] addr;
  logic        write;
  logic [2:0]  size;
  logic        format_error;

  // address phase
  // IDLE and BUSY get the zero-wait OKAY
  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ));

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      addr  <= '0;
      write <= 1'b0;
      size  <= '0;
    end else if (transfer) begin
      addr  <= ahb_haddr;
      write <= ahb_hwrite;
      size  <= ahb_hsize;
    end
  end

  // data phase checks
  assign format_error = (size != SIZE_WORD) | (addr[1:0] != 2'b00);

  assign access_valid = data_phase & ~format_error;
  assign access_addr  = addr[15:2];
  assign access_write = write;
  assign access_wdata = ahb_hwdata;

  // response
  // Every transfer has at least one wait state, so the response registers
  // only ever need the captured address phase and the bridge result.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      data_phase    <= 1'b0;
      error_first   <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else if (data_phase) begin
      if (format_error | (access_done & access_error)) begin
        data_phase    <= 1'b0;
        error_first   <= 1'b1;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else if (access_done) begin
        data_phase    <= 1'b0;
        ahb_hreadyout <= 1'b1;
        ahb_hrdata    <= access_rdata;
      end
    end else if (error_first) begin
      error_first   <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else begin
      data_phase    <= transfer;
      ahb_hreadyout <= ~transfer;
      ahb_hresp     <= 1'b0;
    end
  end

endmodule
