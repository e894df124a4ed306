deliberate test bug: pending set only below the count
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -410,5 +410,5 @@
 
   assign persist_start = (register_write & (index == INDEX_SITE_START)) ? access_wdata[SITES-1:0] : '0;
-  assign persist_set   = pending_set[SITES-1:0] & persist_reached;
+  assign persist_set   = pending_set[SITES-1:0] & ~persist_reached;
 
   for (genvar site = 0; site < SITES; site++) begin : g_site
