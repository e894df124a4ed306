deliberate test bug: count clear without the start
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -420,5 +420,5 @@
       if (!rst_n) begin
         persist_count[site] <= '0;
-      end else if (persist_start[site] | record_within[site]) begin
+      end else if (record_within[site]) begin
         persist_count[site] <= '0;
       end else if (pending_set[site] & (persist_count[site] != 2'd3)) begin
