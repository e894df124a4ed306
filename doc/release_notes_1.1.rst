.. ---------------------------------------------------------------------------
.. release_notes_1.1.rst  Release notes of Pilchuck-SFN 1.1
.. ---------------------------------------------------------------------------

==================================
Pilchuck-SFN 1.1 Release Notes
==================================

1 Release
=========

Release 1.1 of ``pilchuck_sfn`` is built from commit b11aa12 as an ECO on
the routed database of release 1.0. It adds alarm persistence and a spare
cell population for later metal-only changes. Its ``ID`` register reads
0x53460402. The ports, the pins, the outline, the constraints and the place
of every 1.0 cell are those of 1.0.

The release was built and judged on one clean checkout of that commit, with
an empty ``build/``, in the runs listed below. ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` rebuilt 1.0, applied the ECO, ran the whole
sign-off of 1.0 (SO12) and then that of the ECO (SE4), and then the
project's checks on both layouts, which all passed. REL2 applied the
release bars to the ECO on the same build.

=====  ===============================================  ==========================================
Run    Command                                          Verdict
=====  ===============================================  ==========================================
SO12   ``signoff run signoff/pilchuck_sfn.toml``        SIGNOFF PASS pilchuck_sfn: 29 passed
SE4    ``signoff run signoff/pilchuck_sfn_eco1.toml``   SIGNOFF PASS pilchuck_sfn_eco1: 31 passed
REL2   ``signoff run signoff/pilchuck_sfn_eco1.toml     SIGNOFF PASS pilchuck_sfn_eco1: 32 passed
       --release``
=====  ===============================================  ==========================================

Both runs wrote their figures to ``runs/signoff.csv`` under their
configuration's name. ``runs/eco.rst``, section 4, has the report
excerpts, and the two earlier builds whose 1.1 run the out-of-memory
killer stopped when the runs shared the machine.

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

The ECO added 1,456 cells, 1,088 of them spares, removed 54 gates, resized
and moved none, and rerouted 1,704 nets; sign-off's ``frozen`` check found
no change to ports, pins, outline, placement or clock tree beyond those
listed, and its goals (at most 1,489, 112 and 2,155) held.
Setup slack in sign-off's ``func`` mode at the slow corner is +0.096 ns
(1.0: +0.158 ns), on a path into the new counts, and hold slack at the
fast corner +0.070 ns (1.0: +0.060 ns). Routed utilization is 68.87%
(1.0: 68.27%), and the clock skew at the flip-flops 0.264 ns (1.0:
0.233 ns). Power on sign-off's workload at the typical corner is
65.75 mW (1.0: 64.49 mW), and the static IR drop 0.173% for both.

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

- The bench on the patched RTL took 45.3 s in SE4, over sign-off's 40 s
  guide.
- In the patched tree, ``tests/cases/README.rst`` still gives the 1.0
  ``ID`` value in its text; the expected vectors hold 0x53460402.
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
