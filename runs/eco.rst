.. ---------------------------------------------------------------------------
.. eco.rst  Run record of the revision 1.1 ECO
.. ---------------------------------------------------------------------------

====================================
Run record: revision 1.1 as an ECO
====================================

Revision 1.1 was patched into the routed 1.0 database by ``make
eco-layout``: the patched RTL is synthesized, ``eco/cone_patch.py`` writes
the cones of the registers that change as a patch, and ``eco/eco.tcl``
applies it with every 1.0 cell locked, places the spares and routes the
touched nets. Trial layouts were built while the stage was written (EC1,
the last of them, at commit 09818f7). A clean build of commit 0103ee4 ran
both whole sign-offs side by side (SO9 for 1.0, SE1 for 1.1), and was
stopped once SE1 had failed its slack check. The clean builds of the fixed
commit 0458f14 (SO10, SE2) and of ee93e75 (SO11, SE3) ran them side by
side again, and each time the 1.1 run was stopped by the out-of-memory
killer before its verdict. The clean build of commit b11aa12, which runs
the two one after the other, gave SIGNOFF PASS for both (SO12 for 1.0,
SE4 for 1.1), and REL2 applied the release bars to the ECO.

1 Patch
=======

The patched netlist has 82,920 cells against 82,613 for 1.0, but synthesis
mapped the whole design anew, so the cell counts of the two netlists say
little about the change. The patch therefore compares each register input
of the patched netlist with the routed 1.0 netlist: equal by structure
(buffers and inverter pairs passed through), different by random
simulation, and in the register unit equal or different by a SAT proof.
Of the 1.0 registers, 19 inputs changed (``irq_pending[0..15]``,
``direct_rdata[0..1]`` and ``direct_error``), and 34 registers are new
(``irq_persist[1:0]`` and ``persist_count[16][2]``). Their cones need 282
gates; 111 nets of the layout serve as they are, 95 equal by structure and
16 by proof (178 proofs equal, 10 different, none undecided). The old cones
left 54 gates without a reader, and these were removed.

2 Findings while the stage was written
======================================

Repair touched the frozen design
   The first trial ran ``repair_design`` over the whole layout. It found
   1,826 fanout violations on 1.0 nets and put 942 buffers on 909 of them,
   and the extracted setup slack fell to -0.798 ns. Every net that the ECO
   did not touch, and every 1.0 cell, is now ``dont_touch`` during repair,
   and repair buffered 48 nets of its own.

Extracted timing read worse than global routes
   With the new loads on a few 1.0 nets (``u_bridge_core.access_write``
   drove 0.124 pF at a 0.72 ns slew), global-route timing gave +0.174 ns
   and extraction -0.692 ns. Each new input now takes the nearest of the
   equal layout nets, not the unbuffered source, and a repair round on
   extracted parasitics follows the first detailed route. The next trial
   met setup and hold after one round.

New flops on the register unit's leaves
   The unit's leaves drive 4 to 8 flops each with buffers sized for that
   load. Joining the new flops to the nearest leaves with room raised
   those leaves' insertion by about 0.13 ns and the skew to 0.366 ns, over
   the 0.30 ns limit. The new flops now hang in groups of six on new leaf
   buffers, each on a tree net near its group whose predicted arrival lies
   within 0.10 ns of the middle of 1.0's insertion range, one new leaf a
   net, on nets with room. Skew came to 0.246 to 0.282 ns.

Spare flops with a tied clock
   A partial sign-off run on a trial layout failed ``constrained`` (128
   register clock pins have no clock, in both modes) and ``structure`` (128
   undriven clock pins). The spare flops now take their clock from the
   nearest leaf whose flops lie inside 1.0's insertion range. A first
   version took any leaf and put two spare flops on early SRAM leaves, which
   gave a skew of 1.09 ns; the range test removed that.

Sign-off's slow corner read new paths worse than the flow
   SE1 failed one setup endpoint of the 33,584 in ``func`` at the slow
   corner::

       fail setup/func/slow_1p08V_125C: -0.030431 ns (at least 0),
         u_bridge_core.access_addr[2]$_DFFE_PP0P_/Q to
         u_regs.persist_count[12][0]$_DFFE_PP0P_/D

   The flow's own extraction had given that layout +0.130 ns. On 1.0 the
   two read +0.277 and +0.158 ns, so sign-off's slow parasitics (1.12 times
   the nominal capacitance) cost a new path of the register unit 0.16 ns.
   The ECO's repair rounds now aim at 0.25 ns of setup slack on the flow's
   extraction and reached +0.250 ns in two rounds. Every other check that
   SE1 had finished by then passed (lock, design, size, placement, bench,
   structure, grid, antenna, crossings, macros, equiv, parasitics,
   electrical, corners, frozen).

