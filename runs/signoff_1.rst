===========================
Run record: sign-off runs
===========================

SO1 is the first whole sign-off run, started on a routed layout taken from
the flow shortly before run R2 (the same scripts as commit 0e3f0f5 but for
the flow's setup margin of 0.05 ns, added afterwards). SO2 repeated the
timing, electrical, constraint and structure groups on the layout of R2.

Lines from the reports (SO1, then SO2):

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.007 ns (at least 0), u_regs.read_source[2]
           to u_bridge_core.ack_rdata[31]; 1 of 31726 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 159.31 ps (at most 150), u_offset.stage3[23]/CLK
   FAIL  structure    5 of 6 items passed
           fail unread_input: 16 unread inputs not listed
   FAIL  sdc          17 of 21 items passed  (scan ports without a budget entry)
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 119 crossings with no [[crossing]] entry
   FAIL  drc          3 of 4 items passed, 2799 s
           fail rule/M1.e: 7 of '5.16. M1.e Min. space of Metal1 lines ...' at
           (1744.20, 567.59), (1774.70, 567.59), (1788.48, 567.59) and 4 more
   SIGNOFF FAIL pilchuck_sfn (not signed off): 22 passed; failed: structure,
   crossings, drc, slack, clocks, electrical, sdc, record

   SO2, layout of R2:
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 19 pins over; worst u_hist_p0.u_macro/A_DIN[23]
           1.076 ns (at most 0.5952)
   figures: period_ns=6.45 setup_slack_ns=0.18101 hold_slack_ns=0.096563

Diagnosis and fixes. The 7 ps setup miss and the clock-pin slew of SO1 were
gone in R2, whose flow adds a setup margin of 0.05 ns in repair and bounds the
sink slew of the tree. The unread inputs are the AHB burst and protection
attributes, the low bit of the transfer type, and the four unused bits of
each 16-bit half of the stream word; they are listed under ``[[allow]]`` with
their reason. The scan ports got their quarter-period budgets in the
configuration. The crossings are the bridge's request, acknowledge and
interrupt synchronizers, the core reset's capture flop and the held payload
and response; with their entries the crossings and structure checks pass on
the layout of R2 (7 of 7 each). The record check needed a first
``runs/signoff.csv``, written from the layout of R2. The SRAM input slew and
the Metal1 spacing markers are open (``signoff/pending``).

What was not run: a whole run on the layout of R2, so its DRC is not known. The power and IR figures of SO1 rest on the
kit's SRAM Liberty views and a zero-delay workload simulation.
