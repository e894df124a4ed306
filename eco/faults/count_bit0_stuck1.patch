deliberate test bug: count bit 0 stuck at 1
Mutant of the revision 1.1 register logic, written by eco/faults/mutants.py.

--- a/build/eco/tree/rtl/sfn_regs.sv
+++ b/build/eco/tree/rtl/sfn_regs.sv
@@ -419,9 +419,9 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        persist_count[site] <= '0;
+        persist_count[site] <= 2'b01;
       end else if (persist_start[site] | record_within[site]) begin
-        persist_count[site] <= '0;
+        persist_count[site] <= 2'b01;
       end else if (pending_set[site] & (persist_count[site] != 2'd3)) begin
-        persist_count[site] <= persist_count[site] + 2'd1;
+        persist_count[site] <= (persist_count[site] + 2'd1) | 2'b01;
       end
     end
