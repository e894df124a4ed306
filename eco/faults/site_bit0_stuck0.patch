deliberate test bug: record site bit 0 stuck at 0
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -407,5 +407,5 @@
 
   assign record_out_of_tolerance = result_wdata[24];
-  assign record_site             = result_addr[7:3];
+  assign record_site             = {result_addr[7:4], 1'b0};
 
   assign persist_start = (register_write & (index == INDEX_SITE_START)) ? access_wdata[SITES-1:0] : '0;
