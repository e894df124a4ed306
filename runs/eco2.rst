.. ---------------------------------------------------------------------------
.. eco2.rst  Runs of the revision 1.2 metal-only ECO
.. ---------------------------------------------------------------------------

=============================
Revision 1.2 metal-only ECO
=============================

Revision 1.2 adds the interrupt test bit T and ID version 3 (*Pilchuck-SFN
Specification*, section 4.13) as a change in the metal layers of the routed
1.1 layout. ``eco2/spare_patch.py`` compares the synthesis of the 1.2 tree
with the routed 1.1 netlist, writes each changed register input as a proved
function of its old input and at most two layout nets, maps it onto the
spare cells of section 8.7 and assigns the spares to clusters.
``eco2/eco.tcl`` connects the spares in the 1.1 database, reroutes the
touched nets and accepts the layout only if no cell changed, the router and
antenna checks are clean, the limits report is empty, every touched path
keeps 0.16 ns of setup slack at the flow's extraction and no untouched wire
moved. Runs EM1 to EM12 below built the layout; the sign-off of 1.2 is
recorded in section 4.

1 Patch
=======

Every run found the same change: three changed register inputs
(``direct_rdata[0]`` for the ID, ``direct_rdata[31]`` for the read of T and
``irq_core``) and one new register, ``irq_test``. The functions that the
script found and proved in run EM12 are listed below; b is the old input.
A ``nand2_1`` with one input tied high serves as an inverter.

======================  ===========================================  =====================
Input                   Function                                     Spares
======================  ===========================================  =====================
``irq_test`` D          T held unless the write decode of 0x0028     mux2
                        (``eco_net_29``) loads ``wdata[31]``
``direct_rdata[0]`` D   b or the ID read term (``_045021_``)         nor2, nand2
``direct_rdata[31]`` D  b when T = 0; b or the load and select       inv2, o21ai, mux2
                        terms of ``IRQ_PERSIST`` when T = 1
``irq_core`` D          b or T                                       nor2, nand2
T to other clusters     T through two inverting spares               nor2, inv2
``wdata[31]`` to T      relay pair from the copy ``net27941``        inv2, nor2
======================  ===========================================  =====================

The patch uses 13 spares (one ``sg13g2_sdfrbpq_1``, 3 ``inv_2``, 2
``mux2_1``, 2 ``nand2_1``, 4 ``nor2_1`` and one ``o21ai_1``) in clusters
4_1, 5_1 and 6_1, and touches 35 nets, 8 of which only gain loads and keep
their wires. The T flip-flop is ``spare_5_1_dff0``; it joins chain 13 as
its 585th flip-flop, ahead of ``u_regs.holding_data[13]``, and chain 13 now
holds 1095. Its reset and scan enable come from the nearest register of the
unit whose net has room for one more load. The spares used are listed in
``build/eco2/flow/spares_used.txt``:

======================  ==================  =======  =====  =========
Spare                   Kind                Cluster  Loads  Wire (um)
======================  ==================  =======  =====  =========
``spare_4_1_inv0``      ``inv_2``           4_1      1      2.6
``spare_4_1_mux0``      ``mux2_1``          4_1      1      80.4
``spare_4_1_nand0``     ``nand2_1``         4_1      1      158.9
``spare_4_1_nand1``     ``nand2_1``         4_1      1      922.2
``spare_4_1_nor0``      ``nor2_1``          4_1      1      48.5
``spare_4_1_nor1``      ``nor2_1``          4_1      1      5.4
``spare_4_1_o21ai0``    ``o21ai_1``         4_1      1      5.5
``spare_5_1_dff0``      ``sdfrbpq_1``       5_1      3      24.6
``spare_5_1_inv0``      ``inv_2``           5_1      3      378.9
``spare_5_1_mux0``      ``mux2_1``          5_1      1      25.7
``spare_5_1_nor0``      ``nor2_1``          5_1      1      21.7
``spare_5_1_nor1``      ``nor2_1``          5_1      1      32.0
``spare_6_1_inv0``      ``inv_2``           6_1      2      270.6
======================  ==================  =======  =====  =========

The spares left for later fixes are listed below by kind. The other 61
clusters keep their full mix; in the three clusters used, 4_1 keeps its two
flip-flops, ``xnor2_1``, ``a22oi_1`` and ``a21oi_1``, 5_1 keeps one
flip-flop, ``xnor2_1``, ``a22oi_1``, ``a21oi_1``, ``o21ai_1`` and both
``nand2_1``, and 6_1 keeps all but its ``inv_2``. Every cluster keeps its
tie cells.

