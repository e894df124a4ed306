=======================
Run record: RTL freeze
=======================

The runs below took the register copies and the rebalanced delay-lock
stages through the whole flow, and ended in the layout of the frozen RTL
(commit 2877367), run R4.

M1 routed the RTL with the lane and dump-valid copies (commit 31c718d). At
global route setup was +0.202 ns, but after detailed routing the extracted
setup fell to -0.242 ns::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_hist_ph.rdata[29]$_DFF_PP0_
       0.704    6.422 v rebuffer6564/Y (sg13g2_inv_1)
       1.081    7.503 ^ rebuffer9883/Y (sg13g2_inv_1)
              -0.247   slack (VIOLATED)

The router had detoured long ``scan_en`` nets driven by small inverters. The
flow now repairs setup on the extracted routes ahead of the last hold repair
(commit a34bcab), and M2 closed at +0.169 ns.

D1 is the delay-lock rebalance alone, on the RTL before the dump-valid
copies: spread 0.476 ns, worst stage t+10 at 0.350 ns. Merged with the
dump-valid copies (R4), the input stage t+1 lost the dump-valid buffer tree
that had taken about 1 ns of it, and its slack rose to 1.113 ns, so the
spread came back to 0.977 ns against 0.968 ns:

=======  =============  ============  ============
Stage    R2 (ns)        D1 (ns)       R4 (ns)
=======  =============  ============  ============
t+1      0.825          0.718         1.113
t+10     0.274          0.350         0.136
t+11     1.252          0.601         0.596
t+12     1.197          0.700         0.484
t+14     0.774          0.826         1.081
Spread   0.978          0.476         0.977
=======  =============  ============  ============

The fanout check on R4's placement leaves one register class over the limit,
the evaluator's weight operands, whose worst copy varies between synthesis
runs (21 to 23 loads in C1, 36 here)::

    check_fanout: FAIL gen_lane[3].u_lane.u_eval_i.cubic_weight[11]$_DFF_PP0_ drives 36 loads (limit 24)

E1 tried a weight copy for the product of each term's upper bits. The loads
then moved to the terms' sign bits (``u_eval_*.square[13]`` 29 to 31 loads,
``linear[17]`` 25, ten registers over the limit) and placed setup fell to
-1.509 ns, so the change was not kept and the RTL was frozen without it.

=====================================  ============  ============  ============
Figure                                 M1            M2            R4
=====================================  ============  ============  ============
Setup WNS, flow (ns)                   -0.247        +0.169        +0.051
Hold WNS, flow (ns)                    +0.108        +0.108        +0.101
Global-route cells over capacity       76            76            106
Router DRC                             0             0             0
Cells without fill                     100,370       100,370       103,853
Utilization after routing              0.671         0.671         0.676
clk_core skew (ns)                     0.310         0.310         0.310
=====================================  ============  ============  ============

R4 is the first layout in the frozen outline (2367.84 um x 1689.66 um,
notch 591.84 um x 563.22 um). The project's other checks on it passed: the
floorplan and scan check, the utilization after routing, the scan shift
through all 16 chains, the reset simulation (four seeds), the hand-off views
and the equivalence of the routed netlist to the RTL. The clock skew
(0.310 ns against 0.30 ns) and the stage spread stay open.
