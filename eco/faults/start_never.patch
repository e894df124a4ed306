deliberate test bug: SITE_START never clears a count
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -409,5 +409,5 @@
   assign record_site             = result_addr[7:3];
 
-  assign persist_start = (register_write & (index == INDEX_SITE_START)) ? access_wdata[SITES-1:0] : '0;
+  assign persist_start = (register_write & (index == INDEX_SITE_START)) ? '0 : '0;
   assign persist_set   = pending_set[SITES-1:0] & persist_reached;
 
