deliberate test bug: count bit 1 stuck at 0
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -423,5 +423,5 @@
         persist_count[site] <= '0;
       end else if (pending_set[site] & (persist_count[site] != 2'd3)) begin
-        persist_count[site] <= persist_count[site] + 2'd1;
+        persist_count[site] <= (persist_count[site] + 2'd1) & 2'b01;
       end
     end
