==================================================
Run record: fanout, stage spread and skew closure
==================================================

The runs below closed the three targets that the frozen layout R4 still
missed: a register class over 24 loads, the delay-lock stage spread and the
``clk_core`` skew. Each was fixed at its cause, in the RTL for the first two
and in the clock-tree script for the third, and the result was rebuilt from
a clean checkout for the whole sign-off run.

Clock tree
==========

R4's skew of 0.310 ns came from both ends of the tree. Reports of the tree
after each step of ``flow/cts.tcl`` on R4's placement showed where it
arose, as the late, derated arrival at the flip-flops at the slow corner::

    after_builder:    clock clk_core flops 16123 insertion 1.957 to 2.133 ns skew 0.176 ns
    after_sram_moves: clock clk_core flops 16123 insertion 1.971 to 2.221 ns skew 0.250 ns
    after_resize:     clock clk_core flops 16123 insertion 1.891 to 2.221 ns skew 0.330 ns
    after_repair:     clock clk_core flops 16123 insertion 1.892 to 2.200 ns skew 0.309 ns

The SRAM clock pins were moved three levels up the tree, with their buffer
at the macro pin. The wire from the tree net to that buffer, up to 1,650 um
for the history SRAMs, then loaded a shared tree buffer, and every register
behind it came late (``clknet_6_3_0`` and its leaves at 2.05 ns). Sizing up
the tree buffers with an output slew over 0.12 ns then pulled the early
branches 0.08 ns earlier. Run C7 places each SRAM clock buffer at the tree
net's pin that lies nearest the SRAM, so that the long wire hangs on the
buffer's own output, and keeps the builder's buffer sizes.

Runs C8 to C12 tried other changes on the same placement and were not kept.
Forcing ``sg13g2_buf_8`` at every leaf (C8, and C9 without inverters)
raised the skew at the tree stage to 0.248 and 0.252 ns. Reading the
platform's extraction rules for the estimates (C10) made the estimate at
the tree stage foretell the routed skew (0.339 against 0.354 ns), but the
tree built on it routed worse, and evening it out at that stage (C11) gave
0.321 ns. Evening out the routed tree of C7 (C12) reached 0.258 ns by
delaying the early branches, which put the latest insertion at 2.426 ns,
within 0.03 ns of the specification's 2.45 ns bound.

With the evaluator rows (below) the placement changed, and C7's script
failed at global route (R5a): the three history SRAM clock nets ran 200 to
240 um from their tap into the channel mouths east of the core with the
tree's doubled width and spacing, the second repair round rerouted every
net, and setup fell to -1.18 ns::

    [WARNING GRT-9016] 207 gcell edges exceed the adjusted capacity by 397 tracks ...
      the tightest area is near (1756.8, 547.2) um.
    Error: route.tcl, 73 setup slack -1.184 ns at global route is below -1.000 ns

T1 takes the non-default rule off the new SRAM clock nets, and T2 also uses
an ``sg13g2_buf_8`` for them. T2's settings were kept.

====  ==============================================  =========  ========  ======  ========  ===
Run   Change (placement)                              Skew (ns)  WNS (ns)  Hold    Overflow  DRC
====  ==============================================  =========  ========  ======  ========  ===
R4    frozen flow (R4)                                0.310      +0.051    +0.101  106       0
C7    SRAM clock buffer at the nearest tap, buf_16,   0.272      +0.189    +0.099  32        0
      no sizing up (R4)
C10   C7 and extraction rules for estimates (R4)      0.354      +0.061    +0.106  83        0
C11   C10 and tree evened out at the tree stage (R4)  0.321      +0.142    +0.109  80        0
C12   C7, routed tree evened out (R4)                 0.258      +0.103    +0.072
F1    frozen flow (evaluator rows)                    0.358      +0.053    +0.085  50        0
R5a   C7 (evaluator rows)                             global route failed, setup -1.184 ns
T1    C7 and no tree rule on SRAM clock nets (rows)   0.304      +0.046    +0.100  59        0
T2    T1 with sg13g2_buf_8 (rows)                     0.239      +0.139    +0.102  45        0
====  ==============================================  =========  ========  ======  ========  ===

