.. ---------------------------------------------------------------------------
.. release_notes_1.2.rst  Release notes of Pilchuck-SFN 1.2
.. ---------------------------------------------------------------------------

==================================
Pilchuck-SFN 1.2 Release Notes
==================================

1 Release
=========

Release 1.2 of ``pilchuck_sfn`` is built from commit a153cfa as a change in
the metal layers of the routed 1.1 layout. It adds the interrupt test bit T.
Its ``ID`` register reads 0x53460403. The ports, the pins, the outline, the
constraints and every cell of 1.1, fill included, with its master and place,
are those of 1.1.

The release was built and judged on one clean checkout of that commit,
with an empty ``build/``. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
rebuilt the 1.0 and 1.1 layouts, found both equal by checksum to those of
the released runs SO12 and SE4, patched 1.2 into the 1.1 database, ran the
whole sign-off of 1.2 (SM1) and then the project's checks, the views and
the equivalence check on the 1.2 layout, which all passed; the make run
ended with exit 0 after 10,735 s.

=====  ==========================================================  ==========================================
Run    Command                                                     Verdict
=====  ==========================================================  ==========================================
SM1    ``signoff run signoff/pilchuck_sfn_eco2.toml``              SIGNOFF PASS pilchuck_sfn_eco2: 31 passed
REL3   ``signoff run signoff/pilchuck_sfn_eco2.toml --release``    SIGNOFF PASS pilchuck_sfn_eco2: 32 passed
=====  ==========================================================  ==========================================

SM1 wrote its figures to ``runs/signoff.csv`` under its configuration's
name, and ``runs/eco2.rst``, section 4, has the report excerpts. REL3
applied the release bars to the same build: nothing was open and the
figures matched SM1's record. At a release of over 10,000 cells sign-off
leaves out the kit's extra DRC rules, which SM1 ran and passed.

2 Function
==========

Bit 31 of ``IRQ_PERSIST`` (0x0028) is T, read and written with P in bits
[1:0] and cleared by the core reset. While T = 1 ``irq_offset`` is high
whatever ``IRQ_PENDING`` and ``IRQ_ENABLE`` hold, so a chip test can raise
the interrupt line without an alarm. T enters the OR ahead of ``irq_core``
and crosses to ``hclk`` through the synchronizer of an enabled pending bit,
with its latency: ``irq_offset`` changes more than 26.45 ns and at most
36.45 ns plus the capture window after the core's write edge. T sets,
clears and counts nothing. A fabric reset alone keeps T, and the line
returns at the fifth or sixth ``hclk`` edge after ``hresetn`` rises. The
rules are in the *Pilchuck-SFN Interface*, sections 4.2, 6, 8 and 9, and
the implementation in the *Pilchuck-SFN Specification*, sections 2.2.2,
2.2.3 and 4.13.

With T = 0 the block behaves as 1.1 in every respect but the ``ID`` value.
Software written for 1.1 that writes ones to unlisted bits of
``IRQ_PERSIST`` sets T in 1.2 and holds the line high, so it must write
them as 0.

3 Implementation
================

The RTL, the model, the testbench and the vectors of 1.1 are kept, and the
change is a patch of each under ``eco2/``, applied to the 1.1 patched tree.
``eco2/spare_patch.py`` finds the three changed register inputs and the new
register as the 1.1 cone comparison does, writes each input as a proved
function of its old input and at most two nets of the routed 1.1 netlist,
and maps it onto 13 of the 1,088 spare cells in three clusters; the T
flip-flop is the spare ``spare_5_1_dff0``. ``eco2/eco.tcl`` connects the
spares, reroutes the 35 touched nets with every other wire fixed, and
accepts the layout only if no cell changed and no untouched wire moved
(``runs/eco2.rst``).

The ECO added, removed, resized and moved no cell and rerouted 35 nets;
sign-off's ``frozen`` check found ports, pins, outline, placement, clock
tree and base layers unchanged against the 1.1 layout, and its goals (0, 0,
0, 0 and at most 47) held. Only Metal1 to Metal5 and Via1 to Via4 differ
from 1.1, nine layers. Setup slack in sign-off's ``func`` mode at the slow
corner is +0.092 ns (1.1: +0.096 ns), on a 1.1 path into the persistence
counts that the patch does not touch, and hold slack at the fast corner
+0.070 ns as in 1.1. The worst path through the patch has +0.352 ns in the
flow. Power on sign-off's workload at the typical corner is 65.75 mW and
the static IR drop 0.173%, both as in 1.1.

4 Verification
==============

The 1.1 bench runs pass on the 1.2 RTL with T = 0, with bit 31 of every
``IRQ_PERSIST`` write at 0 where a 1.1 expectation is kept and the ``ID``
version changed. The persistence run gains the checks of T: writes of T
and P together and of bit 31 to other registers, T's edge at
``irq_offset`` against an enabled pending bit at ten clock phases and
against the completion of the AHB transfer, T over set and cleared
pending bits, T beside P = 1 to 3 with the pending bits and counts
unchanged, and a core reset and a fabric reset alone with T = 1. The 35
hand-written mutants of the 1.2 logic are sign-off faults, and each fails
the bench. The project's equivalence check proved the routed 1.2 netlist
equal to the 1.2 RTL, and the scan shift through every chain and the reset
simulation ran on it.

5 Known limits
==============

- The bench on the 1.2 RTL takes 57 to 65 s, over sign-off's 40 s guide
  (1.1: 45.3 s).
- The wire from the patch to ``irq_core``, which sits in the channel
  between the two 64x64 SRAMs, is 922 um, and the T wire 379 um, beyond the
  338 um reach of the specification, section 8.7. Both are driven by a
  long-wire kind, and the paths meet timing, but the ``nand2_1`` that
  drives the 922 um wire takes 1.231 ns at the slow corner against the
  stage budget of 0.6 ns, and one spare input sees a 0.725 ns edge against
  the 0.65 ns of that section. ``make eco2-stage-delays`` reads the arcs
  of the 13 used spares and fails on that one (``runs/eco2.rst``,
  section 1).
- T is tested beside P = 2 and 3 only while the counts are below P, and
  only the middle edge of the C - 2 to C window occurs in simulation.
- A T write cut by a core reset is not tested.
- The T register keeps the spare's name, ``spare_5_1_dff0``, in the
  netlist, the DEF and the GDS.
- The limits of 1.1 stand (``doc/release_notes_1.1.rst``, section 5).
