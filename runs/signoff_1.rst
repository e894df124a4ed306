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
configuration. The SRAM input slew is open (``signoff/pending``).

What was not finished in this session: SO1's DRC check on the GDS, and the
whole run on the layout of R2. The power and IR figures of SO1 rest on the
kit's SRAM Liberty views and a zero-delay workload simulation.