==================  ========  ====  ====
Kind                1.1       Used  Left
==================  ========  ====  ====
``sdfrbpq_1``       128       1     127
``mux2_1``          64        2     62
``xnor2_1``         64        0     64
``a22oi_1``         64        0     64
``a21oi_1``         64        0     64
``o21ai_1``         64        1     63
``nand2_1``         128       2     126
``nor2_1``          128       4     124
``inv_2``           64        3     61
==================  ========  ====  ====

Every wire that leaves a cluster is driven by ``inv_2``, ``mux2_1`` or
``nand2_1``. Two of them are longer than the 338 um reach of section 8.7
(``spares_used.txt`` of SM1's build): the T wire from 5_1 (379 um,
``inv_2``) and the wire from 4_1 to ``irq_core`` (922 um, ``nand2_1``),
which runs around the end of the SRAM ``u_cfg_code`` into the channel where
``irq_core`` sits. The paths through the spares meet timing with the margin
below.

``make eco2-stage-delays`` (``eco2/stage_delays.tcl``) reads each used
spare's arcs at the slow corner from the routed layout and its extracted
parasitics, with the input transition that each arc receives, and holds the
slowest against the 0.6 ns stage budget of section 8.7. Run SD1 is that
target at commit d302bc4 on SM1's build; on the dev build, whose DEF is
equal byte for byte, it gave the same table. 12 of the 13 spares keep the budget and one does not, so the target fails and the
stage budget is a listed miss of 1.2 (section 6). The T wire's ``inv_2``
drives its 379 um in 0.283 ns; the ``nand2_1`` that drives the 922 um wire
to ``irq_core`` takes 1.231 ns, twice the budget, with an output transition
of 1.456 ns (the Liberty limit is 2.51 ns). With a budget of 1.3 ns the same
target passes::

    spare              kind               cluster  wire (um)  worst arc        in (ns)  out (ns) delay (ns)
    spare_4_1_inv0     sg13g2_inv_2       4_1            2.6  A^ Yv              0.327     0.069     0.093
    spare_4_1_mux0     sg13g2_mux2_1      4_1           80.4  S^ Xv              0.265     0.116     0.390
    spare_4_1_nand0    sg13g2_nand2_1     4_1          158.9  B^ Yv              0.144     0.298     0.318
    spare_4_1_nand1    sg13g2_nand2_1     4_1          922.2  B^ Yv              0.212     1.456     1.231
    spare_4_1_nor0     sg13g2_nor2_1      4_1           48.5  Bv Y^              0.231     0.216     0.241
    spare_4_1_nor1     sg13g2_nor2_1      4_1            5.4  Av Y^              0.365     0.128     0.192
    spare_4_1_o21ai0   sg13g2_o21ai_1     4_1            5.5  A1^ Yv             0.725     0.159     0.259
    spare_5_1_dff0     sg13g2_sdfrbpq_1   5_1           24.6  CLK^ Qv            0.093     0.099     0.388
    spare_5_1_inv0     sg13g2_inv_2       5_1          378.9  A^ Yv              0.192     0.229     0.283
    spare_5_1_mux0     sg13g2_mux2_1      5_1           25.7  S^ Xv              0.476     0.071     0.393
    spare_5_1_nor0     sg13g2_nor2_1      5_1           21.7  Av Y^              0.228     0.129     0.179
    spare_5_1_nor1     sg13g2_nor2_1      5_1           32.0  Av Y^              0.098     0.188     0.199
    spare_6_1_inv0     sg13g2_inv_2       6_1          270.6  A^ Yv              0.382     0.193     0.278
    stage_delays: 12 of 13 used spares within 0.6 ns
    stage_delays: over the budget: spare_4_1_nand1 1.231

The table also shows the input transition of ``spare_4_1_o21ai0`` at
0.725 ns, above the 0.65 ns that section 8.7 allows at the end of a wire
into a cluster. Its pin ``A1`` joins the 1.1 net ``_044861_``, driven by a
cell of the 1.1 layout; the stage keeps the budget, but the edge rule is
missed too, and no check of the project holds that rule (section 6).

The cost of the new loads to the 1.1 paths that they join, from
``joined_slack.txt`` of EM12 (setup and hold through the net, flow
extraction, slow corner for setup), is listed below. ``net27941`` is the
copy of ``wdata[31]``, ``eco_net_29`` the write decode of 0x0028 and
``_051076_`` the input of ``irq_core``.

