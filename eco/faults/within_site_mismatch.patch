deliberate test bug: records within tolerance clear the other sites
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -414,5 +414,5 @@
   for (genvar site = 0; site < SITES; site++) begin : g_site
     assign persist_reached[site] = (persist_count[site] >= irq_persist);
-    assign record_within[site]   = result_write & ~record_out_of_tolerance & (record_site == 5'(site));
+    assign record_within[site]   = result_write & ~record_out_of_tolerance & (record_site != 5'(site));
 
     // a start in the cycle of a record wins over its update
