.. ---------------------------------------------------------------------------
.. design_review.rst  Design review findings and their coverage
.. ---------------------------------------------------------------------------

==========================
Pilchuck-SFN Design Review
==========================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it, and a second review worked the reset, restart and wrap cases.
The change of the SRAM arrangement that the four-lane build forced is
recorded in the same form as F1. Every finding below was shown with a
failing case and is fixed in the *Pilchuck-SFN Specification*. Bench runs
are named by their test, and the project scripts and sign-off checks by
their function.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All 32 sites started on one flagged sample dump in one frame. With the
       lane offsets free, up to 16 cycles carry two dumps, and a 12-entry
       queue drops 1 to 5 records at every full start.
     - high
     - Lane offsets fixed at 0, 1, 8, 9, 4, 5, 12, 13, so at most 12 cycles
       carry two dumps. Queue of 14 entries at eight lanes, its depth
       derived from the lane count (2 at four lanes).
     - bench run start_all (history and result records of every site, peak
       occupancy)
   * - R2
     - The arrival time grows by 8191 x 1024 units at every dump while the
       expected time is fixed, so every other dump is out of tolerance.
     - high
     - Offset taken modulo the code period and centred. Expected phase and
       tolerance share one configuration word.
     - bench run track (three code periods, steady offset, no interrupt)
   * - R3
     - A +1 carry at chip 8190 leaves the code on chip 8190, and a dump rule
       on the chip index fires a second dump one sample later.
     - high
     - A dump is the chip counter wrapping during a step. A +1 carry holds
       the code for one sample and a -1 carry steps it twice.
     - bench run carry (+1 and -1 at the period boundary)
   * - R4
     - A short ``hresetn`` pulse during a waiting access lets the next access
       take the old acknowledge and return OKAY with wrong data, and a short
       core reset can replay a pending write.
     - high
     - Core half drops an access whose request falls first. Fabric half
       raises a request only with its acknowledge low. The fabric's view of
       the core reset ends a waiting access with ERROR. Minimum reset
       lengths derived.
     - bench run resets
   * - R5
     - A muted code period gives 0/0 in the divider, and late power of zero
       gives a quotient of +1.0 that 12 bits cannot hold. The loop runs away.
     - high
     - Zero total power gives q = 0 and a no-update flag with the same
       latency. The quotient saturates to plus or minus 2047/2048.
     - bench run muted, reference model
   * - R6
     - Logic ahead of the interrupt synchronizer's first stage is rejected as
       a crossing, and a clear that meets a set can glitch ``irq_offset``.
     - medium
     - The OR of the enabled pending bits is registered in the core domain,
       and that flip-flop alone is synchronized.
     - sign-off crossings check, bench run irq
   * - R7
     - A dump between the two halves of a 64-bit access tears a written word
       or pairs I of one dump with Q of the next.
     - medium
     - A holding register in the core domain makes each wide access one
       SRAM access. The access order is specified, and a high half out of
       order gets ERROR.
     - bench run wide
   * - R8
     - The planned delay-lock stages left 2.1 ns to 4.1 ns of slack, a spread
       of up to 1.9 ns against the allowed 0.97 ns.
     - high
     - All 16 stages from the dump register to the new weights share one
       logic budget. The split is set from placed timing, and L stays 16.
     - stage-slack check
   * - R9
     - The outline used 0.47 mm2 of SRAM against 0.548 mm2 in the LEFs, so it
       started at 64% utilization, and the SRAMs did not fit their places.
     - medium
     - Outline and SRAM places derived from the LEF footprints. Pins placed
       on the notch's inner edges.
     - floorplan check
   * - R10
     - A core-wide Metal5 strap pitch gives a 64.36 um tall SRAM at most one
       strap, so one of its supply bands stays unconnected.
     - medium
     - A macro grid of Metal5 straps over each SRAM's supply bands.
     - sign-off grid and macros checks
   * - S1
     - A fine delay of 700 puts the half-sample point at 1.18 samples,
       outside the interpolator's span, and the weight input overflows.
     - high
     - Late-half rule. For d of 512 or more the H point is d - 512 and its
       taps take chips one index lower.
     - bench run track, reference model
   * - S2
     - When the 48-bit timestamp wraps, T mod 8191 jumps by 512 samples and
       every site stays out of tolerance from then on.
     - high
     - Wrap correction W grows by 512 modulo 8191 at each wrap and is
       readable and writable.
     - bench run tswrap
   * - S3
     - An asynchronous core reset drops an SRAM's enables in the middle of a
       cycle and corrupts the word being written.
     - high
     - The core reset asserts synchronously through two flip-flops, and
       its assertion paths through the clear pins to every SRAM input and
       history clock-gate enable are timed in the flow.
     - bench run resets; ``make reset-timing``, setup and hold of those
       paths at the slow and fast corners on the sign-off's extraction
   * - S4
     - The AHB logic used the core reset without synchronization, so a
       metastable view could both end an access with ERROR and pass it on.
     - medium
     - A capture flip-flop and two ``hclk`` flip-flops carry the core reset
       into the fabric domain.
     - sign-off crossings check, bench run resets
   * - S5
     - A fabric reset clears the request payload while the core half
       performs the access, so it writes the wrong address or data.
     - high
     - The payload has no reset and is loaded only while the acknowledge is
       low.
     - bench run resets
   * - S6
     - A site restarted while its dump is in the delay-lock pipe gets the old
       run's fine delay and carry 16 cycles later.
     - medium
     - Start tags in lanes and pipes. Returns and write-backs with an old tag
       are dropped.
     - bench run restart
   * - F1
     - At four lanes the outline at 62% utilization leaves a north arm of
       1743 um, and the planned north row of three history SRAMs
       (3 x 596.48 + 2 x 40 = 1869 um) does not fit it.
     - high
     - Two history SRAMs on the north edge. ``u_result``, ``u_hist_p1``,
       ``u_hist_p0`` and ``u_hist_ph`` stand in a column on the east edge
       from the southeast corner, as two facing pairs with 80 um channels.
       The configuration pair sits on the south edge west of ``u_result``.
     - floorplan check in CI


