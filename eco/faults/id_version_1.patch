deliberate test bug: ID version field back at 1
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -70,5 +70,5 @@
   localparam int SITES = SITES_PER_LANE * LANES;
 
-  localparam logic [31:0] ID_VALUE = {16'h5346, 8'(LANES), 8'h02};
+  localparam logic [31:0] ID_VALUE = {16'h5346, 8'(LANES), 8'h01};
 
   // register index, address bits [5:2]