Skew and WNS are the flow's routed figures on its own extraction, hold the
worst of both corners, overflow the global-route cells over their adjusted
capacity, and DRC the router's count. C12's overflow and DRC were not read.

Evaluator products
==================

R4's placement had one register over the fanout limit::

    check_fanout: FAIL gen_lane[3].u_lane.u_eval_i.cubic_weight[11]$_DFF_PP0_ drives 36 loads (limit 24)

Synthesis builds a product in radix 4 and picks the multiplicand for each
instance. In that evaluator it took the weight, so each weight bit drove two
select cells in each of the nine digit rows, some on two pins. The products
were first written as rows, one per weight bit, with each row's sign bit
inverted and one constant for all rows (run F1, with the frozen tree
script). That held every operand bit to 20 loads, but added 47,000 um2 to
the synthesized area, and with the frozen outline the floorplan check failed
on the integrated layout (R5b)::

    FAIL  utilization at floorplan     0.6369 of the L-shaped core (3580199 um2), target 0.62 +- 0.01

R6 writes one row per radix-4 digit of the weight, which halves the rows. A
first version that registered the raw weights let synthesis drive a whole
row from a single weight bit (25 loads on ``linear_weight[1]``), so the
digits are decoded ahead of the operand register, which holds a select-one,
a select-two and a negate bit for each digit. In simulation 300,000 random
and extreme operand sets gave the same sum as the row form.

===================================  ===========  ===========  ===========
Figure                               R4           R5b (rows)   R6 (digits)
===================================  ===========  ===========  ===========
Most loads, lanes                    36           20           21
Most loads, front end                20           20           20
Most loads, delay-lock unit          22           21           22
Synthesized area (um2)               1,985,575    2,043,208    2,000,520
Utilization at floorplan             0.6205       0.6369       0.6257
===================================  ===========  ===========  ===========

Delay-lock stages
=================

R4 had the product stage t+10 at +0.136 ns, while the input stage t+1 and
the return stage t+14 had over a nanosecond in hand. Run D2 moved logic out
of the tight stages. Stage t+1 keeps each tap magnitude as its truncated
part and round bit and forms the cross product of its halves, which t+2
used to do. The divider's last stage (t+9) limits the quotient and
registers one copy for each gain, so the clamp leaves t+10. The lane's
return register (t+14) chooses between the returned delay and the held
start, so that the cube of t+15 starts from a register. The worst routed
setup slack of each stage, from ``make stage-slack``:

=======  ========  ========  ========  ========  ========
Stage    R4 (ns)   D2 (ns)   R5b (ns)  R6 (ns)   R7 (ns)
=======  ========  ========  ========  ========  ========
t+1      1.113     0.362     0.469     0.518     0.589
t+2      0.213     0.379     0.469     0.685     0.585
t+3      0.353     0.699     0.817     1.023     0.886
t+4      0.462     0.655     0.719     0.800     0.742
t+5      0.583     0.564     0.626     0.687     0.744
t+6      0.620     0.650     0.695     0.610     0.700
t+7      0.406     0.506     0.460     0.772     0.738
t+8      0.315     0.571     0.648     0.636     0.757
t+9      0.495     0.357     0.595     0.348     0.596
t+10     0.136     0.255     0.445     0.789     0.389
t+11     0.596     0.683     0.659     0.830     0.630
t+12     0.484     0.543     0.415     0.690     0.744
t+13     0.609     0.721     0.820     0.699     0.903
t+14     1.081     0.722     0.821     0.776     0.701
t+15     0.265     0.470     0.428     0.615     0.556
t+16     0.702     0.663     0.653     0.737     0.805
Spread   0.977     0.467     0.406     0.675     0.514
=======  ========  ========  ========  ========  ========

D2 is the rebalanced RTL alone with the frozen tree script. The same RTL
gave t+10 from 0.067 to 0.474 ns over D2's trial runs, because synthesis
builds smaller adders where its estimate shows time to spare.

Integrated layout
=================

