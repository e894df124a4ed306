deliberate test bug: counts keep their value through a core reset
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -419,5 +419,4 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        persist_count[site] <= '0;
       end else if (persist_start[site] | record_within[site]) begin
         persist_count[site] <= '0;
