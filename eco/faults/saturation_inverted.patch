deliberate test bug: count steps only at 3
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -422,5 +422,5 @@
       end else if (persist_start[site] | record_within[site]) begin
         persist_count[site] <= '0;
-      end else if (pending_set[site] & (persist_count[site] != 2'd3)) begin
+      end else if (pending_set[site] & (persist_count[site] == 2'd3)) begin
         persist_count[site] <= persist_count[site] + 2'd1;
       end
