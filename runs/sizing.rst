==============================
Run record: trial synthesis
==============================

Synthesis at the slow corner (1.08 V, 125 C), 6.45 ns, every register kept
under its RTL name, was run on the full RTL at three lane counts. The figures
are synthesis's own count (FLOW-040 line of the synthesis log), before scan,
clock tree and repair.

=========  ========  ==========  ======================  ===================
LANES      Cells     Registers   Area with SRAMs (mm2)   Commit of the RTL
=========  ========  ==========  ======================  ===================
8          173,853   31,495      3.476                   565d6c8 (parent)
6          138,837   26,065      2.912                   565d6c8 (parent)
4           94,961   19,425      2.224                   565d6c8 (parent)
=========  ========  ==========  ======================  ===================

Cause. A lane came to about 13,500 cells (2,400 registers, two Farrow
evaluators of about 3,000 cells each, because the kit has no full-adder cell),
against the plan's 10,000. At eight lanes the block was 60% over the
statement's 109,000 placed cells and 2.0 mm2 of cells, and beyond what one
sign-off level of this size fits on the sign-off machine.

Decision. LANES is set to 4, the lowest of the statement's accepted range and
the count nearest 109,000 placed cells. With four lanes only pipe 0 of the
delay-lock unit is built, and the dump queue is sized by the lane count (2
entries at four lanes, 14 at eight), which took the netlist to 84,111 cells
(1.97 mm2 with the SRAMs) at commit 7d0de95.

Five lanes would add one lane and the second delay-lock pipe, about 25,000
cells before scan and repair, and would land further above 109,000 placed
cells than four lanes land below it. The placed count at four lanes is in the
placement record.