3 Results
=========

The clean builds of commits 0458f14 (SE2) and b11aa12 (SE4) gave the same
ECO: the routed DEF of the ECO, and that of 1.0, are byte-identical between
the two builds (compared by checksum). EC1 differs from them only by the
second repair round. The ECO stage took about 40 s. Its figures, from the
stage log and the sign-off report of SE4, are listed below against the
1.0 layout of the same build (SO12).

======================================  ================  ================
Figure                                  1.0 (SO12)        1.1 (SE4)
======================================  ================  ================
Cells, fill left out                    103,326           104,728
Spare cells (64 clusters)                                 1,088
Routed utilization, L-shaped core       0.6827            0.6887
Setup WNS, flow extraction              +0.277 ns         +0.250 ns
Hold WNS, flow extraction               +0.102 ns         +0.086 ns
Setup WNS, sign-off, func slow          +0.158 ns         +0.096 ns
Hold WNS, sign-off, worst               +0.060 ns         +0.070 ns
clk_core insertion, flow, flip-flops    1.712 to 1.946    1.698 to 1.962
clk_core skew, flow                     0.233 ns          0.264 ns
Router DRC, antennas                    0, 0              0, 0
Placed cells, sign-off                  103,318           104,720
Wire length, sign-off                   5.517 m           5.579 m
Power, sign-off workload                64.49 mW          65.75 mW
Static IR drop, sign-off                0.173%            0.173%
======================================  ================  ================

The ECO stage added 1,456 cells (``build/eco/flow/added_cells.txt``): the
316 of the patch, 7 leaf buffers (six for the new flip-flops, one for a
spare cluster), 45 repair buffers and the 1,088 spares, against a goal of
at most 1,489. It removed the 54 swept gates, against at most 112. SE4's
``frozen`` check against the 1.0 DEF passed all six items and gave these
figures, which its ``goals`` check judged::

    PASS  frozen: ports, pins, outline, placement, clock_tree 0 changes; 0 except names that match no change
    cells_added 1456 (at most 1489)   cells_removed 54 (at most 112)
    cells_resized 0   cells_moved 0   nets_rerouted 1704 (at most 2155)

The worst setup paths of SE4 in ``func`` at the slow corner run from
``u_bridge_core.access_addr[2]`` into the new counts::

    max setup 0.095896 u_regs.persist_count[12][0]$_DFFE_PP0P_/D  u_bridge_core.access_addr[2]$_DFFE_PP0P_/Q
    max setup 0.122302 u_regs.holding_data[19]$_DFFE_PP0P_/D     u_bridge_core.access_write$_DFFE_PP0P_/Q
    max setup 0.163265 u_regs.persist_count[5][1]$_DFFE_PP0P_/D   u_bridge_core.access_addr[2]$_DFFE_PP0P_/Q

The second is a 1.0 path whose start net now also feeds new logic. At the
fast corner the worst hold is +0.070 ns into ``u_cfg_code`` from
``u_bridge_core.access_wdata[24]``, a 1.0 path. The new flip-flops' clock
arrives at 1.903 to 1.962 ns in sign-off's slow corner, inside the range of
the 1.0 flip-flops.

Setup and hold of SE4 and SO12 by mode and corner, read from sign-off's
reports, are listed below (worst slack in ns, setup / hold). SE2 and SO10
gave the same figures at the slow and fast corners.

==========  ===================  ==================  ==================
Mode        Corner               1.0 (SO12)          1.1 (SE4)
==========  ===================  ==================  ==================
func        slow, 1.08 V, 125 C  +0.158 / +0.261     +0.096 / +0.261
func        typ, 1.20 V, 25 C    +1.950 / +0.161     +1.949 / +0.160
func        fast, 1.32 V, -40 C  +2.493 / +0.060     +2.492 / +0.070
shift       slow, 1.08 V, 125 C  +3.543 / +0.261     +3.543 / +0.260
shift       typ, 1.20 V, 25 C    +4.514 / +0.160     +4.514 / +0.160
shift       fast, 1.32 V, -40 C  +5.044 / +0.060     +5.043 / +0.070
==========  ===================  ==================  ==================

4 Sign-off state
================

SO10 and SE2 ran side by side from 01:24 on the clean build of 0458f14.
SO10 ended with a pass (DRC 5,978 s)::

    PASS  drc          3 of 3 items passed, 5978 s
    SIGNOFF PASS pilchuck_sfn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

SE2 passed 24 checks (lock, design, size, placement, bench, structure,
grid, antenna, crossings, macros, equiv, coverage, parasitics, electrical,
corners, slack, gatesim, frozen, mutants, power, exceptions, clocks,
constrained, sdc) and then lost its main process at 01:52 to the kernel's
out-of-memory killer::

    Out of memory: Killed process 2246 (python3) total-vm:15821620kB, anon-rss:10948644kB

