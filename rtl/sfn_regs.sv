// ---------------------------------------------------------------------------
// sfn_regs.sv  Control registers and memory arbitration
// ---------------------------------------------------------------------------

module sfn_regs
  import sfn_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:2]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_taken,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         access_error,

  input  logic         hist_write,
  input  logic [7:0]   hist_addr,
  input  logic [239:0] hist_wdata,
  input  logic         result_write,
  input  logic [7:0]   result_addr,
  input  logic [63:0]  result_wdata,
  input  logic         cfgc_read,
  input  logic [5:0]   cfgc_addr,
  output logic [63:0]  cfgc_rdata,
  input  logic         cfgo_read,
  input  logic [5:0]   cfgo_addr,
  output logic [63:0]  cfgo_rdata,

  output logic [31:0]  site_start,
  input  logic [31:0]  site_active,
  input  logic [31:0]  pending_set,
  output logic [31:0]  loop_gain,
  output logic         wrap_write,
  output logic [12:0]  wrap_wdata,
  input  logic [12:0]  wrap_correction,
  input  logic [47:0]  pps_time,
  input  logic         pps_seen,
  output logic         peak_clear,
  input  logic [3:0]   queue_peak,
  output logic         irq_core,

  output logic [4:0]   hist_ram_enable,
  output logic         hist_ram_write,
  output logic [7:0]   hist_ram_addr,
  output logic [239:0] hist_ram_wdata,
  input  logic [239:0] hist_ram_rdata,
  output logic         result_ram_enable,
  output logic         result_ram_write,
  output logic [7:0]   result_ram_addr,
  output logic [63:0]  result_ram_wdata,
  input  logic [63:0]  result_ram_rdata,
  output logic         code_ram_enable,
  output logic         code_ram_write,
  output logic [5:0]   code_ram_addr,
  output logic [63:0]  code_ram_wdata,
  input  logic [63:0]  code_ram_rdata,
  output logic         offset_ram_enable,
  output logic         offset_ram_write,
  output logic [5:0]   offset_ram_addr,
  output logic [63:0]  offset_ram_wdata,
  input  logic [63:0]  offset_ram_rdata
);

  localparam int SITES = SITES_PER_LANE * LANES;

  localparam logic [31:0] ID_VALUE = {16'h5346, 8'(LANES), 8'h03};

  // register index, address bits [5:2]
  localparam logic [3:0] INDEX_ID              = ADDR_ID[5:2];
  localparam logic [3:0] INDEX_SITE_START      = ADDR_SITE_START[5:2];
  localparam logic [3:0] INDEX_SITE_ACTIVE     = ADDR_SITE_ACTIVE[5:2];
  localparam logic [3:0] INDEX_IRQ_PENDING     = ADDR_IRQ_PENDING[5:2];
  localparam logic [3:0] INDEX_IRQ_ENABLE      = ADDR_IRQ_ENABLE[5:2];
  localparam logic [3:0] INDEX_LOOP_GAIN       = ADDR_LOOP_GAIN[5:2];
  localparam logic [3:0] INDEX_WRAP_CORRECTION = ADDR_WRAP_CORRECTION[5:2];
  localparam logic [3:0] INDEX_PPS_TIME_LO     = ADDR_PPS_TIME_LO[5:2];
  localparam logic [3:0] INDEX_PPS_TIME_HI     = ADDR_PPS_TIME_HI[5:2];
  localparam logic [3:0] INDEX_QUEUE_PEAK      = ADDR_QUEUE_PEAK[5:2];
  localparam logic [3:0] INDEX_IRQ_PERSIST     = ADDR_IRQ_PERSIST[5:2];

  // memory read source
  localparam logic [2:0] SOURCE_RESULT = 3'd5;
  localparam logic [2:0] SOURCE_CODE   = 3'd6;
  localparam logic [2:0] SOURCE_OFFSET = 3'd7;

  // holding register contents
  localparam logic [1:0] HOLD_NONE  = 2'd0;
  localparam logic [1:0] HOLD_READ  = 2'd1;
  localparam logic [1:0] HOLD_WRITE = 2'd2;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic [3:0]  index;
  logic [12:0] word;
  logic        high_half;
  logic [2:0]  tap;
  logic        register_window;
  logic        code_window;
  logic        offset_window;
  logic        result_window;
  logic        history_window;
  logic        memory_window;
  logic        writable_window;
  logic        register_read_only;

  assign index     = access_addr[5:2];
  assign word      = access_addr[15:3];
  assign high_half = access_addr[2];
  assign tap       = access_addr[13:11];

  assign register_window = (access_addr[15:6] == '0) & (index <= INDEX_IRQ_PERSIST);
  assign code_window     = access_addr[15:9] == BASE_CFG_CODE[15:9];
  assign offset_window   = access_addr[15:9] == BASE_CFG_OFFSET[15:9];
  assign result_window   = access_addr[15:11] == BASE_RESULT[15:11];
  assign history_window  = (access_addr[15:14] == BASE_HISTORY[15:14]) & (tap <= 3'(TAPS - 1));
  assign memory_window   = code_window | offset_window | result_window | history_window;
  assign writable_window = code_window | offset_window;

  assign register_read_only = (index == INDEX_ID)
                            | (index == INDEX_SITE_ACTIVE)
                            | (index == INDEX_PPS_TIME_LO)
                            | (index == INDEX_PPS_TIME_HI);

  // ---------------------------------------------------------------------------
  // Access kind and errors
  // ---------------------------------------------------------------------------

  // A wide word is read low half first, which fetches the whole word, and
  // written low half first, which only fills the holding register. The high
  // half must name the same word as the low half before it, so a reset or
  // a stray access in between gives ERROR instead of a torn word.
  logic [31:0] holding_data;
  logic [1:0]  holding_kind;
  logic [12:0] holding_word;
  logic        holding_read_match;
  logic        holding_write_match;
  logic        memory_read;
  logic        memory_write;
  logic        access_fault;
  logic        memory_access;
  logic        memory_busy;
  logic        memory_start;

  assign holding_read_match  = (holding_kind == HOLD_READ) & (holding_word == word);
  assign holding_write_match = (holding_kind == HOLD_WRITE) & (holding_word == word);

  assign memory_read  = memory_window & ~high_half & ~access_write;
  assign memory_write = writable_window & high_half & access_write & holding_write_match;

  assign access_fault = ~(register_window | memory_window)
                      | (register_window & access_write & register_read_only)
                      | (memory_window & access_write & ~writable_window)
                      | (memory_window & high_half & ~access_write & ~holding_read_match)
                      | (writable_window & high_half & access_write & ~holding_write_match);

  assign memory_access = memory_read | memory_write;

  // functional requests own the memory in their cycle
  assign memory_busy = (history_window & hist_write)
                     | (result_window & result_write)
                     | (code_window & cfgc_read)
                     | (offset_window & cfgo_read);

  assign memory_start = access_valid & memory_access & ~memory_busy;
  assign access_taken = access_valid & (~memory_access | ~memory_busy);

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------

  logic        access_memory;
  logic [63:0] wide_wdata;

  assign access_memory = access_valid & memory_access;
  assign wide_wdata    = {access_wdata, holding_data};

  // history, written by the dump queue, read by the bus
  for (genvar t = 0; t < TAPS; t++) begin : gen_history_enable
    assign hist_ram_enable[t] = hist_write | (access_memory & history_window & (tap == 3'(t)));
  end

  assign hist_ram_write = hist_write;
  assign hist_ram_addr  = hist_write ? hist_addr : access_addr[10:3];
  assign hist_ram_wdata = hist_wdata;

  // results, written by the offset unit, read by the bus
  assign result_ram_enable = result_write | (access_memory & result_window);
  assign result_ram_write  = result_write;
  assign result_ram_addr   = result_write ? result_addr : access_addr[10:3];
  assign result_ram_wdata  = result_wdata;

  // code configuration, read by the configuration unit
  assign code_ram_enable = cfgc_read | (access_memory & code_window);
  assign code_ram_write  = ~cfgc_read & access_write;
  assign code_ram_addr   = cfgc_read ? cfgc_addr : access_addr[8:3];
  assign code_ram_wdata  = wide_wdata;
  assign cfgc_rdata      = code_ram_rdata;

  // offset configuration, read by the offset unit
  assign offset_ram_enable = cfgo_read | (access_memory & offset_window);
  assign offset_ram_write  = ~cfgo_read & access_write;
  assign offset_ram_addr   = cfgo_read ? cfgo_addr : access_addr[8:3];
  assign offset_ram_wdata  = wide_wdata;
  assign cfgo_rdata        = offset_ram_rdata;

  // ---------------------------------------------------------------------------
  // Register read data
  // ---------------------------------------------------------------------------

  logic [SITES-1:0] irq_pending;
  logic [SITES-1:0] irq_enable;
  logic [1:0]       irq_persist;
  logic             irq_test;
  logic [31:0]      register_rdata;

  always_comb begin
    case (index)
      INDEX_ID:              register_rdata = ID_VALUE;
      INDEX_SITE_ACTIVE:     register_rdata = 32'(site_active[SITES-1:0]);
      INDEX_IRQ_PENDING:     register_rdata = 32'(irq_pending);
      INDEX_IRQ_ENABLE:      register_rdata = 32'(irq_enable);
      INDEX_LOOP_GAIN:       register_rdata = loop_gain;
      INDEX_WRAP_CORRECTION: register_rdata = 32'(wrap_correction);
      INDEX_PPS_TIME_LO:     register_rdata = pps_time[31:0];
      INDEX_PPS_TIME_HI:     register_rdata = {pps_seen, 15'd0, pps_time[47:32]};
      INDEX_QUEUE_PEAK:      register_rdata = 32'(queue_peak);
      INDEX_IRQ_PERSIST:     register_rdata = {irq_test, 29'd0, irq_persist};
      default:               register_rdata = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  logic        direct_done;
  logic        direct_error;
  logic [31:0] direct_rdata;
  logic        read_issued;
  logic        read_done;
  logic [2:0]  read_source;
  logic [63:0] memory_rdata;
  logic        register_write;
  logic        holding_write;

  assign register_write = access_valid & register_window & access_write & ~access_fault;
  assign holding_write  = access_valid & writable_window & ~high_half & access_write;

  // Register accesses, errors, low-half writes and high-half reads end
  // one cycle after they are taken, memory writes too. Memory reads end two
  // cycles after the request, when the wrapper's read register is loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_done  <= 1'b0;
      direct_error <= 1'b0;
      direct_rdata <= '0;
      read_issued  <= 1'b0;
      read_done    <= 1'b0;
      read_source  <= '0;
    end else begin
      direct_done  <= access_taken & ~memory_read;
      direct_error <= access_fault;
      read_issued  <= memory_start & ~access_write;
      read_done    <= read_issued;

      if (access_taken) begin
        if (access_write | access_fault) begin
          direct_rdata <= '0;
        end else if (memory_window) begin
          direct_rdata <= holding_data;
        end else begin
          direct_rdata <= register_rdata;
        end
      end

      if (memory_start) begin
        if (history_window) begin
          read_source <= tap;
        end else if (result_window) begin
          read_source <= SOURCE_RESULT;
        end else if (code_window) begin
          read_source <= SOURCE_CODE;
        end else begin
          read_source <= SOURCE_OFFSET;
        end
      end
    end
  end

  always_comb begin
    case (read_source)
      3'd0:          memory_rdata = 64'(hist_ram_rdata[0*48 +: 48]);
      3'd1:          memory_rdata = 64'(hist_ram_rdata[1*48 +: 48]);
      3'd2:          memory_rdata = 64'(hist_ram_rdata[2*48 +: 48]);
      3'd3:          memory_rdata = 64'(hist_ram_rdata[3*48 +: 48]);
      3'd4:          memory_rdata = 64'(hist_ram_rdata[4*48 +: 48]);
      SOURCE_RESULT: memory_rdata = result_ram_rdata;
      SOURCE_CODE:   memory_rdata = code_ram_rdata;
      default:       memory_rdata = offset_ram_rdata;
    endcase
  end

  assign access_done  = direct_done | read_done;
  assign access_error = direct_done & direct_error;
  assign access_rdata = read_done ? memory_rdata[31:0] : direct_rdata;

  // ---------------------------------------------------------------------------
  // Wide-word holding register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_data <= '0;
      holding_kind <= HOLD_NONE;
      holding_word <= '0;
    end else begin
      if (holding_write) begin
        holding_data <= access_wdata;
        holding_kind <= HOLD_WRITE;
        holding_word <= word;
      end else if (memory_start & ~access_write) begin
        holding_kind <= HOLD_READ;
        holding_word <= word;
      end else if (read_done) begin
        holding_data <= memory_rdata[63:32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  logic [SITES-1:0] pending_clear;
  logic [SITES-1:0] persist_set;

  assign pending_clear = (register_write & (index == INDEX_IRQ_PENDING)) ? access_wdata[SITES-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_start  <= '0;
      irq_pending <= '0;
      irq_enable  <= '0;
      irq_persist <= '0;
      irq_test    <= 1'b0;
      loop_gain   <= '0;
      wrap_write  <= 1'b0;
      wrap_wdata  <= '0;
      peak_clear  <= 1'b0;
      irq_core    <= 1'b0;
    end else begin
      site_start <= '0;
      wrap_write <= 1'b0;
      peak_clear <= 1'b0;

      if (register_write) begin
        case (index)
          INDEX_SITE_START: begin
            site_start <= 32'(access_wdata[SITES-1:0]);
          end
          INDEX_IRQ_ENABLE: begin
            irq_enable <= access_wdata[SITES-1:0];
          end
          INDEX_LOOP_GAIN: begin
            loop_gain <= access_wdata;
          end
          INDEX_WRAP_CORRECTION: begin
            wrap_write <= 1'b1;
            wrap_wdata <= (access_wdata[12:0] == 13'(CODE_LENGTH)) ? '0 : access_wdata[12:0];
          end
          INDEX_QUEUE_PEAK: begin
            peak_clear <= 1'b1;
          end
          INDEX_IRQ_PERSIST: begin
            irq_persist <= access_wdata[1:0];
            irq_test    <= access_wdata[31];
          end
          default: begin
          end
        endcase
      end

      // a set in the same cycle as its clear wins
      irq_pending <= (irq_pending & ~pending_clear) | persist_set;

      // the interrupt test bit raises the line as an enabled pending bit does
      irq_core <= |(irq_pending & irq_enable) | irq_test;
    end
  end

  // ---------------------------------------------------------------------------
  // Alarm persistence
  // ---------------------------------------------------------------------------

  // A record's pending set, its site and its out-of-tolerance bit all come
  // from the offset unit's last stage, in the same cycle.
  logic [1:0]       persist_count [SITES];
  logic [SITES-1:0] persist_reached;
  logic [SITES-1:0] persist_start;
  logic [SITES-1:0] record_within;
  logic             record_out_of_tolerance;
  logic [4:0]       record_site;

  assign record_out_of_tolerance = result_wdata[24];
  assign record_site             = result_addr[7:3];

  assign persist_start = (register_write & (index == INDEX_SITE_START)) ? access_wdata[SITES-1:0] : '0;
  assign persist_set   = pending_set[SITES-1:0] & persist_reached;

  for (genvar site = 0; site < SITES; site++) begin : g_site
    assign persist_reached[site] = (persist_count[site] >= irq_persist);
    assign record_within[site]   = result_write & ~record_out_of_tolerance & (record_site == 5'(site));

    // a start in the cycle of a record wins over its update
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        persist_count[site] <= '0;
      end else if (persist_start[site] | record_within[site]) begin
        persist_count[site] <= '0;
      end else if (pending_set[site] & (persist_count[site] != 2'd3)) begin
        persist_count[site] <= persist_count[site] + 2'd1;
      end
    end
  end

endmodule
