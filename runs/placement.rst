=========================
Run record: placement
=========================

P1 placed the four-lane netlist of commit 7d0de95 in the plan's outline of
2620 x 1870 um, frozen by hand for the trial. A placement of an earlier
netlist in the same flow had shown the configuration SRAM's read path as the
worst path (-0.546 ns), with a capture-enable gate between the macro's output
and its flop; the capture flops were then made to load on every edge (commit
6c5a2f9).

=======================  ==================  ==================
Figure                   P1 (trial outline)  P2 (62% outline)
=======================  ==================  ==================
Die (um)                 2620 x 1870         2347.20 x 1678.32
Utilization, floorplan   49.8%               61.9%
Cells after repair       94,889              94,133
Setup WNS clk_core (ns)  -0.045              -1.210
Setup TNS clk_core (ns)                      -20.411
Hold WNS clk_core (ns)                       -0.657
hclk setup (ns)          +2.97               +3.067
=======================  ==================  ==================

Cause. At 62% starting utilization the four-lane outline is about 2347 um
wide, and the plan's north row of three history SRAMs (1869 um) no longer fits
the 1743 um north arm, so the flow stopped at macro placement. P1's
utilization of 49.8% failed the project's floorplan check.

Fix. The SRAMs were rearranged (doc/spec.rst, floorplan): two history SRAMs on
the north edge, and an east column under the notch holding ``u_result``,
``u_hist_p1``, ``u_hist_p0`` and ``u_hist_ph`` with 80 um pin channels facing
pairs. A hard blockage fills the 40 um gap between ``u_hist_p1`` and
``u_hist_p0``, whose west end overflowed in global routing otherwise.

P2 is the placement of the committed flow. Its placement stage runs design
repair only; setup and hold are repaired from the clock-tree stage on, so its
slack is the starting point and not the closed figure. After the clock tree
setup was +0.176 ns and hold +0.100 ns (flow report, run R2). The item's aim
of a placed WNS no worse than -0.32 ns is therefore met only after the tree,
not at the placement stage itself.
