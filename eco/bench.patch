--- a/tb/pilchuck_sfn_tb.sv
+++ b/tb/pilchuck_sfn_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [15:0] ADDR_PPS_TIME_LO     = 16'h001C;
   localparam logic [15:0] ADDR_PPS_TIME_HI     = 16'h0020;
   localparam logic [15:0] ADDR_QUEUE_PEAK      = 16'h0024;
+  localparam logic [15:0] ADDR_IRQ_PERSIST     = 16'h0028;
   localparam logic [15:0] BASE_CFG_CODE        = 16'h1000;
   localparam logic [15:0] BASE_CFG_OFFSET      = 16'h2000;
   localparam logic [15:0] BASE_RESULT          = 16'h4000;
@@ -26,7 +27,7 @@
   localparam logic [15:0] MISSING_MARKER       = 16'hFFFE;
 
   localparam logic [15:0] ID_MARK       = 16'h5346;
-  localparam logic [7:0]  ID_VERSION    = 8'h01;
+  localparam logic [7:0]  ID_VERSION    = 8'h02;
   localparam int          SITES         = 32;
   localparam int          FRAME_CYCLES  = 21;
   localparam longint      PHASE_PERIOD  = 64'd8191 * 64'd1024;
@@ -307,6 +308,7 @@
       ADDR_PPS_TIME_LO:     return "PPS_TIME_LO";
       ADDR_PPS_TIME_HI:     return "PPS_TIME_HI";
       ADDR_QUEUE_PEAK:      return "QUEUE_PEAK";