================  ==========  ==========  ==========  ==========
Net               Setup 1.1   Setup 1.2   Hold 1.1    Hold 1.2
================  ==========  ==========  ==========  ==========
``net27941``      5.301       3.501       0.175       0.297
``eco_net_29``    0.823       0.473       0.641       0.695
``eco_net_160``   1.758       0.782       0.310       0.546
``_045021_``      1.845       0.988       0.662       0.721
``_045067_``      2.018       0.852       0.282       0.442
``_044861_``      0.905       0.352       0.620       0.632
``eco_net_173``   1.573       0.782       0.435       0.532
``_051076_``      3.751       2.391       0.565       0.817
================  ==========  ==========  ==========  ==========

2 Runs
======

The table gives the runs in order. EM1 to EM10 were made with scripts
between commits, EM11 with those of commit 02078f2 and EM12 with those of
commit d23959b, which adds the table above and the chain trace through
repeating spares; its figures are EM11's. Slack is the flow's, at
the slow corner on its own extraction.

=====  ================================================  ===========  =============  ======================
Run    Change                                            Final WNS    Worst touched  Result
=====  ================================================  ===========  =============  ======================
EM1    first patch, clusters by plain distance           -2.682 ns    -2.682 ns      110 failing ends
EM2    wire from a single-strength driver counts 3x      -0.568 ns    -0.568 ns      failing
EM3    more network choices per cluster                  +0.094 ns    +0.094 ns      under the 0.16 ns margin
EM4    inverter pairs for far weak drivers               -0.621 ns    -0.621 ns      failing
EM5    wires run around the SRAMs                        +0.246 ns    +0.363 ns      fanout 9 on one net
EM6    proved tables only, fanout room, acceptance       +0.246 ns    +0.360 ns      5 untouched wires moved
EM7    capture-band spares left out                      +0.244 ns    +0.365 ns      14 untouched wires moved
EM8    spares between two SRAMs left out                 +0.244 ns    +0.365 ns      14 untouched wires moved
EM9    untouched wires fixed while the router runs       not timed    not timed      1 short, 1 antenna
EM10   relays 50 um clear of SRAMs, sink wires first     +0.233 ns    +0.340 ns      1 spacing violation
EM11   nets that only gain loads keep their wires        +0.246 ns    +0.352 ns      accepted
EM12   joined-net table, chain trace                     +0.246 ns    +0.352 ns      accepted
=====  ================================================  ===========  =============  ======================

The 1.1 layout starts at +0.250 ns setup and +0.086 ns hold. EM12 ends at
+0.246 ns and +0.085 ns, with the clock tree unchanged (insertion 1.701 to
1.965 ns, skew 0.264 ns).

EM1 to EM4 lost slack in the 1.1 logic that the patch taps. The drivers are
single-strength gates of 1.1 (``_110879_``, ``sg13g2_a221oi_1``, and
``_111085_``, ``sg13g2_o21ai_1``), and their new wires ran to cluster 4_0,
which lies in the channel between the two 64x64 SRAMs. The router takes such
a wire around the end of ``u_cfg_code`` (784 um wide), so 256 um of distance
became 812 um of wire and 0.12 to 0.13 pF, and the gates took 1.6 to
1.9 ns. From EM5 the script adds the detour around an SRAM to its distance.

EM3 also showed that the network wired for an input could differ from the
proved one on minterms that no pattern had reached, and in EM4 the wired
input of T differed from the proved one where a write of ``IRQ_PERSIST``
has bit 31 = 0. From EM6 the script proves every table that agrees with the
patterns and wires only proved ones, and the log names the proved tables.

From EM6 the stage fails when a wire of an untouched net changes. The
router moved such wires to make way although every other net was
dont_touch (5 in EM6, 14 in EM7 and EM8, among them SRAM read-data nets of
``u_cfg_code`` and ``u_cfg_offset`` and the clock net
``clknet_6_9_0_clk_core``). From EM9 the untouched wires are fixed while the
router runs, and none moved. The router then left a short and an antenna
violation at a relay beside the east end of ``u_cfg_code`` (EM9) and a
spacing violation against a fixed wire on a net that only gained a load
(EM10). Relays now keep 50 um from every SRAM halo, the wires back to the
changed registers are routed first (which also cleared the antenna ratio
of the wire to ``irq_core``), and a net that only gains loads keeps its
wire and gains branches (EM11).

3 Checks
========

