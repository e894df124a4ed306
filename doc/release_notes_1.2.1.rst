.. ---------------------------------------------------------------------------
.. release_notes_1.2.1.rst  Release notes of Pilchuck-SFN 1.2.1
.. ---------------------------------------------------------------------------

====================================
Pilchuck-SFN 1.2.1 Release Notes
====================================

1 Release
=========

Release 1.2.1 of ``pilchuck_sfn`` is revision 1.2 laid out anew, from the
1.2 RTL, with the core reset's assertion into the SRAMs timed in every
stage of the flow. Its function, registers, ports, pins, outline and
constraints are those of 1.2, and its ``ID`` register reads 0x53460403.
The layout is run R8, built from commit 26b93a6.

The release was built and judged on one clean checkout of that commit,
with an empty ``build/``. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
built the layout, ran the whole sign-off (SO13) and then the project's
checks, the views with their read-back, the reset timing and the
equivalence of the routed netlist to the RTL, which all passed; the make
run ended with exit 0 after 4,233 s.

=====  ==========================================================  ====================================
Run    Command                                                     Verdict
=====  ==========================================================  ====================================
SO13   ``signoff run signoff/pilchuck_sfn.toml``                   SIGNOFF PASS pilchuck_sfn: 29 passed
REL4   ``signoff run signoff/pilchuck_sfn.toml --release``         SIGNOFF PASS pilchuck_sfn: 30 passed
=====  ==========================================================  ====================================

SO13 wrote its figures to ``runs/signoff.csv`` under the configuration's
name, in place of those of 1.0, and ran the kit's extra DRC rules. REL4
applied the release bars to the same build: nothing was open and the
figures matched SO13's record. At a release of over 10,000 cells sign-off
leaves out the kit's extra DRC rules, which SO13 ran and passed.

2 What changed
==============

The core reset falls at the output flip-flop of its synchronizer just after
a ``clk_core`` edge and clears the core registers through their clear pins.
The SRAM requests that those registers form must settle before the next
edge, so that an SRAM access cut by the reset is performed whole or not at
all (*Pilchuck-SFN Specification*, section 2.2). Timers leave the
flip-flops' clear-to-output arcs out by default, and no earlier run timed
these paths. On the 1.2 layout they missed setup by up to 2.669 ns at the
slow corner, at 49 of the 521 SRAM inputs and history clock-gate enables
that the reset reaches (run RT1). A core reset during a configuration,
result or history write could then store a word at a half-cleared address
or with half-cleared data.

The flow now times these paths from placement on (specification, section
9.5), and ``make reset-timing`` checks them on the routed layout with the
sign-off's extraction at the slow and fast corners. In R8 the worst setup
slack is +0.064 ns and the worst hold slack +0.646 ns.

An ECO on the 1.2 database could not close the paths (best -0.845 ns), so
the layout was run again. The spare cells of section 8.7 are now placed by
the flow after placement, 1,071 of them in 63 clusters, outside the SRAMs'
read-data capture bands. The T register of revision 1.2 is now the
synthesized ``u_regs.irq_test``, in a scan chain, where 1.2 built it from a
spare. The patches and scripts of the 1.1 and 1.2 ECOs stay in ``eco/``
and ``eco2/`` outside the build, and run at commit 7a88371.

3 Figures
=========

The figures of 1.2.1 against the released 1.2 layout are listed below,
from SO13 and the project's checks in the same build, and for 1.2 from SM1
and RT1.

======================================  ================  ================
Figure                                  1.2               1.2.1
======================================  ================  ================
Setup WNS, func, slow corner            +0.092 ns         +0.184 ns
Hold WNS, func, fast corner             +0.070 ns         +0.065 ns
Reset assertion, setup, slow corner     -2.669 ns         +0.064 ns
Reset assertion, hold, fast corner      +0.750 ns         +0.646 ns
``clk_core`` skew at the flip-flops     0.264 ns          0.232 ns
Largest ``clk_core`` insertion          1.965 ns          2.059 ns
Routed utilization                      68.87%            68.95%
Cells, fill left out                    104,728           104,491
Power, sign-off workload                65.75 mW          66.67 mW
Static IR drop                          0.173%            0.138%
Views read back                         88 of 88          88 of 88
======================================  ================  ================

4 Known limits
==============

- The worst reset assertion path keeps 0.064 ns of setup slack at the
  slow corner on the sign-off's extraction, into a configuration SRAM's
  data pin behind the wide-access holding register.
- The bench on the 1.2 RTL takes about 73 s in sign-off, over its 40 s
  guide.
- T is tested beside P = 2 and 3 only while the counts are below P, and a
  T write cut by a core reset is not tested (``tb/README.rst``).
- Two mutants of the 1.1 counts' reset value cannot be seen at a port
  (``tb/README.rst``).
- The ``func`` and ``shift`` models hold ``scan_en`` and ``test_mode``
  constant, and no typical-corner model is delivered
  (*Pilchuck-SFN Integration Notes*, section 14).
