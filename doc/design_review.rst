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
     - The core reset asserts synchronously through two flip-flops.
     - bench run resets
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