- The project's equivalence check proved the routed netlist of EM12 equal
  to the 1.2 patched RTL (``make eco2-equivalence``: proved equal,
  32.5 minutes at 8 threads). The T register is
  ``spare_5_1_dff0`` in the netlist; the check pairs registers by function,
  not by name.
- ``scripts/mask_diff.py`` on the 1.1 and EM12 GDS lists nine changed
  layers, Metal1 to Metal5 and Via1 to Via4, and no base layer:

  ::

      mask_diff: layer 8/0 Metal1.drawing differs in 82 shapes
      mask_diff: layer 10/0 Metal2.drawing differs in 351 shapes
      mask_diff: layer 19/0 Via1.drawing differs in 48 shapes
      mask_diff: layer 29/0 Via2.drawing differs in 130 shapes
      mask_diff: layer 30/0 Metal3.drawing differs in 369 shapes
      mask_diff: layer 49/0 Via3.drawing differs in 63 shapes
      mask_diff: layer 50/0 Metal4.drawing differs in 130 shapes
      mask_diff: layer 66/0 Via4.drawing differs in 22 shapes
      mask_diff: layer 67/0 Metal5.drawing differs in 44 shapes
      mask_diff: 9 layers differ

  Run on the 1.0 and 1.1 GDS, where the ECO placed cells, it lists 17
  layers, base layers among them (``Activ``, ``GatPoly``, ``NWell``).
- Sign-off's ``frozen`` check passed 6 of 6 items against the routed 1.1
  DEF on EM11 (``--only frozen,goals``), base layers included, with 0 cells
  added, removed, resized or moved and 35 nets rerouted.
- ``make layout-checksums`` passed on the build of the 1.0 and 1.1 layouts
  made from commit b11aa12, and failed on a copy whose 1.1 DEF had one
  character changed (``build/eco/flow/final.def: FAILED``). A clean build of
  commit 6ff2791 rebuilt both layouts in 340 s, and both matched.
- The acceptance of ``eco2/eco.tcl`` failed in EM6 to EM10 as listed above.
- The 1.1 chain report gives the first flip-flop of chain 15 at its place
  before legalization (1156.4, 318.8 um), because the 1.1 stage writes the
  report before it legalizes. The 1.2 report gives its placed location
  (1085.0, 300.5 um); the chain is the same.

4 Sign-off
==========

Run SM1 is the whole sign-off of 1.2 in ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean checkout of commit a153cfa with an empty
``build/``. The make run rebuilt the 1.0 and 1.1 layouts, which matched the
checksums of SO12 and SE4, and patched 1.2 in; its routed DEF is byte for
byte that of EM12. SM1 ended::

    PASS  frozen       6 of 6 items passed, 1055 s
    PASS  faults       35 of 35 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 6472 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS pilchuck_sfn_eco2: 31 passed; not applicable: rebuilt, levels, record

The goals held at 0 cells added, removed, resized and moved and 35 nets
rerouted (at most 47). Each of the 35 mutants failed the bench, most in the
persistence run, the others in the reset, workload, ``start_all`` and
``irq`` runs. Coverage was 98.2% of lines and 97.1% of branches, and the
sign-off mutants 29 of 30 and 18 of 20. The ``rtl`` check compared the
routed netlist with the RTL (1011 of 53,008 compare points on 20,000 random
cycles), and ``equiv`` with the synthesis.

Setup and hold of SM1 and of SE4 (1.1) by mode and corner, from sign-off's
slack check, are listed below (worst slack in ns, setup / hold). SM1's
worst setup path runs from ``u_bridge_core.access_addr[2]`` into
``u_regs.persist_count[12][0]``, a path of 1.1 that the patch does not
touch, and the worst path through a touched net has +0.352 ns in the
flow's extraction (section 1).

==========  ===================  ==================  ==================
Mode        Corner               1.1 (SE4)           1.2 (SM1)
==========  ===================  ==================  ==================
func        slow, 1.08 V, 125 C  +0.096 / +0.261     +0.092 / +0.261
func        typ, 1.20 V, 25 C    +1.949 / +0.160     +1.950 / +0.160
func        fast, 1.32 V, -40 C  +2.492 / +0.070     +2.492 / +0.070
shift       slow, 1.08 V, 125 C  +3.543 / +0.260     +3.543 / +0.260
shift       typ, 1.20 V, 25 C    +4.514 / +0.160     +4.514 / +0.160
shift       fast, 1.32 V, -40 C  +5.043 / +0.070     +5.043 / +0.070
==========  ===================  ==================  ==================

