.. ---------------------------------------------------------------------------
.. release_notes_1.1.rst  Release notes of Pilchuck-SFN 1.1
.. ---------------------------------------------------------------------------

==================================
Pilchuck-SFN 1.1 Release Notes
==================================

1 Release
=========

Release 1.1 of ``pilchuck_sfn`` is built from commit 0458f14 as an ECO on
the routed database of release 1.0. It adds alarm persistence and a spare
cell population for later metal-only changes. Its ``ID`` register reads
0x53460402. The ports, the pins, the outline, the constraints and the place
of every 1.0 cell are those of 1.0.

The release was built and judged on one clean checkout of that commit, in
the runs listed below. ``make signoff`` rebuilt 1.0, ran its whole
sign-off (SO10) and the whole sign-off of the ECO (SE2) side by side, and
then the project's checks on both layouts.

=====  ===============================================  ======================
Run    Command                                          State
=====  ===============================================  ======================
SO10   ``signoff run signoff/pilchuck_sfn.toml``        SIGNOFF PASS, 29 checks
SE2    ``signoff run signoff/pilchuck_sfn_eco1.toml``   24 checks passed, then
                                                        stopped, no verdict
=====  ===============================================  ======================

SE2 lost its main process to the kernel's out-of-memory killer when a CI
run was started beside the two sign-offs, so 1.1 is **not yet signed
off**, and the release bars (``--release``) were not applied.
``runs/eco.rst``, section 4, lists what passed and what never reported.

2 Function
==========

Every out-of-tolerance record of 1.0 sets its site's ``IRQ_PENDING`` bit.
In 1.1 each site keeps a two-bit count of its consecutive out-of-tolerance
records, saturating at 3, and a record sets the bit only when at least P
such records of the site came directly before it, where P is field [1:0]
of the new register ``IRQ_PERSIST`` at 0x0028 (RW, reset 0). With P at 0
the block behaves as 1.0. A record within tolerance, a ``SITE_START`` of
the site and a core reset clear the count. The result record is unchanged.
The rules, and the outcome wherever requests meet, are in the
*Pilchuck-SFN Interface*, sections 4.1, 7 and 9, and the implementation in
the *Pilchuck-SFN Specification*, section 4.12.

Software written for 1.0 runs unchanged, with one exception: an access to
0x0028 gave ERROR in 1.0 and is served in 1.1.

3 Implementation
================

The RTL, the model and the testbench of 1.0 are kept, and the change is a
patch of each under ``eco/`` that make applies to a copy of the tree. The
ECO stage copies the cones of the changed and new registers from the
synthesized patched netlist into the routed 1.0 database, removes the gates
that only the old cones used, places the new cells and the spares in free
sites with every 1.0 cell locked, and routes and repairs only the touched
nets (``runs/eco.rst``). The sign-off configuration
``signoff/pilchuck_sfn_eco1.toml`` holds the same locked limits, freezes
ports, pins, outline, placement and clock tree against the 1.0 layout, and
bounds the cells added and removed and the nets rerouted.

The ECO added 1,456 cells, 1,088 of them spares, and removed 54 gates.
Setup slack in sign-off's ``func`` mode at the slow corner is +0.096 ns
(1.0: +0.158 ns), on a path into the new counts, and hold slack at the
fast corner +0.070 ns (1.0: +0.060 ns). Routed utilization is 68.87%
(1.0: 68.27%), and the clock skew at the flip-flops 0.264 ns (1.0:
0.233 ns). Sign-off's power check passed in SE2; its figure stands in the
run's report, which was not written.

4 Verification
==============

The 1.0 bench runs pass on the patched RTL with P = 0, with the ``ID``
version and the newly mapped address changed in them. A new run
(``+test=persist``) covers P = 1, 2 and 3 over interleaved records of all
16 sites, saturation, the clears by a record within tolerance and by a
start, writes of ``IRQ_PERSIST`` and of ``IRQ_PENDING`` in the cycle of a
record, a core reset in the middle of the counts and the new ``ID`` value.
42 hand-written mutants of the new logic are sign-off faults, and each
fails the bench. The gate-level bench, the scan shift through every chain
and the reset simulation ran on the ECO netlist with the new flip-flops in
them.

5 Known limits
==============

- The whole sign-off of 1.1 has not reached a verdict (section 1).
- The two mutants of the counts' reset value are not visible at a port,
  because a site's start clears its count before the first record
  (``tb/README.rst``).
- A count is cleared by the ``SITE_START`` write, so a record of the old
  run that completes after the write counts for the new run
  (*Pilchuck-SFN Interface*, section 4.1).
- The spare cells' reach is checked against the spare flip-flops only, and
  a later fix must drive its long wires from ``inv_2``, ``nand2_1`` or
  ``mux2_1`` (*Pilchuck-SFN Specification*, section 8.7).
- The new flip-flops joined scan chains up to about 1.24 mm from their
  nearest chain neighbour, because every core chain was kept at the same
  length.
- The limits of 1.0 stand (``doc/release_notes.rst``, section 4).
