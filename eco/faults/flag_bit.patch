deliberate test bug: record flag taken from offset bit 23
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -406,5 +406,5 @@
   logic [4:0]       record_site;
 
-  assign record_out_of_tolerance = result_wdata[24];
+  assign record_out_of_tolerance = result_wdata[23];
   assign record_site             = result_addr[7:3];
 
