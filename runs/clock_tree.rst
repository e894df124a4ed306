=========================================
Run record: SRAM inputs and the clock tree
=========================================

R3 routed the RTL of R2 (commit f1d4d51) with the flow of commit a97faf0,
which gives each driven SRAM input a buffer in the first free row in front
of its pin, fixed before global placement, and repairs setup at placement.
In R2, hold buffers legalized in full rows up to 570 um from the pins had
driven 19 SRAM data inputs past the macro's 0.595 ns slew limit. A first try
that inserted the buffers after global placement left 103 pins over the
limit, because the legalizer moved the buffers out of the full channels at
the clock-tree stage. With the buffers fixed in place, sign-off's slack and
electrical groups on R3 (run SO3) passed every slew item::

    PASS  slack        42 of 42 items passed, 179 s
    figures: period_ns=6.45 setup_slack_ns=0.19337 hold_slack_ns=0.10667

Runs C1 to C6 took the RTL with the lane register copies (commit b09dead) and
a Metal1 obstruction ring round each SRAM (see below) through the flow, to
hold the flip-flop clock skew to the 0.30 ns bound of the specification
(section 9.4). The skew is the spread of the late, derated arrival of the
rising clock edge at the flip-flops at the slow corner. In C1 the capture
flip-flops of ``u_result`` and ``u_hist_p1`` arrived 0.35 ns after the
median. The SRAM clock pin of ``u_result`` had been moved up the tree onto a
net driven by an ``sg13g2_buf_1``, whose edge it slowed (slew 0.22 ns), and
the rest of that branch followed. C2 gave each moved SRAM clock pin its own
buffer. The tree builder still put small buffers on long wires into the SRAM
channels, so C4 and C5 size every tree buffer whose output slew exceeds a
bound up to ``sg13g2_buf_8``. C3 and C6 varied the tree builder's own skew
bound, whose estimate read about 0.6 of the slow-corner spread.

====  ================================================  =========  ========  ========  =====
Run   Change                                            Skew (ns)  WNS (ns)  Hold      DRC
====  ================================================  =========  ========  ========  =====
C1    lane copies, Metal1 ring, tree bound 0.30 ns      0.533      +0.215    +0.101    0
C2    C1 and one buffer for each moved SRAM clock pin   0.381      +0.198    +0.099    1
C3    C2 and tree bound 0.20 ns                         0.423      +0.097    +0.101    0
C4    C3 and tree buffers over 0.15 ns slew sized up    0.330      +0.096    +0.097    0
C5    C3 and tree buffers over 0.12 ns slew sized up    0.326      +0.052    +0.102    0
C6    C5 with tree bound 0.30 ns                        0.417      +0.108    +0.103    0
====  ================================================  =========  ========  ========  =====

WNS and hold are the flow's figures on the router's own extraction, DRC the
router's count. C2's one violation was a Metal3 wire 3 um inside the notch
(net ``_017103_``); no later run had one. C5's settings were kept, and its
0.326 ns is still over the bound: the remaining spread comes from both ends
of the tree (earliest ``u_dll.u_pipe0`` flip-flops at 1.74 ns, latest
``u_regs.holding_word`` at 2.07 ns), not from one branch.

The Metal1 ring answers sign-off's DRC of R2 (run SO4, ``--only drc``, 2887
s), which found six M1.e markers along the south edge of ``u_hist_ph``::

    fail rule/M1.e: 6 of '5.16. M1.e Min. space of Metal1 lines if, at least
    one line is wider than 0.15 um and the parallel run is more than 1.0 um is
    0.22 um' at (1778.54, 567.59) ...

A routed Metal1 wire (1771.60 to 1974.32 um at y = 567.34 to 567.50 um) ran
0.18 um from the SRAM's Metal1 cover, which the wide-line rule holds 0.22 um
away. The flow now obstructs Metal1 in a 0.5 um ring round each SRAM. Its DRC
has not been run yet on a layout with the ring.
