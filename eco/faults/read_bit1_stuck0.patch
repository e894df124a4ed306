deliberate test bug: read data bit 1 of IRQ_PERSIST stuck at 0
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -232,5 +232,5 @@
       INDEX_PPS_TIME_HI:     register_rdata = {pps_seen, 15'd0, pps_time[47:32]};
       INDEX_QUEUE_PEAK:      register_rdata = 32'(queue_peak);
-      INDEX_IRQ_PERSIST:     register_rdata = 32'(irq_persist);
+      INDEX_IRQ_PERSIST:     register_rdata = 32'({1'b0, irq_persist[0]});
       default:               register_rdata = '0;
     endcase
