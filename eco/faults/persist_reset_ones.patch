deliberate test bug: P resets to 3
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -349,5 +349,5 @@
       irq_pending <= '0;
       irq_enable  <= '0;
-      irq_persist <= '0;
+      irq_persist <= '1;
       loop_gain   <= '0;
       wrap_write  <= 1'b0;