R5 joined the row form, the rebalanced stages and the tree of T2; its
skew was 0.321 ns. Without the sinks in the east column's channels it was
0.252 ns: there the tree buffers, legalized away from their loads in full
rows, ran 300 to 400 um back and forth, and their branches came up to
0.23 ns after the median. R5b sized every tree buffer within 60 um of an
SRAM pin edge up to ``sg13g2_buf_8``. On R6's placement that rule gave
0.303 ns, because the branches at the open pin edges of the north SRAMs
then came first, so the rule takes only channels between two SRAMs. Other
rules tried on R6's placement were not kept: no sizing (0.373 ns), sizing
by output slew (0.308 ns), non-leaf buffers only (0.311 ns), and buffers
80 um or more from their loads (0.385 ns). The first R6 trial also had one
router violation on a Metal2 wire along the notch's inner edge, outside the
outline, which the notch obstruction of ``flow/route.tcl`` removed.

====  ====================================  =========  ========  ======  ========  ===
Run   Layout                                Skew (ns)  WNS (ns)  Hold    Overflow  DRC
====  ====================================  =========  ========  ======  ========  ===
R5    rows, stages, tree of T2              0.321      +0.265    +0.108  57        0
R5b   R5 and sizing at SRAM pin edges       0.262      +0.046    +0.089  56        0
R6    digits, sizing in SRAM channels,      0.259      +0.075    +0.098  136       0
      notch obstruction
R7    R6 with ties in front of SRAM pins,   0.233      +0.277    +0.102  0         0
      design-rule repair on routes
====  ====================================  =========  ========  ======  ========  ===

Sign-off on R6
==============

Sign-off's slack and electrical groups on R6 found three faults that the
flow had not seen, all on nets that run round the east column's SRAMs::

    fail setup/func/slow_1p08V_125C: -0.37807 ns (at least 0), u_regs.read_source[0]$_DFFE_PP0P_/Q
      to u_regs.holding_data[9]$_DFFE_PP0P_/D
    fail slew/func/fast_1p32V_m40C: 5 pins over; worst u_hist_ph.u_macro/A_BIST_BM[38] 0.4813 ns (at most 0.38)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst hold28616/X 327 fF (at most 300)

A read-data gate fenced into the capture band below ``u_hist_ph`` drove a
wire of 0.23 pF, which the router took round the SRAM, at a slew of
2.94 ns against the Liberty limit of 2.51 ns. The flow's own limit report
listed it, but no repair ran on the extracted routes. The repair had also
split the two shared tie cells of the SRAMs' constant inputs into one for
each pin and left 221 of them at the nearest free site, which for the full
channel between ``u_hist_p0`` and ``u_hist_ph`` lay across the SRAM. R7
repairs design rules on the extracted routes before and after the hold
repair, keeping 35% of each limit in hand, and fixes a tie cell for each
constant SRAM input in the first free rows in front of its pin before
global placement, as the driven inputs get their buffers. Sign-off's slack
and electrical groups on R7 (``--only slack,electrical``)::

    PASS  electrical   19 of 19 items passed, 140 s
    PASS  slack        42 of 42 items passed, 140 s
    figures: period_ns=6.45 setup_slack_ns=0.15823 hold_slack_ns=0.060465

On R7 the project's checks pass: stage spread 0.514 ns with t+10 worst at
0.389 ns, most loads 22, floorplan and routed utilization (0.6257 and
0.6827), and the clock tree (``clk_core`` 1.712 to 1.946 ns).

Whole sign-off from a clean checkout
====================================

SO7 cloned commit 5f193d7 into an empty folder and ran ``make signoff`` at
8 threads (2,980 s): synthesis, the flow to GDS, the whole sign-off run and
the project's checks. The layout came out the same as R7::

    PASS  drc          3 of 3 items passed, 2776 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=64.49 period_ns=6.45 setup_slack_ns=0.15823 hold_slack_ns=0.060465 ...
    SIGNOFF PASS pilchuck_sfn: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check read N/A there, because the clone had no copy of the locked
limits beside it; it passed in the record run of R7 from the working
checkout. The project's checks after it passed: stage slack, floorplan and
routed utilization, clock tree, scan shift, reset simulation, the hand-off
views and the register loads. IR drop was 0.17%, coverage 98.2% of lines
and 97.0% of branches, and mutants 29 of 30 and 18 of 20.
