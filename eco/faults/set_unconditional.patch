deliberate test bug: pending set by every out-of-tolerance record, as in 1.0
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -387,5 +387,5 @@
 
       // a set in the same cycle as its clear wins
-      irq_pending <= (irq_pending & ~pending_clear) | persist_set;
+      irq_pending <= (irq_pending & ~pending_clear) | pending_set[SITES-1:0];
 
       irq_core <= |(irq_pending & irq_enable);