1.1 Alarm persistence and spare cells
-------------------------------------

The plan of revision 1.1, which adds alarm persistence and spare cells as
an ECO on the routed 1.0 layout, was reviewed in the same way. Its findings
are listed below, with fixes in the *Pilchuck-SFN Specification* and the
*Pilchuck-SFN Interface*. Run EC1 is the ECO layout built at commit
09818f7, and the whole sign-off of revision 1.1 has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The spare reach took ``sg13g2_nand2_1`` as the weakest output. At an
       input transition of 0.174 ns and 70 fF, ``sg13g2_o21ai_1`` takes
       0.90 ns, four more gates 0.76 to 0.79 ns and the flip-flop 0.67 ns,
       against a stage budget of 0.6 ns. A spare fed by a full-reach wire
       sees 0.65 ns, and ``sg13g2_nand2_1`` then takes 0.85 ns.
     - high
     - The reach rests on each kind's slowest arc at the transition that it
       receives. Wires that leave a cluster are driven by ``sg13g2_inv_2``
       from any input, or by ``sg13g2_mux2_1`` or ``sg13g2_nand2_1`` from a
       sharp one. The slower kinds drive wires inside the cluster only. The
       300 um reach and the grid are kept.
     - no test. The figures are read from the slow Liberty, and the rule
       binds a later fix, which times its own paths.
   * - N2
     - Two clusters are not within reach of every point. On the west core
       edge at y = 833.5 um they lie 117 um and 352 um away, at the
       southwest corner 236 um and 471 um. Inside the core a cluster spread
       by 103 um can be 341 um away.
     - medium
     - One cluster within reach of every sampled row point, a second one
       only away from the core edges and the empty tiles where it spreads
       60 um or less. A fix of up to two register bits is served anywhere.
     - spare step's reach check in run EC1, nearest flip-flop only. The
       second-nearest cluster is not checked.
   * - N3
     - The placed check measured the nearest spare flip-flop as the kind
       with the fewest cells, but a cluster has two flip-flops and one cell
       of each other kind. A point 254 um from a flip-flop can lie over
       300 um from the cluster's only ``sg13g2_inv_2`` or
       ``sg13g2_mux2_1``.
     - medium
     - Sentence corrected. The specification states that the check
       measures the flip-flops only and leaves the other kinds, the wires
       inside a cluster and the second cluster open. The check itself was
       not extended to every kind.
     - spare step's reach check in run EC1, flip-flops only. No check
       covers the other kinds.
   * - N4
     - The scan treatment of the 34 new flip-flops and of the 128 spare
       flip-flops was not stated, so chain lengths and chain checks could
       be built either way.
     - medium
     - The new flip-flops are ``sg13g2_sdfrbpq_1`` in chains 1 to 15,
       which end with 1094 each. The spare flip-flops are in no chain, with
       ``SCE`` and ``SCD`` tied low, and no chain count includes them.
     - stitching report of run EC1. The scan shift simulation of the ECO
       netlist has no recorded run.
   * - N5
     - The outcomes in one cycle were placed at the edge that takes the
       write, which the ports do not show, so whether a record near an
       ``IRQ_PERSIST`` write sees the old or the new P could not be
       predicted from the ports.
     - medium
     - The interface gives the span of that edge, after the address phase
       and before ``ahb_hreadyout`` rises. A record in the span can fall
       before, in or after the write's cycle, and outside it the outcome is
       fixed.
     - bench run persist (a clear, a write of P and a start aimed into a
       burst of records)
   * - N6
     - A record meeting a ``SITE_START`` write, an ``IRQ_PENDING`` clear and
       an ``IRQ_PERSIST`` write together was left open, though it cannot
       happen.
     - low
     - The interface states that the bridge carries one access at a time,
       so at most one register write acts in a cycle.
     - no test, because the case cannot arise
   * - N7
     - The count clears at the ``SITE_START`` write, not when the start is
       applied. With P = 1 an out-of-tolerance record of the old run
       written after the write leaves C = 1, and the new run's first
       out-of-tolerance record sets the pending bit.
     - low
     - No design change, because revision 1.1 is built with the clear at
       the write. Interface section 4.1 states the case and how the old
       run's records are told apart by their sequence numbers.
     - bench run persist (a start of every site aimed into a burst with
       P = 1)
   * - N8
     - The first record after a core reset was said to be judged with
       P = 0, which holds only while ``IRQ_PERSIST`` has not been written
       since the reset.
     - low
     - P is at its reset value 0 unless ``IRQ_PERSIST`` was written after
       the reset.
     - bench run persist (core reset with P at 3, then records as in
       revision 1.0)
   * - N9
     - The routed utilization of 68.7% with the spares could not be
       reproduced. Over the 3,580,200 um2 core the spares add 0.47 points
       to 68.3%, which gives 68.8%, and the ECO's own cells were left out.
     - low
     - Replaced by run EC1's measured 68.87% (2,465,632 um2 of SRAMs and
       cells other than fill, every ECO cell included), against 68.27% for
       1.0.
     - run EC1, the flow's final report
   * - N10
     - The chains 1 to 15 of layout R4 were given as 1074 or 1075
       flip-flops, but 16,237 - 112 = 16,125 = 15 x 1075.
     - low
     - The specification gives the routed 1.0 layout (112, then 1091 or
       1092 each, 16,488 in all) and run EC1 (1094 in each core chain).
     - stitching reports of runs R7 and EC1