Power on sign-off's workload at the typical corner is 65.75 mW, as in 1.1,
and the static IR drop 0.143% on VDD and 0.173% on VSS. The figures are in
``runs/signoff.csv`` under ``pilchuck_sfn_eco2``.

After SM1 the make run ran the project's checks on the 1.2 layout, which
passed: stage slack (worst +0.386 ns, spread 0.517 ns), the floorplan
check of the routed layout (utilization 68.87%), the clock tree, the flow's
slack (``clk_core`` +0.246 ns, hold +0.085 ns), router DRC and antennas,
the changed layers (nine), the scan shift through all 16 chains (16,523
flip-flops, chain 13 with 1095) and the reset simulation at four seeds,
whose ``ID`` read returned 0x53460403.

The 1.2 views were built into ``build/eco2/views`` and read back: 18 of 18
figures of each ``func`` model and 26 of 26 of each ``shift`` model within
tolerance. The equivalence check proved the routed 1.2 netlist equal to the
1.2 RTL (proved equal, about 32 minutes at 8 threads).
``make signoff`` ended with exit 0 after 10,735 s.

REL3 then ran ``signoff run signoff/pilchuck_sfn_eco2.toml --release`` on
the same build (``-j 8``, 5,012 s, with an equivalence trial and a CI
trial of the dev tree beside it for its first 60 minutes). Nothing was
open, the figures matched SM1's record, and every check passed again. At a
release of over 10,000 cells sign-off leaves out the kit's extra DRC rules,
which SM1 ran and passed::

    PASS  frozen       6 of 6 items passed, 1174 s
    PASS  drc          3 of 3 items passed, 2439 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       35 of 35 items passed, 1626 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pilchuck_sfn_eco2: 32 passed; not applicable: rebuilt, levels

REL3 read the same slack as SM1 (setup +0.0918 ns, hold +0.0696 ns), the
same goals (0, 0, 0, 0 and 35 nets) and the same power (65.755 mW).

5 Continuous integration
========================

CI on commit eb08a06 ran the 1.2 equivalence check at 14 threads, had no
answer after its 2,400 s (20 compare points undecided when its time ran
out) and failed after 3,922 s. From commit 68553b2 ``make
ci`` builds the 1.0, 1.1 and 1.2 layouts first, then runs the equivalence
check of the 1.2 netlist in the background at 8 threads with a time-out of
2,700 s, and every other check beside it at 6 threads (``ci-checks``). It
fails when either branch fails: on the dev build with a 60 s time-out the
equivalence branch failed and ``make ci`` exited 2 after its checks had
passed.

Run CI1 is ``.ci/run`` on a clean clone of 68553b2, with an empty HOME and
an empty ``build/``, and nothing else running. It passed in 2,767 s::

    ci: layouts built at 22:43:46; equivalence in the background, checks beside it
    ci: checks passed
    ci: checks ended at 23:06:52, waiting for the equivalence check
    equivalence: PASS for build/eco2/flow/final.v
    ci: all steps passed at 23:19:53

The layouts took 600 s, the other checks 1,386 s, and the equivalence check
2,165 s of wall time at 8 threads (proved equal), which
leaves 617 s under the 3,384 s of CI on commit ee93e75 and 535 s under its
time-out. The commits after 68553b2 add ``make eco2-stage-delays``, which CI
does not run, and records. Run CI2, the same on a clean clone of commit
647a869, passed in 2,610 s: layouts 473 s, the other checks 1,329 s, and
the equivalence check 2,135 s (proved equal).

6 Open
======

- The wires of 379 and 922 um beyond the reach of section 8.7. The
  ``nand2_1`` that drives the 922 um wire takes 1.231 ns against the stage
  budget of 0.6 ns, so ``make eco2-stage-delays`` fails on the 1.2 layout
  (section 1), and the 0.725 ns edge at ``spare_4_1_o21ai0/A1`` misses the
  0.65 ns edge rule. The paths through them meet timing.
- The bench on the 1.2 RTL takes 57 to 65 s, over sign-off's 40 s guide
  (1.1: 45.3 s).
- CI's time rests on two runs on this machine (CI1, 2,767 s, and CI2,
  2,610 s, against 3,384 s). CI's own run of eb08a06 gave the equivalence check 14 threads
  and had no answer after 2,400 s, where it takes 1,948 to 2,165 s at 8
  threads here; how CI's machine runs it at 8 threads is not known yet.
