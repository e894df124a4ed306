=============================
Run record: sign-off of R4
=============================

SO5 is the whole sign-off run on the layout of R4, the frozen RTL of commit
2877367 in the frozen outline, routed by the flow of commit 5270d16. It took
49 minutes, most of them in the kit's DRC. Lines from the report:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.1085 % (at most 3), drop/VSS 0.1065 %
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  drc          3 of 4 items passed, 2946 s
           fail pending/rule/M1.e: nothing fails under the pending row
           pilchuck_sfn:drc:rule/M1.e: remove the row
   FAIL  record       6 of 8 items passed
           fail cell_area_um2: 1.8722e+06, recorded as 1.8062e+06
   figures: synth_cells=83411 die_area_um2=4.0008e+06 cell_area_um2=1.8722e+06
   power_mw=62.559 period_ns=6.45 setup_slack_ns=0.207 hold_slack_ns=0.079385
   SIGNOFF FAIL pilchuck_sfn (not signed off): 28 passed; failed: drc, record

Both failures are bookkeeping. The kit's DRC found no violation in R4: the
Metal1 ring round each SRAM (commit a26e137) cleared the six M1.e markers
that SO4 had found in R2, so the pending row for them was removed. The
record check compared R4 with the figures of R2, whose cell area was 3.6%
smaller before the register copies; SO6 ran the checks that make the main
figures again with ``--record`` and wrote ``runs/signoff.csv``.

The rtl check passed with a note that 682 of 52,138 compare points, the
lanes' ``site_half_cube`` bits, rest on 20,000 random cycles rather than a
proof. The equivalence of the routed netlist to the RTL was proved by the
project's own equivalence step on R4.

Not checked by this run: the density rules (the check notes that density
was not checked), the SRAMs' insides (black boxes), and flat timing across a
hierarchy, which a flat block does not have. The project's own checks on R4
are listed in ``runs/rtl_freeze.rst``; the clock skew, the delay-lock stage
spread and one register class's fanout stay open in ``signoff/pending``.
