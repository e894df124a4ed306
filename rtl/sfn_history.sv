// ---------------------------------------------------------------------------
// sfn_history.sv  Dump queue and history writer
// ---------------------------------------------------------------------------

module sfn_history
  import sfn_pkg::*;
#(
  parameter int LANES  = 8,
  parameter int COPIES = 20
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [LANES-1:0]        dump_valid,
  input  logic [LANES*COPIES-1:0] dump_valid_copy,
  input  logic [LANES*5-1:0]      dump_site,
  input  logic [LANES*2-1:0]      dump_tag,
  input  logic [LANES*280-1:0]    dump_taps,
  input  logic [LANES*48-1:0]     dump_time,
  input  logic [LANES*13-1:0]     dump_k,
  input  logic [LANES*10-1:0]     dump_d,

  output logic                    hist_write,
  output logic [7:0]              hist_addr,
  output logic [239:0]            hist_wdata,

  output logic                    rec_valid,
  output logic [4:0]              rec_site,
  output logic [15:0]             rec_seq,
  output logic [47:0]             rec_time,
  output logic [12:0]             rec_k,
  output logic [9:0]              rec_d,

  input  logic                    seq_clear,
  input  logic [4:0]              seq_clear_site,

  input  logic                    peak_clear,
  output logic [3:0]              queue_peak
);

  localparam int SITES          = LANES * SITES_PER_LANE;
  localparam int SITE_BITS      = $clog2(SITES);
  localparam int PORTS          = 2;
  localparam int LANES_PER_PORT = 4;
  localparam int DEPTH          = queue_depth(LANES);

  // the slot parity must survive the wrap from the last slot to slot 0
  localparam logic [DEPTH-1:0] ODD_SLOTS = {(DEPTH / 2){2'b10}};

  typedef struct packed {
    logic [4:0]           site;
    logic [TAG_BITS-1:0]  tag;
    logic [TIME_BITS-1:0] time_stamp;
    logic [CHIP_BITS-1:0] k;
    logic [FINE_BITS-1:0] d;
    logic [TAPS*48-1:0]   words;
  } record_t;

  // ===========================================================================
  // Lane records
  // ===========================================================================

  record_t lane_record [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [279:0] taps;

    assign taps = dump_taps[lane*280 +: 280];

    // history word per tap
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign lane_record[lane].words[tap*48 +: 24]      = taps[(2*tap)*ACC_BITS + 4 +: 24];
      assign lane_record[lane].words[tap*48 + 24 +: 24] = taps[(2*tap+1)*ACC_BITS + 4 +: 24];
    end

    assign lane_record[lane].site       = dump_site[lane*5 +: 5];
    assign lane_record[lane].tag        = dump_tag[lane*TAG_BITS +: TAG_BITS];
    assign lane_record[lane].time_stamp = dump_time[lane*TIME_BITS +: TIME_BITS];
    assign lane_record[lane].k          = dump_k[lane*CHIP_BITS +: CHIP_BITS];
    assign lane_record[lane].d          = dump_d[lane*FINE_BITS +: FINE_BITS];
  end

  // ===========================================================================
  // Enqueue ports
  // ===========================================================================

  // Port 0 takes lanes 0-3 and port 1 lanes 4-7. The schedule gives each
  // port at most one valid lane per cycle, and the select is an OR of the
  // valid lanes so that a second one cannot produce an unknown mix. Each
  // slice of a record is enabled by its own copy of the lane's dump_valid.
  localparam int RECORD_BITS = $bits(record_t);
  localparam int COPY_SLICE  = (RECORD_BITS + COPIES - 1) / COPIES;

  logic    port_valid  [PORTS];
  record_t port_select [PORTS];
  record_t lane_enable [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_enable
    for (genvar bit_index = 0; bit_index < RECORD_BITS; bit_index++) begin : g_bit
      assign lane_enable[lane][bit_index] = dump_valid_copy[lane*COPIES + bit_index / COPY_SLICE];
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_valid[port]  = 1'b0;
      port_select[port] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      port_valid[lane / LANES_PER_PORT]  = port_valid[lane / LANES_PER_PORT] | dump_valid[lane];
      port_select[lane / LANES_PER_PORT] = port_select[lane / LANES_PER_PORT] | (lane_record[lane] & lane_enable[lane]);
    end
  end

  // ===========================================================================
  // Input registers by slot parity
  // ===========================================================================

  // Bank 0 feeds only the even queue slots and bank 1 only the odd ones, so
  // the queue entries need no data select. The parity of the slot that the
  // first new record will take decides its bank, and port 0 goes first.
  logic [DEPTH-1:0] write_slot;
  logic             push_first;
  logic             push_second;
  logic             arrive_first;
  logic             arrive_second;
  logic             first_odd;
  record_t          first_select;
  record_t          bank_select [2];
  logic             bank_enable [2];
  record_t          bank_record [2];

  assign arrive_first  = port_valid[0] | port_valid[1];
  assign arrive_second = port_valid[0] & port_valid[1];
  assign first_select  = port_valid[0] ? port_select[0] : port_select[1];

  assign first_odd = (|(write_slot & ODD_SLOTS)) ^ push_first ^ push_second;

  assign bank_select[0] = first_odd ? port_select[1] : first_select;
  assign bank_select[1] = first_odd ? first_select : port_select[1];
  assign bank_enable[0] = first_odd ? arrive_second : arrive_first;
  assign bank_enable[1] = first_odd ? arrive_first : arrive_second;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic    bank_gclk;
    record_t held;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_enable[bank]),
      .test_enable (scan_en),
      .gclk        (bank_gclk)
    );

    always_ff @(posedge bank_gclk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= bank_select[bank];
      end
    end

    assign bank_record[bank] = held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_first  <= 1'b0;
      push_second <= 1'b0;
    end else begin
      push_first  <= arrive_first;
      push_second <= arrive_second;
    end
  end

  // ===========================================================================
  // Queue entries
  // ===========================================================================

  logic [DEPTH-1:0] read_slot;
  logic [3:0]       occupancy;
  logic [DEPTH-1:0] entry_enable;
  record_t          entry [DEPTH];
  logic             pop;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    localparam int PREVIOUS = (slot + DEPTH - 1) % DEPTH;

    logic    entry_gclk;
    record_t stored;

    assign entry_enable[slot] = (push_first & write_slot[slot]) | (push_second & write_slot[PREVIOUS]);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable[slot]),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= bank_record[slot % 2];
      end
    end

    assign entry[slot] = stored;
  end

  // one-hot pointers
  logic [DEPTH-1:0] read_next;

  assign pop       = (occupancy != 4'd0);
  assign read_next = pop ? {read_slot[DEPTH-2:0], read_slot[DEPTH-1]} : read_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot  <= DEPTH'(1);
      occupancy  <= 4'd0;
    end else begin
      if (push_second) begin
        write_slot <= DEPTH'({write_slot, write_slot} >> (DEPTH - 2));
      end else if (push_first) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end

      read_slot <= read_next;
      occupancy <= occupancy + 4'(push_first) + 4'(push_second) - 4'(pop);
    end
  end

  // head site and tag
  // These are kept in their own register, loaded from the next head entry
  // or from the bank that writes it, because the per-site lookups behind
  // them do not fit in one cycle after the 14-way select.
  logic [4:0]          head_site;
  logic [TAG_BITS-1:0] head_tag;
  logic [4:0]          next_site;
  logic [TAG_BITS-1:0] next_tag;

  always_comb begin
    next_site = '0;
    next_tag  = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_next[slot] && entry_enable[slot]) begin
        next_site = next_site | bank_record[slot % 2].site;
        next_tag  = next_tag | bank_record[slot % 2].tag;
      end else if (read_next[slot]) begin
        next_site = next_site | entry[slot].site;
        next_tag  = next_tag | entry[slot].tag;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_site <= '0;
      head_tag  <= '0;
    end else begin
      head_site <= next_site;
      head_tag  <= next_tag;
    end
  end

  // ===========================================================================
  // Peak occupancy
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_peak <= 4'd0;
    end else if (peak_clear) begin
      queue_peak <= occupancy;
    end else if (occupancy > queue_peak) begin
      queue_peak <= occupancy;
    end
  end

  // ===========================================================================
  // Retire
  // ===========================================================================

  record_t head;

  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_slot[slot]) begin
        head = head | entry[slot];
      end
    end
  end

  // per-site sequence and start tag
  logic [SEQ_BITS-1:0] site_seq [SITES];
  logic [TAG_BITS-1:0] site_tag [SITES];
  logic [SEQ_BITS-1:0] head_seq;
  logic                head_current;
  logic                retire;

  assign head_seq     = site_seq[head_site[SITE_BITS-1:0]];
  assign head_current = (head_tag == site_tag[head_site[SITE_BITS-1:0]]);

  // A record dumped before its site was restarted is dropped, so that the
  // restarted site's history begins with its own first dump.
  assign retire = pop & head_current;

  for (genvar site = 0; site < SITES; site++) begin : g_site
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        site_seq[site] <= '0;
        site_tag[site] <= '0;
      end else if (seq_clear && seq_clear_site == 5'(site)) begin
        site_seq[site] <= '0;
        site_tag[site] <= site_tag[site] + 1'b1;
      end else if (retire && head_site == 5'(site)) begin
        site_seq[site] <= site_seq[site] + 1'b1;
      end
    end
  end

  // ===========================================================================
  // Output registers
  // ===========================================================================

  logic output_gclk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (retire),
    .test_enable (scan_en),
    .gclk        (output_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_write <= 1'b0;
      rec_valid  <= 1'b0;
    end else begin
      hist_write <= retire;
      rec_valid  <= retire;
    end
  end

  // history write and offset record
  always_ff @(posedge output_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hist_addr  <= '0;
      hist_wdata <= '0;
      rec_site   <= '0;
      rec_seq    <= '0;
      rec_time   <= '0;
      rec_k      <= '0;
      rec_d      <= '0;
    end else begin
      hist_addr  <= {head_site, head_seq[2:0]};
      hist_wdata <= head.words;
      rec_site   <= head_site;
      rec_seq    <= head_seq;
      rec_time   <= head.time_stamp;
      rec_k      <= head.k;
      rec_d      <= head.d;
    end
  end

endmodule
