deliberate test bug: register window takes in 0x002C
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -117,5 +117,5 @@
   assign tap       = access_addr[13:11];
 
-  assign register_window = (access_addr[15:6] == '0) & (index <= INDEX_IRQ_PERSIST);
+  assign register_window = (access_addr[15:6] == '0) & (index <= (INDEX_IRQ_PERSIST | 4'h1));
   assign code_window     = access_addr[15:9] == BASE_CFG_CODE[15:9];
   assign offset_window   = access_addr[15:9] == BASE_CFG_OFFSET[15:9];
