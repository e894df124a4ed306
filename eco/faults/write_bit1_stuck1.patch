deliberate test bug: P bit 1 written as 1
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -379,5 +379,5 @@
           end
           INDEX_IRQ_PERSIST: begin
-            irq_persist <= access_wdata[1:0];
+            irq_persist <= {1'b1, access_wdata[0]};
           end
           default: begin
