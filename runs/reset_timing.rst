.. ---------------------------------------------------------------------------
.. reset_timing.rst  Runs of the core reset assertion timing
.. ---------------------------------------------------------------------------

==============================
Core reset assertion timing
==============================

The core reset falls just after a ``clk_core`` edge N at the output
flip-flop of its synchronizer and clears the core registers through their
clear pins. For an SRAM access to be performed whole or not at all
(*Pilchuck-SFN Specification*, section 2.2), every SRAM input and history
SRAM clock-gate enable that the fall reaches must keep its value past the
hold window of edge N and settle before the setup window of edge N + 1.
The timer leaves the clear-to-output arcs of the flip-flops out by
default, and no run had timed these paths. ``make reset-timing``
(``flow/reset_timing.tcl``) now times them in the ``func`` mode at the
slow and fast corners, with the sign-off's Liberty files, derates and
extraction. It finds the reachable pins by structure, without the timer's
arcs, and fails on a negative slack or on a reachable pin without a timed
path. ``make reset-timing-bad`` shows it failing with the arcs left out (no
path for any of the 1,042 setup and hold checks) and with the core clock at
3.2 ns (515 checks with negative slack).

1 The released 1.2 layout (RT1)
===============================

On the routed 1.2 database of the efa2e65 build, with the SPEF of a sign-off
run of its parasitics check alone, 521 of the 1,925 SRAM inputs and clock-gate
enables lie in the reset's fan-out. The fast corner met setup by 2.759 ns
and hold by 0.750 ns. The slow corner missed setup at 49 pins:

==============================================  ===========
Pin                                             Setup (ns)
==============================================  ===========
``u_hist_ph.g_gated.u_clock_gate.u_cell/GATE``  -2.669
``u_hist_p0.g_gated.u_clock_gate.u_cell/GATE``  -2.663
``u_hist_p0.u_macro/A_MEN``                     -2.584
``u_hist_ph.u_macro/A_MEN``                     -2.515
``u_hist_m1.u_macro/A_MEN``                     -2.452
``u_cfg_code.u_macro/A_WEN``                    -2.311
==============================================  ===========

The worst paths ran through the bridge's access registers
(``u_bridge_core.access_write``, ``access_addr``). The reset tree reached
their clear pins about 3.2 ns after the synchronizer's output, through
chains of up to ten ``buf_1`` that repair had built for the recovery check
alone. The decode of the access to the eight SRAMs then takes about 3.5 ns
across the die, so the enables settled up to 2.7 ns after the setup window
of edge N + 1. With the enable of a history SRAM still high while its address
or data had changed, a core reset during a configuration or history write
could store a word at a half-cleared address.

2 ECO on the 1.2 database (EC3, trials)
=======================================

A stage on the routed 1.2 database first tried to mend the paths in place.
It gave the 432 registers in the fan-in of the 521 pins a reset branch of
their own from the synchronizer's output mux (leaves of eight, upper levels
of four, a near branch for the registers that missed by over 1 ns) and then
repaired the gates between them and the SRAMs. The repairs were timed on
an extraction with the technology LEF's cut resistances, since the
database's tenth of them read long nets up to 1 ns faster than the
sign-off does.

===============================================  ======================
Trial                                            Worst setup (ns)
===============================================  ======================
Branch alone                                     -0.845
Branch and the placer's repair, cells movable    -1.8 to -6.2
Branch and the placer's repair, cells fixed      -0.92 (sign-off)
Branch and sizing of the path's cells, no        -0.229
placement legality (bound)
===============================================  ======================

With the branch the clear pins were reached 0.6 ns after the mux, and all
failing pins ran through ``u_bridge_core.access_write``. The placer's
repair moved or buffered hundreds of cells in the packed rows around the
bridge, and the rerouted nets came out longer than before. Sizing in
place found no free site beside any cell of the worst path, and even with
legality ignored it stopped at -0.229 ns. The ECO was not pursued.

3 New run of the 1.2 RTL (NR1, R8)
==================================

