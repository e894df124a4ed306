deliberate test bug: IRQ_PERSIST index with bit 0 inverted
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -83,5 +83,5 @@
   localparam logic [3:0] INDEX_PPS_TIME_HI     = ADDR_PPS_TIME_HI[5:2];
   localparam logic [3:0] INDEX_QUEUE_PEAK      = ADDR_QUEUE_PEAK[5:2];
-  localparam logic [3:0] INDEX_IRQ_PERSIST     = ADDR_IRQ_PERSIST[5:2];
+  localparam logic [3:0] INDEX_IRQ_PERSIST     = ADDR_IRQ_PERSIST[5:2] ^ 4'h1;
 
   // memory read source
