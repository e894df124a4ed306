# ---------------------------------------------------------------------------
# rtl.patch  Revision 1.1 register unit: alarm persistence, ID 2
# ---------------------------------------------------------------------------

--- a/rtl/sfn_pkg.sv
+++ b/rtl/sfn_pkg.sv
@@ -65,6 +65,7 @@
   localparam logic [15:0] ADDR_PPS_TIME_LO     = 16'h001C;
   localparam logic [15:0] ADDR_PPS_TIME_HI     = 16'h0020;
   localparam logic [15:0] ADDR_QUEUE_PEAK      = 16'h0024;
+  localparam logic [15:0] ADDR_IRQ_PERSIST     = 16'h0028;
 
   // memory windows
   localparam logic [15:0] BASE_CFG_CODE        = 16'h1000;
--- a/rtl/sfn_regs.sv
+++ b/rtl/sfn_regs.sv
@@ -69,7 +69,7 @@
 
   localparam int SITES = SITES_PER_LANE * LANES;
 
-  localparam logic [31:0] ID_VALUE = {16'h5346, 8'(LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5346, 8'(LANES), 8'h02};
 
   // register index, address bits [5:2]
   localparam logic [3:0] INDEX_ID              = ADDR_ID[5:2];
@@ -82,6 +82,7 @@
   localparam logic [3:0] INDEX_PPS_TIME_LO     = ADDR_PPS_TIME_LO[5:2];
   localparam logic [3:0] INDEX_PPS_TIME_HI     = ADDR_PPS_TIME_HI[5:2];
   localparam logic [3:0] INDEX_QUEUE_PEAK      = ADDR_QUEUE_PEAK[5:2];
+  localparam logic [3:0] INDEX_IRQ_PERSIST     = ADDR_IRQ_PERSIST[5:2];
 
   // memory read source
   localparam logic [2:0] SOURCE_RESULT = 3'd5;
@@ -115,7 +116,7 @@
   assign high_half = access_addr[2];
   assign tap       = access_addr[13:11];
 
-  assign register_window = (access_addr[15:6] == '0) & (index <= INDEX_QUEUE_PEAK);
+  assign register_window = (access_addr[15:6] == '0) & (index <= INDEX_IRQ_PERSIST);
   assign code_window     = access_addr[15:9] == BASE_CFG_CODE[15:9];
   assign offset_window   = access_addr[15:9] == BASE_CFG_OFFSET[15:9];
   assign result_window   = access_addr[15:11] == BASE_RESULT[15:11];
@@ -216,6 +217,7 @@
 
   logic [SITES-1:0] irq_pending;
   logic [SITES-1:0] irq_enable;
+  logic [1:0]       irq_persist;
   logic [31:0]      register_rdata;
 
   always_comb begin
@@ -229,6 +231,7 @@
       INDEX_PPS_TIME_LO:     register_rdata = pps_time[31:0];
       INDEX_PPS_TIME_HI:     register_rdata = {pps_seen, 15'd0, pps_time[47:32]};
       INDEX_QUEUE_PEAK:      register_rdata = 32'(queue_peak);
+      INDEX_IRQ_PERSIST:     register_rdata = 32'(irq_persist);
       default:               register_rdata = '0;
     endcase
   end
@@ -336,6 +339,7 @@
   // ---------------------------------------------------------------------------
 
   logic [SITES-1:0] pending_clear;
+  logic [SITES-1:0] persist_set;
 
   assign pending_clear = (register_write & (index == INDEX_IRQ_PENDING)) ? access_wdata[SITES-1:0] : '0;
 
@@ -344,6 +348,7 @@
       site_start  <= '0;
       irq_pending <= '0;
       irq_enable  <= '0;
+      irq_persist <= '0;
       loop_gain   <= '0;
       wrap_write  <= 1'b0;
       wrap_wdata  <= '0;
@@ -372,16 +377,54 @@
           INDEX_QUEUE_PEAK: begin
             peak_clear <= 1'b1;
           end
+          INDEX_IRQ_PERSIST: begin
+            irq_persist <= access_wdata[1:0];
+          end
           default: begin
           end
         endcase
       end
 
       // a set in the same cycle as its clear wins
-      irq_pending <= (irq_pending & ~pending_clear) | pending_set[SITES-1:0];
+      irq_pending <= (irq_pending & ~pending_clear) | persist_set;
 
       irq_core <= |(irq_pending & irq_enable);
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Alarm persistence
+  // ---------------------------------------------------------------------------
+
+  // A record's pending set, its site and its out-of-tolerance bit all come
+  // from the offset unit's last stage, in the same cycle.
+  logic [1:0]       persist_count [SITES];
+  logic [SITES-1:0] persist_reached;
+  logic [SITES-1:0] persist_start;
+  logic [SITES-1:0] record_within;
+  logic             record_out_of_tolerance;
+  logic [4:0]       record_site;
+
+  assign record_out_of_tolerance = result_wdata[24];
+  assign record_site             = result_addr[7:3];
+
+  assign persist_start = (register_write & (index == INDEX_SITE_START)) ? access_wdata[SITES-1:0] : '0;
+  assign persist_set   = pending_set[SITES-1:0] & persist_reached;
+
+  for (genvar site = 0; site < SITES; site++) begin : g_site
+    assign persist_reached[site] = (persist_count[site] >= irq_persist);
+    assign record_within[site]   = result_write & ~record_out_of_tolerance & (record_site == 5'(site));
+
+    // a start in the cycle of a record wins over its update
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        persist_count[site] <= '0;
+      end else if (persist_start[site] | record_within[site]) begin
+        persist_count[site] <= '0;
+      end else if (pending_set[site] & (persist_count[site] != 2'd3)) begin
+        persist_count[site] <= persist_count[site] + 2'd1;
+      end
+    end
+  end
+
 endmodule