1.2 Interrupt test bit as a metal-only ECO
------------------------------------------

The plan of revision 1.2, which adds the interrupt test bit T and ID version
3 from the spare cells of 1.1, was reviewed by one reviewer against the
specification, the interface, the RTL patch and the first ECO runs (EM1 to
EM4 of ``runs/eco2.rst``). A scratch simulation of the register unit, the
bridge and the AHB slave on the 1.2 RTL was run for the latency and reset
cases. Severity and coverage are listed below. Rows whose coverage names a
check of the ECO stage or a sign-off run are open until that run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The network wired for an input could differ from the proved one on
       minterms that no pattern had reached. In EM4 the input of T was wired
       as table 0xe3 where 0xe2 was proved, so a write of ``IRQ_PERSIST`` with
       bit 31 = 0 set T.
     - high
     - Every table that agrees with the patterns is proved, and only proved
       tables are wired. The log names them.
     - the spare script's proofs from EM6 on; the equivalence check of the
       routed netlist of EM12 (passed)
   * - P2
     - The 0.16 ns margin of the touched paths was set but not checked. EM1
       ended at -2.682 ns with 110 failing ends, among them 1.1 paths such
       as ``loop_gain[18]``.
     - high
     - The ECO stage writes no layout when a touched path has less than
       0.16 ns of setup slack, a touched path has negative hold slack, or
       final slack is below the start's.
     - ECO stage acceptance from EM6 on (EM1 to EM4 would have failed it)
   * - P3
     - Section 8.7's reach and input-edge rules were not checked. Spare
       outputs drove 482 to 1207 um of wire, and ``nand2_1`` was fed by
       ``nor2_1``.
     - high
     - Distances count the detour around an SRAM, and spares between two
       SRAMs or in a capture band are left out. The wire into the SRAM
       channel to ``irq_core`` is still 922 um (EM12).
     - ``make eco2-stage-delays`` on the 1.2 layout (at commit 7a88371;
       the 1.2.1 layout uses no spare): 12 of 13 used spares
       within 0.6 ns; it fails on the ``nand2_1`` of the 922 um wire
       (1.231 ns), which stays open as a listed miss (``runs/eco2.rst``,
       section 1); the input-edge rule is read from its table, with no
       check of its own (0.725 ns at ``spare_4_1_o21ai0``)
   * - P4
     - The patch broke the fanout limit of 8, once on a tapped net and once
       on the reset leaf of the T flip-flop.
     - high
     - Taps, reset and scan enable take a copy or a leaf with room. The
       stage fails on any entry of its limits report.
     - ECO stage acceptance (empty limits report from EM6 on); sign-off's
       fanout check
   * - P5
     - The router moved wires of nets that the ECO did not touch, 53 in EM1
       and a clock leaf in EM3, while the log counted only the touched nets.
     - high
     - Every untouched wire is compared before and after routing, and the
       stage fails on any change. Untouched nets are dont_touch and their
       wires fixed while the router runs.
     - ECO stage acceptance (failed in EM6 to EM10, met from EM11); sign-off's
       ``frozen`` check and ``nets_rerouted`` goal
   * - P6
     - The 1.1 bench writes ``IRQ_PERSIST[31]`` as 1 and expects it to be
       ignored, so its runs fail on the 1.2 RTL (``persist`` seed 6 with 16
       errors).
     - medium
     - The 1.2 bench writes bit 31 as 0 wherever a 1.1 expectation is kept,
       and checks the all-ones write as a 1.2 case.
     - bench runs ``persist`` and ``resets`` on the 1.2 RTL
   * - P7
     - Software written for 1.1 may write ones to bit 31 and would hold the
       interrupt high on 1.2.
     - medium
     - The interface's changes table says so, and unlisted bits must be
       written as 0.
     - no test. The rule binds software.
   * - P8
     - The plan's list of joined 1.1 nets missed the read path, and the
       patch tapped an SRAM data-input net (``sram_input146``).
     - medium
     - Copies that drive an SRAM pin and clock nets are not tapped. The run
       record lists the joined nets.
     - the 1.2 run record
   * - P9
     - The stated upper latency of T, 46.45 ns, was 10 ns loose. The
       simulation gave 26.485 to 36.461 ns.
     - low
     - At most 36.45 ns plus the capture window of the first synchronizer
       stage (section 4.13).
     - bench run of T's latency against the window of the interface
   * - P10
     - A write of T = 1 cut by a core reset can pulse ``irq_offset`` for up
       to one ``hclk`` cycle, which section 2.2.2 did not say.
     - low
     - Section 2.2.2 says so.
     - no test
   * - P11
     - Section 2.3 does not yet name the T flip-flop's chain, and that chain
       grows by one.
     - low
     - A (1.2) paragraph in section 2.3 names the flip-flop and the chain
       lengths.
     - scan shift simulation of the 1.2 netlist in ``make signoff``
   * - P12
     - Touched nets without a timed path were counted and passed over.
     - low
     - Only the spares' tie nets may lack a timed path; any other fails the
       stage.
     - ECO stage acceptance
   * - P13
     - The 1.2 patches were listed by a wildcard, so a missing patch was
       skipped silently.
     - low
     - An explicit list.
     - ``make eco2-tree`` (at commit 7a88371)
   * - P14
     - Four 1.1 mutants no longer apply to the 1.2 source, and some mutants
       of T need targeted writes and reads.
     - low
     - The 1.2 mutants are written against the 1.2 source, with runs for
       each.
     - sign-off faults of the 1.2 configuration
   * - P15
     - The CI time bound had no derivation.
     - low
     - The CI time of each stage is recorded.
     - CI run record

The reviewer also raised clearing T on a fabric reset, filtering the short
low of ``irq_offset`` when a T clear meets a record, and rebalancing the scan
chains. None was changed: the function fixes T as a core register, 1.0 and
1.1 behave the same on the short low, and a rebalance would break more links
for one shift cycle.

2 Raised and not changed
========================

The cell ceiling in the sign-off limits (218,000 cells) was found loose,
since a count well above the planned size would pass it. It is kept as a
ceiling at twice the planned size, because synthesis settings alone move the
count by half. The project's own count is held to the required 109,000 cells
and to the sign-off machine's capacity of about 150,000 cells in one level.


3 Risk without a failing case
=============================

The lane's 18 x 13 products in one stage were estimated at about 5.9 ns
against about 5.35 ns available, and E + L = 20 leaves no spare cycle to add
a stage. The products and c0 are summed in one adder tree with no
carry-save form, because synthesis at the slow corner rated the single tree
fastest, and registering the products apart was no faster and larger.
Routed timing of the evaluator is (recorded at RTL freeze).
