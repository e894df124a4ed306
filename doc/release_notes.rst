.. ---------------------------------------------------------------------------
.. release_notes.rst  Release notes of Pilchuck-SFN 1.0
.. ---------------------------------------------------------------------------

==================================
Pilchuck-SFN 1.0 Release Notes
==================================

1 Release
=========

Release 1.0 of ``pilchuck_sfn`` is built from commit 9d4102d. The block is
an ATSC 3.0 single-frequency-network timing-offset verifier in IHP SG13G2,
with LANES = 4 (16 transmitter sites), a 155 MHz core clock, a 100 MHz
AHB-Lite fabric clock and eight SRAMs. Its ``ID`` register reads
0x53460401.

The release was built and judged in two runs on one clean checkout of that
commit, listed below.

=====  =============================================  =========  ============
Run    Command                                        Wall time  Verdict
=====  =============================================  =========  ============
SO8    ``make signoff``                               3,167 s    SIGNOFF PASS
REL1   ``signoff run signoff/pilchuck_sfn.toml``      954 s      SIGNOFF PASS
       ``--release``
=====  =============================================  =========  ============

In SO8 sign-off passed 30 checks with the lock compared, and
``make signoff`` passed the project's own checks after it: stage slack,
floorplan and routed utilization, clock tree, scan shift, reset simulation,
the hand-off views with their read-back, and register loads. In REL1
nothing was open and the same 30 checks passed, the kit's DRC without its
extra rules, as sign-off runs it for a release of this size. The block is
signed off. The record of both runs is ``runs/release.rst``.


2 Signed-off results
====================

The targets of the statement of work and the results of the release build
are listed below. Every figure comes from run SO8 at commit 9d4102d, from the
sign-off report or from the flow and project checks that ``make signoff``
ran.

=====================================  ================  ======================
Target                                 Limit             Result (SO8)
=====================================  ================  ======================
Core clock setup, slow corner, OCV     155 MHz, >= 0     +0.158 ns
Fabric clock setup                     100 MHz, >= 0     met
Hold, slow and fast corners            >= 0              +0.060 ns
Port budgets, clocks, electrical       sign-off bars     sdc, clocks,
                                                         electrical PASS
Sample interval                        <= 21 cycles      21 cycles
Dump-to-new-fine-delay latency         fixed, <= 18      16 cycles
Starting utilization                   62%               62.57%
Utilization after routing              <= 75%            68.3%
Clock skew at the flip-flops           <= 0.30 ns        0.233 ns
Clock insertion delay                  <= 2.45 ns        1.946 ns
Delay-lock stage slack                 > 0, spread       +0.389 ns worst,
                                       <= 0.968 ns       spread 0.514 ns
Register loads                         <= 24             22
Static IR drop per rail                3%                0.17% (2.07 mV)
Power at the workload, typical         none              64.5 mW
Router DRC, antennas                   0                 0, 0
Sign-off DRC and LVS                   clean             PASS, PASS
Scan shift through all 16 chains       every chain       PASS
Control outputs known after reset      no X              PASS, 4 seeds
Views read back                        derived           36 of 36 figures
                                       tolerance         within it
Line and branch coverage               90%               98.2%, 97.0%
Mutants, all and control               26/30, 14/20      29/30, 18/20
=====================================  ================  ======================

The layout has 103,326 standard cells without fill, 82,605 after
synthesis, and a die of 2367.84 um x 1689.66 um with its northeast notch
of 591.84 um x 563.22 um. The project's equivalence check proved SO8's
routed netlist equal to the RTL (``runs/release.rst``). The commits after
9d4102d change documents and the equivalence check's wall-time limit only,
so the layout and the views are those of the release commit.


3 Hand-off views
================

``make views`` builds the views below into ``build/views/`` and reads them
back, as described in the *Pilchuck-SFN Integration Notes*, section 2. None
of them is committed.

==========================  ==================================================
File                        Content
==========================  ==================================================
``pilchuck_sfn.gds``        full layout, TopMetal2 empty
``pilchuck_sfn.lef``        abstract with pins, L-shaped outline, obstructions
``pilchuck_sfn.v``          final routed netlist
``pilchuck_sfn_slow.spef``  routed parasitics, nominal capacitance x 1.12
``pilchuck_sfn_fast.spef``  routed parasitics, nominal capacitance x 0.88
``pilchuck_sfn_slow.lib``   timing model, 1.08 V, 125 C
``pilchuck_sfn_fast.lib``   timing model, 1.32 V, -40 C
``pilchuck_sfn_func.sdc``   constraints of the ``func`` mode
``pilchuck_sfn_shift.sdc``  constraints of the ``shift`` mode
==========================  ==================================================

In SO8 the read-back compared 18 boundary figures at each corner between
the Liberty model and the flat routed block, and none lay outside its
tolerance. The abstract matched the layout's size, L-shaped outline,
obstructions and all 220 signal pins. The parasitics are the nominal
extraction scaled by 1.12 and 0.88, as sign-off scales its own, because the
kit's own maximum and minimum rule sets lie 2.2 to 2.8 times above the
flow's capacitance (run V1). The views are made from the layout of commit
9d4102d by ``make views`` and are not part of the repository.


4 Open items
============

No sign-off item and no target is open. The items below are known limits
of the release, each with its reason.

==============================  ==============================================================
Item                            Reason
==============================  ==============================================================
Three surviving mutants         No test catches them: one needs a run of about 8.4 million
                                samples, one a ``clk_core`` period outside the specification,
                                and one changes no visible value (testbench notes).
Timing models, ``func`` only    The scan ports have no arcs. Shift timing at the chip uses the
                                block's netlist and SPEF.
No typical-corner model         Sign-off times the typical corner on the flat layout only.
Parasitics by scale             The kit's own maximum and minimum rule sets are not on the
                                flow's basis, so the views scale the nominal extraction as
                                sign-off does.
Equivalence run time            The routed netlist of SO8 was proved in 1,274 s at 8 threads
                                and 1,342 s at 4 threads, near the limit of 1,500 s, which
                                was raised to 2,400 s after the release commit.
Placed cells                    103,326 at LANES = 4, against the statement's figure of about
                                109,000 (specification, section 10.1).
==============================  ==============================================================