A CI run had been started on the same machine at 01:50, beside the two
sign-off runs, and the three together ran out of the 47 GB. The CI run
was stopped by a memory watch a few seconds later, too late. SE2 therefore
reached no verdict: its ``drc``, ``ir``, ``routing``, ``lvs``, ``rtl``,
``faults``, ``goals`` and ``record`` never reported, no report was written
(so the ``frozen`` figures and the power figure are missing), and the
release bars were not applied.

SO11 and SE3 ran side by side on a clean build of ee93e75, which
differs from 0458f14 in documents and the picture only, with nothing else
running on the machine. SE3 passed the same 24 checks and then lost its
main process at 04:54 to the out-of-memory killer as well; a log of free
memory, taken once a minute, read 1 GB at 04:53::

    Out of memory: Killed process 17642 (python3) total-vm:15847164kB, anon-rss:11046388kB

SO11 had passed 27 checks by then, all but ``drc``, and was stopped during
its DRC, since SO10 had passed on the same design. Two whole runs side by
side need more than the machine's 47 GB: each main process holds about
11 GB, and each DRC runs up to five rule jobs of 2 to 4 GB at once. Commit
b11aa12 therefore makes ``make signoff`` run them one after the other.

SO12 and SE4 ran one after the other in ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of b11aa12 with an empty
``build/``, started at 05:16, with nothing else running. Both passed::

    PASS  drc          3 of 3 items passed, 6014 s
    SIGNOFF PASS pilchuck_sfn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 826 s
    PASS  drc          3 of 3 items passed, 5370 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       42 of 42 items passed, 803 s
    SIGNOFF PASS pilchuck_sfn_eco1: 31 passed; not applicable: rebuilt, levels, record

``record`` is not applicable in a ``--record`` run, which writes the
figures to ``runs/signoff.csv`` instead of comparing them; both
configurations' rows there come from these two runs. In SE4 every mutant
of the new logic that is a sign-off fault (42) failed the bench, and the
coverage and mutant bars of 1.0 held (lines 98.2%, branches 97.1%, mutants
29 of 30 and 18 of 20). The bench on the patched RTL took 45.3 s, over
sign-off's 40 s guide for it.

REL2 then ran ``signoff run signoff/pilchuck_sfn_eco1.toml --release`` on
the same build (3,169 s). Nothing was open, the figures matched SE4's
record, and every check passed again. At a release of over 10,000 cells
sign-off leaves out the kit's extra DRC rules, which SE4 ran and passed::

    PASS  drc          3 of 3 items passed, 2257 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       42 of 42 items passed, 890 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pilchuck_sfn_eco1: 32 passed; not applicable: rebuilt, levels

5 Project checks on the ECO layout
==================================

After SO12 and SE4, the same ``make signoff`` ran the project's checks on
both layouts, and every one passed (the target ended with exit 0 after
13,366 s in all, synthesis and both layouts included). For 1.0: stage
slack 0.389 ns (spread 0.514 ns), routed utilization 0.6827, clock skew
0.233 ns (insertion 1.712 to 1.946 ns), scan shift through all 16 chains,
the reset simulation with four seeds, the views' read-back (36 of 36) and
register loads (at most 22). For the ECO layout (``make eco-checks``)::

    check_stage_slack: worst 0.384 ns, spread 0.519 ns, limit 0.968 ns
    PASS  utilization after routing    0.6887 of the L-shaped core without fill, at most 0.75
    check_clock_tree: clk_core 16540 flops  insertion 1.698 to 1.962 ns (limit 2.45)  skew 0.264 ns (limit 0.30)  ok
    check_slack: PASS
    scan_shift: 16 chains, 16522 flops, longest 1094
    SCAN SHIFT PASS (16 chains, 2252 shift cycles)
    reset_sim: ID read 1 returned 53460402 after 9 wait states
    reset-sim: PASS on build/eco/flow/final.v
    timing: slow: 18 figures compared, 0 outside tolerance
    timing: fast: 18 figures compared, 0 outside tolerance

The last two lines are the read-back of the 1.1 views in
``build/eco/views`` against the routed ECO layout.

CI ran ``.ci/run`` on commit ee93e75, which has the same ECO inputs as
b11aa12, and passed in 3,384 s: the patched model tests (37), the 1.1
bench in sign-off (lock, design, bench), the ECO layout and its checks,
and the equivalence of the routed ECO netlist to the patched RTL. An
earlier run of the equivalence check had proved the routed netlist of EC1
equal to the patched RTL in 21 minutes (proved equal).