+      ADDR_IRQ_PERSIST:     return "IRQ_PERSIST";
       default: ;
     endcase
     if (address[15:12] == 4'h1)
@@ -794,6 +796,7 @@
   bit   stream_stop   = 1'b0;
   bit   valid_gaps    = 1'b0;
   bit   flag_request  = 1'b0;
+  int   flagged_sample = -1;
 
   always @(negedge clk_core)
     tready_seen = s_axis_tready;
@@ -854,8 +857,10 @@
       data = random32();
       user = flag_request;
       present_sample(data, user);
-      if (user)
-        flag_request = 1'b0;
+      if (user) begin
+        flag_request   = 1'b0;
+        flagged_sample = accepted - 1;
+      end
       if (valid_gaps)
         stream_pause();
     end
@@ -1699,6 +1704,7 @@
     check_read(ADDR_SITE_ACTIVE, 32'h0, "sites after reset");
     check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits after reset");
     check_read(ADDR_QUEUE_PEAK, 32'h0, "queue peak after reset");
+    check_read(ADDR_IRQ_PERSIST, 32'h0, "persistence after reset");
     reg_read(ADDR_PPS_TIME_HI, data);
     if (data[31])
       fail("PPS_TIME_HI shows a pulse before any was sent");
@@ -1711,7 +1717,7 @@
     check_read(ADDR_ID, id_value, "identification after a refused write");
 
     // unmapped addresses
-    unmapped = '{16'h0028, 16'h0100, 16'h0FFC, 16'h1200, 16'h1FFC, 16'h2200, 16'h3000,
+    unmapped = '{16'h002C, 16'h0100, 16'h0FFC, 16'h1200, 16'h1FFC, 16'h2200, 16'h3000,
                  16'h4800, 16'h7FFC, 16'hA800, 16'hC000, 16'hFFFC};
     foreach (unmapped[index]) begin
       expect_error(1'b0, unmapped[index], 3'd2, "unmapped");
@@ -1747,6 +1753,10 @@
     reg_write(ADDR_WRAP_CORRECTION, 32'h0);
     reg_write(ADDR_QUEUE_PEAK, 32'h0);
     check_read(ADDR_QUEUE_PEAK, 32'h0, "queue peak after its clear");
+    data = random32();
+    reg_write(ADDR_IRQ_PERSIST, data);
+    check_read(ADDR_IRQ_PERSIST, {30'h0, data[1:0]}, "persistence");
+    reg_write(ADDR_IRQ_PERSIST, 32'h0);
     reg_write(ADDR_SITE_START, 32'h0);
 
     // configuration windows, every bit of a word, low half then high half
@@ -2183,6 +2193,508 @@
   endtask
 
   // ===========================================================================
+  // Persistence run
+  // ===========================================================================
+
+  // Sites 0 to 15 are those of pipe 0, which exist at every lane count and
+  // give at most one record per cycle.
+  localparam int PERSIST_SITES  = 16;
+  localparam int PERSIST_CHAIN  = 5;
+  localparam int CODE_PERIOD    = 8191;
+
+  // A tolerance of 0 puts every nonzero offset out of tolerance, and one
+  // above P/2 keeps every offset inside.
+  localparam logic [22:0] TOLERANCE_OUT = 23'h00_0000;
+  localparam logic [22:0] TOLERANCE_IN  = 23'h7F_FFFF;
+
+  // Out-of-tolerance pattern of each site's five chained records, the first
+  // record in the leftmost bit.
+  localparam logic [4:0] CHAIN_PATTERN [0:PERSIST_SITES-1] = '{
+    5'b11111, 5'b01111, 5'b11011, 5'b10111, 5'b11101, 5'b00111, 5'b11110, 5'b01011,
+    5'b11111, 5'b10101, 5'b01101, 5'b11001, 5'b00011, 5'b11100, 5'b10011, 5'b01111
+  };
+
+  // P in force for each record of the chain
+  localparam int CHAIN_PERSIST [0:PERSIST_CHAIN-1] = '{0, 1, 2, 3, 1};
+
+  // restarted between the second and third records, with the new run's first
+  // record in the frame of the third
+  localparam logic [15:0] CHAIN_RESTARTED = 16'h2100;
+  localparam int          RESTART_LEAD    = 1000;
+
+  // frames from a burst until its records are read, and between the aimed
+  // bursts, which repeats the phase of hclk against the burst exactly
+  localparam int BURST_DRAIN    = 40;
+  localparam int REPLAY_FRAMES  = 200;
+
+  // Aim of a write into a burst, in records after the first. The measured
+  // latencies land it about three records earlier, near the middle.
+  localparam real AIM_RECORD    = 10.5;
+
+  int          persist_level = 0;
+  int          chain_count   [0:PERSIST_SITES-1];
+  int          record_seq    [0:PERSIST_SITES-1];
+  logic [31:0] slot_low      [0:PERSIST_SITES-1][0:7];
+  bit          slot_read     [0:PERSIST_SITES-1][0:7];
+  logic [22:0] site_expected [0:PERSIST_SITES-1];
+  logic [15:0] burst_flags   = '0;
+  logic [15:0] burst_made    = '0;
+  int          dump_order    [0:PERSIST_SITES-1];
+  int          dump_rank     [0:PERSIST_SITES-1];
+  real         aim_delay     = 0.0;
+  int          persist_records = 0;
+
+  // sites of pipe 0 from position `first` on in dump order
+  function automatic logic [15:0] order_suffix(input int first);
+    logic [15:0] bits;
+    bits = '0;
+    for (int rank = 0; rank < PERSIST_SITES; rank++)
+      if (rank >= first)
+        bits[dump_order[rank]] = 1'b1;
+    return bits;
+  endfunction
+
+  task automatic persist_order();
+    int cycle_site [0:31];
+    int rank;
+    for (int cycle = 0; cycle < 32; cycle++)
+      cycle_site[cycle] = -1;
+    for (int site = 0; site < PERSIST_SITES; site++)
+      cycle_site[dump_cycle(site)] = site;
+    rank = 0;
+    for (int cycle = 0; cycle < 32; cycle++)
+      if (cycle_site[cycle] >= 0) begin
+        dump_order[rank]             = cycle_site[cycle];
+        dump_rank[cycle_site[cycle]] = rank;
+        rank = rank + 1;
+      end
+  endtask
+
+  task automatic write_persist(input int level, input string what);
+    logic [31:0] data;
+    data = random32();
+    data[1:0] = 2'(level);
+    reg_write(ADDR_IRQ_PERSIST, data);
+    persist_level = level;
+    check_read(ADDR_IRQ_PERSIST, 32'(level), what);
+  endtask
+
+  // Code word of a site: enabled, fine delay d0, starting chip k0.
+  task automatic write_code(input int site, input int k0);
+    logic [63:0] word;
+    word        = '0;
+    word[12:0]  = 13'(random32()) | 13'h1;
+    word[25:13] = 13'(random32()) | 13'h1;
+    word[38:26] = 13'(k0);
+    word[48:39] = 10'(random32());
+    word[49]    = 1'b1;
+    wide_write(BASE_CFG_CODE + 16'(site * 8), word, -1);
+  endtask
+
+  // Tolerance of every site for its next record, read back between records
+  // so that the offset unit's configuration read sees other words too.
+  task automatic write_tolerances(input logic [15:0] out_of_tolerance);
+    logic [63:0] word;
+    logic [63:0] readback;
+    for (int site = 0; site < PERSIST_SITES; site++) begin
+      word        = '0;
+      word[22:0]  = site_expected[site];
+      word[54:32] = out_of_tolerance[site] ? TOLERANCE_OUT : TOLERANCE_IN;
+      wide_write(BASE_CFG_OFFSET + 16'(site * 8), word, -1);
+    end
+    for (int site = 0; site < PERSIST_SITES; site++) begin
+      word        = '0;
+      word[22:0]  = site_expected[site];
+      word[54:32] = out_of_tolerance[site] ? TOLERANCE_OUT : TOLERANCE_IN;
+      wide_read(BASE_CFG_OFFSET + 16'(site * 8), -1, readback);
+      if (readback !== word)
+        fail($sformatf("%s read back 0x%016h, written 0x%016h", address_name(BASE_CFG_OFFSET + 16'(site * 8)),
+                       readback, word));
+    end
+  endtask
+
+  function automatic logic [15:0] chain_flags(input int record);
+    logic [15:0] bits;
+    for (int site = 0; site < PERSIST_SITES; site++)
+      bits[site] = CHAIN_PATTERN[site][PERSIST_CHAIN - 1 - record];
+    return bits;
+  endfunction
+
+  // Flag on sample `index`, which must not have been presented yet.
+  task automatic flag_sample(input int index, input string what);
+    if (accepted >= index) begin
+      fail($sformatf("%s: sample %0d for the flag has passed (%0d accepted)", what, index, accepted));
+      index = accepted + 1;
+    end
+    wait (accepted == index);
+    flag_request = 1'b1;
+    wait (flag_request == 1'b0);
+    if (flagged_sample != index)
+      fail($sformatf("%s: flag went with sample %0d, not %0d", what, flagged_sample, index));
+  endtask
+
+  task automatic wait_frame(input int frame, input string what);
+    if (accepted > frame + 1)
+      fail($sformatf("%s: frame %0d has passed (%0d accepted)", what, frame, accepted));
+    wait (accepted >= frame + 1);
+  endtask
+
+  // SITE_START of some sites, then their first frame with the flag. A start
+  // clears the site's count.
+  task automatic restart_persist_sites(input logic [15:0] sites, input int flag_index, input string what);
+    logic [31:0] active;
+    reg_read(ADDR_SITE_ACTIVE, active);
+    reg_write(ADDR_SITE_START, {16'h0, sites});
+    for (int site = 0; site < PERSIST_SITES; site++)
+      if (sites[site]) begin
+        chain_count[site] = 0;
+        record_seq[site]  = 0;
+      end
+    core_cycles(12 * FRAME_CYCLES);
+    check_read(ADDR_SITE_ACTIVE, active & ~{16'h0, sites}, {what, ": sites armed before the flag"});
+    flag_sample(flag_index, what);
+  endtask
+
+  // Reads the result word of each site's expected record. A record counts as
+  // made when its sequence number is due and its low half is new in the
+  // slot; the low half gives the record's own out-of-tolerance flag.
+  task automatic read_burst(input logic [15:0] sites, input string what);
+    logic [63:0] word;
+    int slot;
+    burst_flags = '0;
+    burst_made  = '0;
+    for (int site = 0; site < PERSIST_SITES; site++) begin
+      if (!sites[site])
+        continue;
+      slot = record_seq[site] % 8;
+      wide_read(BASE_RESULT + 16'((8 * site + slot) * 8), -1, word);
+      if (word[63:48] !== 16'(record_seq[site]) || (slot_read[site][slot] && word[31:0] === slot_low[site][slot])) begin
+        fail($sformatf("%s: no record %0d of site %0d (%s holds 0x%016h)", what, record_seq[site], site,
+                       address_name(BASE_RESULT + 16'((8 * site + slot) * 8)), word));
+        continue;
+      end
+      slot_low[site][slot]  = word[31:0];
+      slot_read[site][slot] = 1'b1;
+      record_seq[site]      = record_seq[site] + 1;
+      burst_made[site]      = 1'b1;
+      burst_flags[site]     = word[24];
+      persist_records       = persist_records + 1;
+    end
+  endtask
+
+  // One record of each made site, judged with the site's count before it
+  function automatic logic [15:0] judge_burst(input int level);
+    logic [15:0] sets;
+    sets = '0;
+    for (int site = 0; site < PERSIST_SITES; site++) begin
+      if (!burst_made[site])
+        continue;
+      sets[site] = burst_flags[site] && chain_count[site] >= level;
+      if (burst_flags[site])
+        chain_count[site] = (chain_count[site] < 3) ? chain_count[site] + 1 : 3;
+      else
+        chain_count[site] = 0;
+    end
+    return sets;
+  endfunction
+
+  // IRQ_PENDING against the bits the records must have set, then a clear
+  task automatic check_pending(input logic [15:0] expected, input string what);
+    logic [31:0] pending;
+    read_pending(pending);
+    if (pending !== {16'h0, expected})
+      fail($sformatf("%s: IRQ_PENDING 0x%08h, expected 0x%08h (P = %0d)", what, pending, {16'h0, expected},
+                     persist_level));
+    reg_write(ADDR_IRQ_PENDING, 32'hFFFF_FFFF);
+  endtask
+
+  // A write issued at a fixed delay after the acceptance that launches a
+  // burst's frame.
+  task automatic aimed_write(input int frame, input logic [15:0] address, input logic [31:0] data,
+                             input string what);
+    logic [31:0] ignored;
+    int response;
+    real target;
+    wait_frame(frame, what);
+    wait (accepted >= frame + 1);
+    target = accept_time + aim_delay;
+    if (accepted != frame + 1 || target <= $realtime)
+      fail($sformatf("%s: write could not be aimed at frame %0d", what, frame));
+    else
+      #(target - $realtime);
+    ahb_single(1'b1, address, data, 3'd2, 1'b1, ignored, response);
+    if (response != RESP_OKAY)
+      fail($sformatf("%s: write of %s: %s", what, address_name(address), response_name(response)));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Register and address checks
+  // ---------------------------------------------------------------------------
+
+  task automatic persist_register_checks();
+    logic [15:0] neighbours [0:7];
+    check_read(ADDR_IRQ_PERSIST, 32'h0, "persistence after reset");
+    reg_write(ADDR_IRQ_PERSIST, 32'hFFFF_FFFF);
+    check_read(ADDR_IRQ_PERSIST, 32'h3, "persistence written with ones");
+    reg_write(ADDR_IRQ_PERSIST, 32'hFFFF_FFFC);
+    check_read(ADDR_IRQ_PERSIST, 32'h0, "persistence written with 0xFFFFFFFC");
+    reg_write(ADDR_IRQ_PERSIST, 32'h5555_5555);
+    check_read(ADDR_IRQ_PERSIST, 32'h1, "persistence written with 0x55555555");
+    reg_write(ADDR_IRQ_PERSIST, 32'hAAAA_AAAA);
+    check_read(ADDR_IRQ_PERSIST, 32'h2, "persistence written with 0xAAAAAAAA");
+
+    // Addresses one bit away from IRQ_PERSIST and the end of the window
+    neighbours = '{16'h002C, 16'h0030, 16'h0038, 16'h0068, 16'h00A8, 16'h0128, 16'h0428, 16'h0828};
+    foreach (neighbours[index]) begin
+      expect_error(1'b0, neighbours[index], 3'd2, "unmapped");
+      expect_error(1'b1, neighbours[index], 3'd2, "unmapped");
+    end
+    expect_error(1'b1, ADDR_SITE_ACTIVE, 3'd2, "read-only");
+    expect_error(1'b1, ADDR_PPS_TIME_HI, 3'd2, "read-only");
+    expect_error(1'b1, ADDR_IRQ_PERSIST, 3'd0, "byte");
+    expect_error(1'b0, ADDR_IRQ_PERSIST, 3'd1, "halfword");
+    check_read(ADDR_IRQ_PERSIST, 32'h2, "persistence after refused accesses");
+
+    // the other read-write registers leave it alone, and it leaves them
+    reg_write(ADDR_LOOP_GAIN, 32'hFFFF_FFFF);
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFD);
+    reg_write(ADDR_WRAP_CORRECTION, 32'hFFFF_FFFD);
+    reg_write(ADDR_QUEUE_PEAK, 32'hFFFF_FFFD);
+    reg_write(ADDR_IRQ_PENDING, 32'hFFFF_FFFD);
+    reg_write(ADDR_SITE_START, 32'h0);
+    check_read(ADDR_IRQ_PERSIST, 32'h2, "persistence after writes of other registers");
+    reg_write(ADDR_IRQ_PERSIST, 32'h0000_0001);
+    check_read(ADDR_LOOP_GAIN, 32'hFFFF_FFFF, "loop gain after a persistence write");
+    check_read(ADDR_IRQ_ENABLE, site_bits(32'hFFFF_FFFD), "interrupt enable after a persistence write");
+    check_read(ADDR_WRAP_CORRECTION, 32'h1FFD, "wrap correction after a persistence write");
+    check_read(ADDR_QUEUE_PEAK, 32'h0, "queue peak after a persistence write");
+    check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits after a persistence write");
+    check_read(ADDR_ID, id_value, "identification after a persistence write");
+    check_read(ADDR_IRQ_PERSIST, 32'h1, "persistence");
+
+    reg_write(ADDR_LOOP_GAIN, 32'h0);
+    reg_write(ADDR_WRAP_CORRECTION, 32'h0);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    write_persist(0, "persistence before the stream");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Chained records
+  // ---------------------------------------------------------------------------
+
+  // Five records of every site, one code period apart, with the loop gains
+  // at 0 so that no carry moves a dump. Each record's tolerance and P are
+  // set between bursts.
+  task automatic persist_chain(output int last_burst);
+    logic [15:0] expected;
+    int first_burst;
+    int burst_frame;
+    int restart_flag;
+    string what;
+
+    first_burst = 100;
+    for (int record = 0; record < PERSIST_CHAIN; record++) begin
+      burst_frame = first_burst + record * CODE_PERIOD;
+      what        = $sformatf("record %0d of the chain, P = %0d", record + 1, CHAIN_PERSIST[record]);
+      write_tolerances(chain_flags(record));
+      if (persist_level != CHAIN_PERSIST[record])
+        write_persist(CHAIN_PERSIST[record], {what, ": write between records"});
+
+      if (record == 0) begin
+        restart_persist_sites(16'hFFFF, first_burst - 2, what);
+      end else if (record == 2) begin
+        // the restarted sites' code words put their new first dump in this burst
+        restart_flag = burst_frame - CODE_PERIOD + RESTART_LEAD;
+        for (int site = 0; site < PERSIST_SITES; site++)
+          if (CHAIN_RESTARTED[site])
+            write_code(site, RESTART_LEAD + 1);
+        restart_persist_sites(CHAIN_RESTARTED, restart_flag, {what, ": restart"});
+      end else if (record == 3) begin
+        // a fabric reset alone keeps P and every count
+        assert_fabric_reset();
+        #(fabric_minimum);
+        hresetn = 1'b1;
+        settle_after_reset({what, ": fabric reset"});
+        check_read(ADDR_IRQ_PERSIST, 32'(persist_level), {what, ": persistence after a fabric reset"});
+        check_read(ADDR_SITE_ACTIVE, 32'h0000_FFFF, {what, ": sites after a fabric reset"});
+      end
+
+      check_read(ADDR_IRQ_PERSIST, 32'(persist_level), {what, ": persistence after the configuration writes"});
+      wait_frame(burst_frame + BURST_DRAIN, what);
+      read_burst(16'hFFFF, what);
+      check_read(ADDR_SITE_ACTIVE, 32'h0000_FFFF, {what, ": sites"});
+      if (burst_flags !== chain_flags(record))
+        $display("%s: out-of-tolerance flags 0x%04h where the pattern gives 0x%04h", what, burst_flags,
+                 chain_flags(record));
+      expected = judge_burst(persist_level);
+      check_pending(expected, what);
+      $display("%s: flags 0x%04h, pending 0x%04h", what, burst_flags, expected);
+    end
+    last_burst = first_burst + (PERSIST_CHAIN - 1) * CODE_PERIOD;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Core reset and aimed writes
+  // ---------------------------------------------------------------------------
+
+  // A burst of first records after a start of every site, one frame after
+  // the flag because every k0 is 8190.
+  task automatic quick_burst(input int flag_index, input string what);
+    restart_persist_sites(16'hFFFF, flag_index, what);
+  endtask
+
+  task automatic persist_aimed(input int chain_end);
+    logic [31:0] pending;
+    logic [15:0] expected;
+    int burst_frame;
+    int first_set;
+    real launched;
+    real rise;
+    real fall;
+    real issued;
+    real rise_latency;
+    real fall_latency;
+
+    // core reset in the middle of every count, with P at 3
+    wait_frame(chain_end + BURST_DRAIN + 60, "core reset");
+    write_persist(3, "before a core reset");
+    @(posedge clk_core);
+    #(core_period * 0.41);
+    assert_core_reset();
+    #(core_minimum);
+    rst_core_n = 1'b1;
+    persist_level = 0;
+    for (int site = 0; site < PERSIST_SITES; site++)
+      chain_count[site] = 0;
+    settle_after_reset("core reset in the middle of a count");
+    check_read(ADDR_IRQ_PERSIST, 32'h0, "persistence after a core reset");
+    check_read(ADDR_IRQ_PENDING, 32'h0, "pending bits after a core reset");
+    check_read(ADDR_SITE_ACTIVE, 32'h0, "sites after a core reset");
+
+    // first records after the reset behave as 1.0, and measure the latencies
+    for (int site = 0; site < PERSIST_SITES; site++)
+      write_code(site, 8190);
+    write_tolerances(16'hFFFF);
+    reg_write(ADDR_IRQ_ENABLE, 32'd1 << dump_order[0]);
+    burst_frame = chain_end + 400;
+    quick_burst(burst_frame - 2, "first records after the core reset");
+    wait_frame(burst_frame, "first records after the core reset");
+    launched = accept_time;
+    irq_edge(1'b1, rise);
+    rise_latency = rise - launched;
+    wait_frame(burst_frame + BURST_DRAIN, "first records after the core reset");
+    read_burst(16'hFFFF, "first records after the core reset");
+    check_read(ADDR_SITE_ACTIVE, 32'h0000_FFFF, "sites after the core reset and a start");
+    expected = judge_burst(persist_level);
+    read_pending(pending);
+    if (pending !== {16'h0, expected})
+      fail($sformatf("first records after the core reset: IRQ_PENDING 0x%08h, expected 0x%08h", pending,
+                     {16'h0, expected}));
+    clear_at_once(pending, issued);
+    irq_edge(1'b0, fall);
+    fall_latency = fall - issued;
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    if (rise < 0.0 || fall < 0.0 || burst_flags != 16'hFFFF) begin
+      fail("first records after the core reset: no latency measured, aimed writes skipped");
+      return;
+    end
+    aim_delay = rise_latency - fall_latency + AIM_RECORD * core_period;
+    $display("aimed writes: rise %0.1f ns after the burst's sample, fall %0.1f ns after a clear, writes issued %0.1f ns after the sample",
+             rise_latency, fall_latency, aim_delay);
+
+    // a clear of every bit in the burst: the record in its cycle keeps its bit
+    burst_frame = burst_frame + REPLAY_FRAMES;
+    quick_burst(burst_frame - 2, "clear in a burst");
+    aimed_write(burst_frame, ADDR_IRQ_PENDING, 32'h0000_FFFF, "clear in a burst");
+    wait_frame(burst_frame + BURST_DRAIN, "clear in a burst");
+    read_burst(16'hFFFF, "clear in a burst");
+    void'(judge_burst(persist_level));
+    read_pending(pending);
+    first_set = -1;
+    for (int rank = 0; rank <= PERSIST_SITES; rank++)
+      if (pending[15:0] === order_suffix(rank))
+        first_set = rank;
+    if (first_set < 1 || first_set >= PERSIST_SITES || pending[31:16] != 0 || burst_flags != 16'hFFFF) begin
+      fail($sformatf("clear in a burst: IRQ_PENDING 0x%08h is no clean cut inside the burst", pending));
+      return;
+    end
+    $display("clear in a burst: took effect in the cycle of site %0d's record, position %0d of %0d",
+             dump_order[first_set], first_set, PERSIST_SITES);
+    reg_write(ADDR_IRQ_PENDING, 32'hFFFF_FFFF);
+
+    // P from 1 to 0 at the same cycle: that record is judged with P = 1
+    write_persist(1, "before a write in the cycle of a record");
+    burst_frame = burst_frame + REPLAY_FRAMES;
+    quick_burst(burst_frame - 2, "write of IRQ_PERSIST in the cycle of a record");
+    aimed_write(burst_frame, ADDR_IRQ_PERSIST, 32'h0, "write of IRQ_PERSIST in the cycle of a record");
+    persist_level = 0;
+    wait_frame(burst_frame + BURST_DRAIN, "write of IRQ_PERSIST in the cycle of a record");
+    read_burst(16'hFFFF, "write of IRQ_PERSIST in the cycle of a record");
+    void'(judge_burst(persist_level));
+    check_read(ADDR_IRQ_PERSIST, 32'h0, "persistence after a write in the cycle of a record");
+    check_pending(order_suffix(first_set + 1), "write of IRQ_PERSIST in the cycle of a record");
+
+    // SITE_START at the same cycle: the start wins over that record's count
+    write_persist(1, "before a start in the cycle of a record");
+    burst_frame = burst_frame + REPLAY_FRAMES;
+    quick_burst(burst_frame - 2, "start in the cycle of a record");
+    aimed_write(burst_frame, ADDR_SITE_START, 32'h0000_FFFF, "start in the cycle of a record");
+    wait_frame(burst_frame + BURST_DRAIN, "start in the cycle of a record");
+    read_burst(16'hFFFF, "start in the cycle of a record");
+    check_pending(16'h0, "start in the cycle of a record");
+    for (int site = 0; site < PERSIST_SITES; site++) begin
+      chain_count[site] = (dump_rank[site] > first_set && burst_flags[site]) ? 1 : 0;
+      record_seq[site]  = 0;
+    end
+    flag_sample(burst_frame + BURST_DRAIN + 40, "records after a start in the cycle of a record");
+    burst_frame = burst_frame + BURST_DRAIN + 42;
+    wait_frame(burst_frame + BURST_DRAIN, "records after a start in the cycle of a record");
+    read_burst(16'hFFFF, "records after a start in the cycle of a record");
+    expected = judge_burst(persist_level);
+    if (expected !== order_suffix(first_set + 1))
+      fail($sformatf("records after a start in the cycle of a record: counts give 0x%04h, the cut 0x%04h",
+                     expected, order_suffix(first_set + 1)));
+    check_pending(expected, "records after a start in the cycle of a record");
+  endtask
+
+  task automatic run_persist();
+    logic [31:0] upper;
+    int chain_end;
+
+    upper       = random32();
+    time_origin = {1'b0, upper[14:0], random32()};
+    power_on_reset();
+    irq_checks = 1'b1;
+    identify();
+    persist_order();
+    for (int site = 0; site < PERSIST_SITES; site++) begin
+      chain_count[site]   = 0;
+      record_seq[site]    = 0;
+      site_expected[site] = 23'(random32() % 32'(PHASE_PERIOD));
+      for (int slot = 0; slot < 8; slot++)
+        slot_read[site][slot] = 1'b0;
+    end
+    persist_register_checks();
+    for (int site = 0; site < PERSIST_SITES; site++)
+      write_code(site, 8190);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0000_FFFF);
+
+    gnss_timestamp = time_origin;
+    accepted       = 0;
+    valid_gaps     = 1'b0;
+    fork
+      stream_random();
+    join_none
+
+    persist_chain(chain_end);
+    persist_aimed(chain_end);
+
+    stream_stop = 1'b1;
+    core_cycles(2 * FRAME_CYCLES);
+    $display("persist: %0d records judged", persist_records);
+  endtask
+
+  // ===========================================================================
   // Main sequence and watchdog
   // ===========================================================================
 
@@ -2200,7 +2712,9 @@
              core_period, hclk_period, jitter ? " with jitter" : "");
 
     limit = 2.0e6;
-    if (test_name != "resets") begin
+    if (test_name == "persist") begin
+      limit = 6.0e6;
+    end else if (test_name != "resets") begin
       limit = 1.0e6;
       fork
         begin
@@ -2224,6 +2738,8 @@
         run_case();
       "resets":
         run_resets();
+      "persist":
+        run_persist();
       default: begin
         $display("BENCH FAIL (unknown test %s)", test_name);
         $fatal(1, "unknown test");
--- a/design.json
+++ b/design.json
@@ -63,17 +63,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=start_all",
-      "+test=track",
-      "+test=carry +seed=3",
-      "+test=muted +seed=4",
-      "+test=irq +jitter +seed=5",
-      "+test=wide +jitter +seed=7",
-      "+test=restart",
-      "+test=tswrap",
+      "+test=workload +cases=build/eco/tree/tests/cases",
+      "+test=start_all +cases=build/eco/tree/tests/cases",
+      "+test=track +cases=build/eco/tree/tests/cases",
+      "+test=carry +seed=3 +cases=build/eco/tree/tests/cases",
+      "+test=muted +seed=4 +cases=build/eco/tree/tests/cases",
+      "+test=irq +jitter +seed=5 +cases=build/eco/tree/tests/cases",
+      "+test=wide +jitter +seed=7 +cases=build/eco/tree/tests/cases",
+      "+test=restart +cases=build/eco/tree/tests/cases",
+      "+test=tswrap +cases=build/eco/tree/tests/cases",
       "+test=resets +seed=1",
-      "+test=resets +seed=2 +jitter"
+      "+test=resets +seed=2 +jitter",
+      "+test=persist +seed=6"
     ],
     "timescale": "1ns/1ps"
   },