The layout was then run anew from the 1.2 RTL with the assertion paths
timed in every stage (``flow/reset_paths.tcl``): placement, the tree and
its repair, global and detailed routing and the final report see the clear
arcs, and false paths keep every other path through a clear pin untimed,
as before. A trial without spare cells (NR1) met the paths by 0.662 ns at
the slow corner on the sign-off's extraction, with a clock skew of
0.306 ns. The spare cells then joined the flow after placement. With
spares in the SRAM capture bands, the later repairs reached the read-data
flip-flops' resets through a chain of 40 buffers (-1.265 ns), so spares now
keep out of the bands. Input ports through a clear pin were added to the
false paths: ``test_mode`` reached an SRAM data pin through the mux and
the tree, -0.262 ns against its 6 ns bound. One round of repair after
detailed routing left a hold miss of -0.159 ns at ``u_hist_p0`` data pin 35
at the slow corner, so the extraction and repair now repeat until setup
and hold are met.

Run R8 (commit ab796d5, 8 threads) is the result:

======================================  ==============  ===========
Figure                                  R8              1.2 layout
======================================  ==============  ===========
Setup, flow extraction, slow            +0.207 ns       +0.246 ns
Hold, flow extraction                   +0.107 ns       +0.085 ns
Reset assertion, setup, slow            +0.064 ns       -2.669 (RT1)
Reset assertion, hold, fast             +0.646 ns       +0.750 (RT1)
Cells without fill                      104,499         104,728
Routed utilization                      68.95%          68.87%
Largest ``clk_core`` insertion          2.059 ns        1.965 ns
``clk_core`` skew at the flops          0.232 ns        0.264 ns
Delay-lock stage slack, spread          +0.294, 0.454   +0.386, 0.517
Spare clusters, cells                   63, 1,071       64, 1,088
======================================  ==============  ===========

The slowest assertion path now runs through a register of the wide-access
holding word into a configuration SRAM's data pin:

::

   u_core_reset.synced/CLK        2.205
   u_core_reset.synced/Q          2.513
   reset tree (13 buffers)        6.780  clear pin of u_regs.holding_data[22]
   u_regs.holding_data[22]/Q      7.554
   u_cfg_code.u_macro/A_DIN[22]   8.682  required 8.746, slack +0.064

The floorplan and routing checks, the clock tree, stage slack, register
loads (at most 22), the scan shift through all 16 chains and the four-state
reset simulation passed on R8.

4 Sign-off (SO13) and CI (CI3)
==============================

A clean checkout of commit 26b93a6 with an empty ``build/`` ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 4,233 s. It built R8 again;
the routed DEF and netlist equal those of the ab796d5 build by checksum.
The whole sign-off ended::

   PASS  slack        42 of 42 items passed, 248 s
   PASS  lvs          12 of 12 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 3708 s
   SIGNOFF PASS pilchuck_sfn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.184 ns (func, slow), hold +0.065 ns (func, fast), power
66.67 mW and a static drop of 0.138%. The project's checks that followed
passed: stage slack (+0.294 ns, spread 0.454 ns), floorplan and routing
(68.95%), clock tree (0.232 ns, 2.059 ns), scan shift through all 16
chains, the four-state reset simulation, the views with 88 of 88 figures
read back, register loads (22), the reset timing on the sign-off run's own
extraction (+0.064 ns setup at the slow corner, +0.646 ns hold at the fast
one) and the equivalence of the routed netlist to the RTL.

On the same build, ``signoff run signoff/pilchuck_sfn.toml --release``
(run REL4, 1,971 s) gave SIGNOFF PASS pilchuck_sfn: 30 passed, with nothing
open and the record check matching SO13's figures. At a release of over
10,000 cells it leaves out the kit's extra DRC rules, which SO13 ran.

``.ci/run`` on a clean clone of commit e9cddc5, which differs from 26b93a6
only in documents and ``tools/README.rst``, with an empty HOME, passed in
1,154 s (run CI3). The layout was built 149 s after the start, the
equivalence of the routed netlist ended 31 s later, and the other checks
ran to the end. The same on a clean clone of e9d6615, the landing tree but
for these records, passed in 1,263 s (run CI4).
