.. ---------------------------------------------------------------------------
.. spec.rst  Pilchuck-SFN block specification
.. ---------------------------------------------------------------------------

==========================
Pilchuck-SFN Specification
==========================

1 Design
========

Pilchuck-SFN measures the arrival time of the transmitter-identification
(TxID) code of every ATSC 3.0 transmitter site that reaches the antenna,
against a GNSS-disciplined sample timebase, to 1/1024 of a sample. Baseband
samples arrive at 6.912 Msps on an AXI4-Stream port. The front end forms the
four terms of a cubic Lagrange (Farrow) interpolator once per sample and
broadcasts them, with the sample timestamp, to the correlator lanes. A lane
tracks four sites. For each site it evaluates the interpolator at the site's
fine delay and half a sample away from it, multiplies the results by the
site's Gold code and accumulates five correlator taps. When a site's code
period ends, its taps are dumped. A shared delay-lock unit turns the early and
late taps into a new fine delay, the history memories keep the last eight
dumps of each tap, and the offset unit compares the arrival phase with the
site's expected emission phase. Software controls the block over AHB-Lite on
the fabric clock.

The block is one flat level, ``pilchuck_sfn``, in IHP SG13G2. The parameter
``LANES`` (4 to 8) sets the number of lanes, and the block serves
SITES = 4 x LANES sites. Site n is local site n mod 4 of lane n / 4 (integer
division). The block is built with LANES = 4, the top level's default, and
serves 16 sites (0 to 15). The RTL keeps every other lane count of the range,
and tables list lanes 4 to 7 for those builds. Figures in this document are
for LANES = 4 where no formula is given. The choice of lane count is derived
in section 10.

The units are listed in the table below.

=============================  ==============================  =========  ==========================================================
Unit                           Module                          Instances  Function
=============================  ==============================  =========  ==========================================================
Front end                      ``sfn_frontend``                1          stream slave, Farrow terms, timestamps, broadcast registers
Correlator lane                ``sfn_lane``                    LANES      two evaluations per site, Gold codes, five taps per site
Delay-lock unit                ``sfn_dll``, ``sfn_dll_pipe``   1          one pipe per four lanes, powers, divider, loop filter, carry
Dump queue and history writer  ``sfn_history``                 1          record queue sized by LANES, history SRAM writes
Offset unit                    ``sfn_offset``                  1          arrival phase, offset, tolerance, result SRAM writes
Configuration                  ``sfn_config``                  1          site start from the configuration SRAM
Registers                      ``sfn_regs``                    1          control and status registers, SRAM arbitration, wide-access
                                                                          holding register, persistence counts (1.1),
                                                                          interrupt test bit (1.2)
AHB slave                      ``sfn_ahb``                     1          AHB-Lite slave on ``hclk``, size and alignment check
Bridge                         ``sfn_bridge_fabric``,          1          request and acknowledge handshake, interrupt synchronizer
                               ``sfn_bridge_core``
Wrappers                       ``sram_*``, ``clock_gate``,     many       SRAM macros, clock gates and synchronizers
                               ``sync_2ff``, ``reset_sync``
=============================  ==============================  =========  ==========================================================

Every unit but the AHB slave, the fabric half of the bridge and the interrupt
output register runs on ``clk_core``. All control and status registers are in
the core domain. The ports, registers and memory windows are specified in the
*Pilchuck-SFN Interface*.

Revision 1.1 adds alarm persistence to the register unit (section 4.12), so
that a site's interrupt can wait for several out-of-tolerance records in a
row. Revision 1.2 adds an interrupt test bit (section 4.13), with which
chip integration can raise ``irq_offset`` without an alarm, to test the
interrupt wiring and the SoC's interrupt controller at bring-up. Text
marked (1.1) holds from revision 1.1 on, and text marked (1.2) from
revision 1.2 on. Release 1.2.1 is revision 1.2 laid out anew, with the
core reset's assertion into the SRAMs timed (section 9.5). The layout
figures in this specification are those of its layout, run R8, unless a
run is named.


2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

============  ========  =============  ===============  ========================================
Port          Domain    Function mode  Shift mode       Drives
============  ========  =============  ===============  ========================================
``clk_core``  core      155 MHz        25 MHz           every unit but the fabric logic
``hclk``      fabric    100 MHz        25 MHz           AHB slave, bridge fabric half, interrupt
============  ========  =============  ===============  ========================================

The behaviour given in this specification and in the *Pilchuck-SFN
Interface* holds for a ``clk_core`` period from 6.45 ns to 20 ns and an
``hclk`` period of 10 ns (section 2.2.1).

2.2 Resets
----------

Each clock has its own active-low reset. The resets reach their logic as
listed below.

==============  =================================  ===================================  ===================================  ================
Port            Logic                              Assertion                            Release                              Minimum low time
==============  =================================  ===================================  ===================================  ================
``rst_core_n``  every core register                through two ``clk_core`` flip-flops  through the same two flip-flops      4 ``clk_core``
``hresetn``     AHB slave                          asynchronous                         direct, on an ``hclk`` edge          2 ``hclk``
``hresetn``     bridge fabric half, interrupt      asynchronous                         through two ``hclk`` flip-flops      2 ``hclk``
==============  =================================  ===================================  ===================================  ================

The core reset is synchronized at both edges (``reset_sync`` with
``ASYNC_ASSERT = 0``). The internal core reset therefore changes only just
after a ``clk_core`` edge, every core register and SRAM enable clears on the
same edge, and an SRAM access in flight is clocked whole or not at all,
because the paths from the synchronizer to the SRAM inputs meet setup and
hold (section 9.5). The
internal reset asserts at the second or third ``clk_core`` rising edge after
``rst_core_n`` falls and releases at the second or third edge after it rises.
Because assertion is synchronous, ``clk_core`` must run while ``rst_core_n``
is low.

The AHB slave (``sfn_ahb``) runs from ``hresetn`` itself. AHB releases
HRESETn on an ``hclk`` edge, so the port is timed as an AHB input (section
9.1), and the slave serves a transfer whose address phase falls in the first
cycle after ``hresetn`` rises. The fabric half of the bridge and the
interrupt output register use the synchronized fabric reset, which asserts
at once and releases at the second or third ``hclk`` rising edge after
``hresetn`` rises. Until then the slave holds such a transfer in wait states.

The fabric domain keeps its own view of the core reset. A capture flip-flop
on ``hclk`` is set asynchronously while ``rst_core_n`` is low, whatever the
length of the pulse, and cleared at an ``hclk`` edge once ``rst_core_n`` is
high. Its output passes two ``hclk`` flip-flops (``sync_2ff``) before any AHB
logic uses it. While this view is asserted, the AHB slave ends every access
with ERROR and the bridge raises no request.

With ``test_mode`` at 1 both reset ports drive their domains directly, and
both synchronizers are bypassed.

2.2.1 Minimum lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` must stay low for at least 4 ``clk_core`` cycles (25.8 ns).
The synchronizer needs the input low at two rising edges, so that one edge
samples a settled low when the other falls in the metastable window. The
bridge adds a second condition. The fabric half must drop a waiting request
before the core half leaves reset, or the core half would perform that access
again. The fabric half drops its request within 3 ``hclk`` cycles (30 ns) of
the fall of ``rst_core_n``, and the core half samples the request no earlier
than 2 ``clk_core`` cycles (12.9 ns) after ``rst_core_n`` rises. The low time
must therefore exceed 17.1 ns, or 3 cycles, and one cycle is added as margin.
This derivation holds for an ``hclk`` period of 10 ns or shorter.

``hresetn`` must stay low for at least 2 ``hclk`` cycles. Assertion is
asynchronous, so a pulse longer than the flip-flops' minimum reset width
clears the fabric logic, and two cycles give both release stages an edge in
reset. The handshake needs no longer pulse, because after a fabric reset the
bridge raises no request until its synchronized acknowledge is low, and that
synchronizer resets to 1. The core half must also see the old request low
before a new one rises, or it would answer the new request with the old
access. With ``hclk`` at 10 ns the request stays low for at least 60 ns
(two reset cycles, the release through two flip-flops and two edges of the
acknowledge synchronizer), and the core half needs up to three
``clk_core`` cycles to see it low. This protection therefore needs a
``clk_core`` period of 20 ns or shorter.

2.2.2 Core reset alone
~~~~~~~~~~~~~~~~~~~~~~

A core reset with the fabric running has the effects listed below.

- The front end clears its sample history and holds ``s_axis_tready`` at 0.
  A sample accepted after ``rst_core_n`` falls and before the internal reset
  asserts is discarded.
- Every site becomes inactive. Accumulators, weights, tags, pending carries,
  phases and integrators clear, and records in the lanes, the delay-lock
  pipes and the dump queue are lost.
- Sequence numbers, the wrap correction and the previous record timestamp
  clear, and the registers take their reset values.
- The SRAMs keep their contents. An SRAM access cut by the reset is
  performed whole or not at all.
- While the fabric's view of the core reset is asserted, every AHB access
  ends with ERROR. An access that was waiting in the bridge ends with ERROR
  and was performed whole or not at all.
- The wide-access holding register clears, so the high half of a word
  started before the reset gets ERROR.
- ``irq_offset`` falls after the interrupt synchronizer's delay.
- (1.2) The interrupt test bit T clears with the other registers, so a core
  reset ends a test. With T = 1, ``irq_core`` clears at the edge at which
  the internal reset asserts (the second or third ``clk_core`` rising edge
  after ``rst_core_n`` falls), and ``irq_offset`` falls at the third or
  fourth ``hclk`` rising edge after that edge (section 7.2). The line stays
  low after the reset, because T, ``IRQ_PENDING`` and ``IRQ_ENABLE`` are
  all 0, until software writes T again. A write of T = 1 that the reset cuts
  off leaves T at 0 after the reset whether or not it was performed. If it
  was performed before the internal reset asserted, ``irq_core`` can be 1
  for up to one ``clk_core`` cycle, and ``irq_offset`` can then be 1 for up
  to one ``hclk`` cycle before it falls, as for a cut ``IRQ_ENABLE`` write
  in revision 1.1.

2.2.3 Fabric reset alone
~~~~~~~~~~~~~~~~~~~~~~~~

A fabric reset with the core running clears the AHB slave, the fabric half of
the bridge and the interrupt output register, so the AHB outputs and
``irq_offset`` take their reset values at once. Sampling, tracking, records and
pending interrupt bits carry on. An access that was waiting in the bridge is
performed whole or not at all. The core half drops it when the synchronized
request falls before the access is performed, and otherwise completes it and
its handshake. The request payload has no reset and is loaded only while the
synchronized acknowledge is low, so a fabric reset never changes an access
that the core half is performing. ``irq_offset`` follows the enabled pending
bits again after the reset ends.

(1.2) The interrupt test bit T is a core register, so a fabric reset leaves
it as it is. ``irq_offset`` is 0 for as long as the synchronized fabric
reset is asserted, also while T = 1. With T = 1 the line returns to 1 at the
third ``hclk`` rising edge after that reset releases, which is the fifth or
sixth edge after ``hresetn`` rises. ``irq_core`` is steady at 1 through the
reset, so the return carries no uncertainty of the crossing. A write of
``IRQ_PERSIST`` that was waiting in the bridge is performed whole or not at
all, as any other access, so software reads ``IRQ_PERSIST`` after a fabric
reset to learn T.

2.3 Modes and scan
------------------

The block is signed off in the two modes below.

=========  ===========  =============  =====================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  =====================================
``func``   0            0              ``clk_core`` 155 MHz, ``hclk`` 100 MHz
``shift``  1            1              both 25 MHz
=========  ===========  =============  =====================================

Full scan uses 16 chains. Chain 0 holds the ``hclk`` flip-flops, and chains 1
to 15 hold the ``clk_core`` flip-flops in chains of equal length. The chains
are stitched by location after the first global placement, so no chain
crosses a clock domain. No chain ends on the first stage of a synchronizer.
In the routed layout R8 chain 0 holds 112 flip-flops and chains 1 to 15
hold 1094 or 1095 each, 16,523 in all. The spare flip-flops of section 8.7
are in no chain. Their ``SCE`` and ``SCD`` are tied low, so they never
shift, and neither the scan shift simulation, which follows each chain from
its ``scan_in`` port, nor the floorplan check of the chains counts them.

Clock gates (``clock_gate``, on ``sg13g2_slgcp_1``) are placed where
registers load rarely. Each is enabled only in the cycles in which its
registers load, as listed below.

==================  ==========================================================  ==============
Unit                Gated registers                                             Gates
==================  ==========================================================  ==============
Lane                each site's accumulator and code bank, each site's weight   10 per lane
                    bank, the evaluator, the dump register
Delay-lock pipe     each stage from the input register to the return            13 + sites
                    register (7), each divider stage (6), each site's state
Dump queue          both input registers, every entry, the output registers     DEPTH + 3
History SRAMs       the macro clock of each of the five                         5
==================  ==========================================================  ==============

The test enable of every clock gate is ``scan_en``.


3 Sample frame and schedule
===========================

3.1 Frame
---------

The front end keeps the last four accepted samples x[m-3] to x[m] with their
timestamps and frame-start flags, all zero after reset. After sample m is
accepted it launches one frame with the interpolator nodes below.

::

    x(-1) = x[m-3]    x(0) = x[m-2]    x(1) = x[m-1]    x(2) = x[m]

The frame carries the timestamp T and flag F of x[m-2]. T is the value of
``gnss_timestamp`` in the cycle of the sample's transfer, and F is its
``s_axis_tuser``. Every accepted sample launches a frame, from the first one
after reset on.

Frame cycle 0 is the first cycle in which the broadcast registers hold the
new frame, and edge c is the ``clk_core`` rising edge that ends frame cycle
c. Frame cycle 0 is the fourth cycle after the cycle of the transfer, and the
``frame`` pulse is high in it. The broadcast registers hold a frame for at
least 21 cycles. The front end keeps one copy of them for each group of two
lanes (lanes 0 and 1, 2 and 3, 4 and 5, 6 and 7) that is built, so
(LANES + 1) / 2 copies exist, two at LANES = 4. Synthesis keeps every copy.
A copy stores only the bits of the terms that carry information (section
4.2).

3.2 Lane schedule
-----------------

Lane j reads site s from the broadcast registers twice, at edge f(j) + 2s for
the half-sample point H and at edge f(j) + 2s + 1 for the fine-delay point P.
Its dump register for site s loads at edge f(j) + 2s + 4. The lane offsets
f(j) are fixed as listed below.

====  ===========  ==========  ===================  ==============
Lane  Offset f(j)  Read edges  Dump register edges  Delay-lock pipe
====  ===========  ==========  ===================  ==============
0     0            0 to 7      4, 6, 8, 10          0
1     1            1 to 8      5, 7, 9, 11          0
2     8            8 to 15     12, 14, 16, 18       0
3     9            9 to 16     13, 15, 17, 19       0
4     4            4 to 11     8, 10, 12, 14        1
5     5            5 to 12     9, 11, 13, 15        1
6     12           12 to 19    16, 18, 20, 22       1
7     13           13 to 20    17, 19, 21, 23       1
====  ===========  ==========  ===================  ==============

The last read is at edge 20, so a frame takes 21 cycles and the next frame
can start in cycle 21. Each pipe receives at most one dump per cycle. Lanes 4
to 7 and pipe 1 exist only for LANES above 4.

A dump register takes the frame's timestamp with the taps. Lanes 0 to 5 take
it from the broadcast registers, which still hold the frame at their last
dump. The last dumps of lanes 6 and 7 (edges 20 to 23) can fall after the
next frame has loaded, so these two lanes copy the timestamp at their first
read of the frame.

3.3 Fine-delay loop
-------------------

A site's new fine delay and weights must be loaded by edge f(j) + 2s + 20,
because the H read of the next frame loads at edge f(j) + 2s + 21 when frames
follow each other every 21 cycles. With E the edges from the H read to the
dump register and L the edges from the dump register to the new weights,
E + L must not exceed 20. E is 4 and L is 16, which meets the required bound
of 18 cycles from dump to new fine delay and leaves no spare cycle. L is the
same for every dump, whatever the traffic, and the reference model carries
it.

The lane's stages inside E are listed below, counted from the H read at
edge r. Each stage holds the registers that load at its edge.

=======  ==================================================================
Edge     Registers
=======  ==================================================================
r        H operands (term information bits, radix-4 digits of the weights)
r + 1    H sum, P operands
r + 2    H point rounded to 16 bits, P sum
r + 3    P point rounded, chip signs and tap select of the site
r + 4    five taps accumulated, dump register loaded on a code wrap
=======  ==================================================================

The sum of the three products and c0 is one adder tree with a single carry
network and no carry-save form. Synthesis at the slow corner rated the single
tree fastest, and registering the products apart was no faster and larger.
Each product is written as rows, one per radix-4 digit of its weight (six
for the H fraction, seven for the 13-bit weights). The digits are decoded
before the operand register, which holds for each digit a select-one, a
select-two and a negate bit, so that each of these bits drives one row and
a term bit two select gates in each row. A row holds its sign bit inverted,
and one constant takes off the unit that this adds to every row. Built as
whole products, synthesis took the weight as multiplicand in one evaluator,
and a weight bit drove 36 loads.

Every one of the 16 register stages in L, counted from the dump register at
edge t, is a delay-lock stage. The worst setup slack of each stage, taken
from routed timing, must be positive, and all 16 must lie within 15% of the
core period (0.97 ns) of each other. The stages therefore share one logic
budget, light steps are merged and the transport stages carry logic. The
built split is listed below. In the layout of the frozen RTL (run R4 of the
*Run record: RTL freeze*) every stage was positive, but the spread was
0.977 ns, with 0.136 ns at t + 10 against 1.113 ns at t + 1 and 1.081 ns at
t + 14. The split below therefore forms the cross product of each square in
t + 1, limits q in t + 9 and chooses between a return and a start in t + 14,
so that t + 2, t + 10 and t + 15 carry less.

=======  ==========  ====================================================================
Edge     Owner       Registers
=======  ==========  ====================================================================
t        lane        dump register
t + 1    pipe        input register: lane select, each tap magnitude as f + u, cross product h x l, zero flag
t + 2    pipe        early and late powers E and L, both in one stage
t + 3    pipe        sum S = E + L, magnitude of E - L and its sign
t + 4    pipe        divider, quotient bits 11 and 10
t + 5    pipe        divider, quotient bits 9 and 8
t + 6    pipe        divider, quotient bits 7 and 6
t + 7    pipe        divider, quotient bits 5 and 4
t + 8    pipe        divider, quotient bits 3 and 2
t + 9    pipe        divider, quotient bits 1 and 0, q limited to 2047, ``LOOP_GAIN`` register
t + 10   pipe        K1 x q and K2 x q each as two partial products split at q bit 6
t + 11   pipe        integrator read, K2 x q summed, partial integrator sum, rounding carry
t + 12   pipe        rounding carry added, integrator v' saturated, K1 x q summed, delta
t + 13   pipe        phase, carry, tag check, write-back, return register
t + 14   lane        return register, square of d[8:0], choice of the returned d or the held start
t + 15   lane        cube of d[8:0]
t + 16   lane        new fine delay and weights loaded
=======  ==========  ====================================================================

In t + 1 the magnitude m of each rounded tap e of section 4.8 is kept as its
truncated part f and its round bit u, with m = f + u. With f = 256 h + l,
the square m^2 = 2^16 h^2 + 2^9 h l + l^2 + u (2f + 1) takes the cross
product h l from t + 1 and the rest in t + 2. The lane's return register
loads the returned d when a return arrives and otherwise the start that its
holding register loads, so the weights stage starts from a register.

A dump with no update travels down the same stages to the lane's return
register and is dropped there, so the site keeps its fine delay and weights.
The latency is L for every dump. The integrator is read at t + 11 and written
at t + 13, which is correct because a site dumps once per code period, so no
two dumps of one site are in the pipe together.

3.4 Sample interval
-------------------

After a transfer, ``s_axis_tready`` stays low for 20 cycles, so the block
accepts at most one sample every 21 ``clk_core`` cycles. At 155 MHz and
6.912 Msps a sample arrives every 22.4 cycles on average, which leaves 1.4
cycles (6.4%) of margin against the stream rate. The workload bench run
reports the longest interval between accepted samples, while the source
offers a sample every cycle, as ``FIGURE sample_interval_cycles N``. N must
not exceed 21.


4 Arithmetic
============

4.1 Conventions
---------------

Every narrowed result is rounded to nearest with ties away from zero, and
every sum that can overflow saturates, as *DSP and Arithmetic Optimization*
sets out in section 6.2.1 (Fixed-point representation and quantization) and
section 6.2.3 (Overflow handling and saturation arithmetic). Widths follow
the bit-growth rules of its section 6.2.2 (Bit-width optimization). The
divider is the one exception and truncates toward zero. The operators used
below are defined as follows, with >>> an arithmetic right shift.

::

    round_away(v / 2^k) = (v + 2^(k-1) - 1) >>> k    when v < 0
                        = (v + 2^(k-1))     >>> k    when v >= 0
    round_away(n / 6)   = sign(n) * floor((|n| + 3) / 6)
    sat_n(v)            = v clamped to [-2^(n-1), 2^(n-1) - 1]

The number formats are listed below.

=============================  =====  ========  ==================
Quantity                       Bits   Signed    Unit
=============================  =====  ========  ==================
Input sample I, Q              12     yes       LSB
Farrow terms c0 to c3          18     yes       1/16 LSB
Fine delay d                   10     no        1/1024 sample
Weights w1 to w3               13     no        1/8192
Interpolated point y           16     yes       1/8 LSB
Tap accumulator                28     yes       1/8 LSB
History value                  24     yes       2 LSB
Delay-lock input e             16     yes       512 LSB
Powers E, L                    32     no        (512 LSB)^2
Quotient q                     12     yes       1/2048
Loop gains K1, K2              16     no
Phase phi                      24     no        2^-24 sample
Integrator v                   24     yes       2^-24 sample
Timestamp T                    48     no        sample
Chip counter k                 13     no        chip, 0 to 8190
Offset                         24     yes       1/1024 sample
Sequence number                16     no        record
=============================  =====  ========  ==================

4.2 Farrow terms
----------------

For each component (I and Q separately) the front end forms four terms in
units of 1/16 LSB.

::

    c0 = 16 x(0)
    c1 = round_away((-32 x(-1) - 48 x(0) + 96 x(1) - 16 x(2)) / 6)
    c2 = 8 x(-1) - 16 x(0) + 8 x(1)
    c3 = round_away((-16 x(-1) + 48 x(0) - 48 x(1) + 16 x(2)) / 6)

The polynomial y(mu) = c0 + c1 mu + c2 mu^2 + c3 mu^3 is then the cubic
Lagrange interpolant through x(-1) to x(2) at offset mu after x(0). The
largest magnitude is that of c1, 192 x 2048 / 6 = 65536, which fits 18 bits.

The front end forms the node sums m1 = 6 x(1) - 2 x(-1) - 3 x(0) - x(2),
m2 = x(-1) - 2 x(0) + x(1) and m3 = 3 x(0) - x(-1) - 3 x(1) + x(2), so that
c1 = round_away(8 m1 / 3), c2 = 8 m2 and c3 = round_away(8 m3 / 3). A third
of an integer is never halfway between two integers, so the rounding is
floor((8m + 1) / 3), which is formed without a divider as follows.

::

    floor((8m + 1) / 3) = (((8m + 1 + 3 x 2^17) x M) >> 21) - 2^17,    M = ceil(2^21 / 3)

The bias 3 x 2^17 keeps the product positive. The result is exact for
abs(m) <= 24570, which is the largest abs(m1) of 12-bit samples and exceeds
every abs(m3). The broadcast registers store only the bits that carry
information, which are x(0) (12 bits), c1 (18 bits), m2 (14 bits) and c3
(17 bits), 61 bits for each component. The lanes rebuild the 18-bit terms by
shifting and sign extension.

4.3 Evaluation points and weights
---------------------------------

The P point is evaluated at mu = d / 1024. The H point uses the late-half
rule below, so that both points stay in [0, 1) and no evaluation leaves the
interpolator's span.

=============  ===============  ==================
Fine delay     Late-half flag   H point fraction
=============  ===============  ==================
d < 512        h = 0            dh = d + 512
d >= 512       h = 1            dh = d - 512
=============  ===============  ==================

For a 10-bit fraction e (d for P, dh for H) the weights are rounded to
nearest with ties up, and all are positive.

::

    w1 = 8 e
    w2 = floor((e^2 + 64) / 128)
    w3 = floor((e^3 + 65536) / 131072)

A lane keeps each site's d and the four weights w2 and w3 of P and H in
registers, and forms w1 = 8 e from the fraction when it reads the site. The H
fraction dh is d with bit 9 inverted, so both fractions share the low nine
bits r = d[8:0] and differ only in t = e[9]. With e = 512 t + r the powers
are as follows, and one square and one cube of r serve both points.

::

    e^2 = r^2 + t (1024 r + 2^18)
    e^3 = r^3 + t (1536 r^2 + 786432 r + 2^27)

The weights are recomputed when the site's fine delay changes or the site
is started, in the lane's return stages t + 14 to t + 16 of section 3.3.

4.4 Evaluation
--------------

Each point is a dot product of the terms and the weights, in units of
2^-17 LSB, rounded to 1/8 LSB.

::

    acc = 8192 c0 + w1 c1 + w2 c2 + w3 c3
    y   = round_away(acc / 2^14)

The Lagrange basis functions sum in magnitude to at most 1.25 in [0, 1), so
the magnitude of y stays below 1.25 x 2048 x 8 = 20480 and never overflows 16 bits.

4.5 Taps
--------

The Gold code chips c[k-1], c[k] and c[k+1] of the current chip counter k
multiply the two points as listed below, and each product is added to the
tap's accumulator for I and for Q. A chip is +1 for bit value 0 and -1 for
bit value 1.

=====  =======  ===========  ===============  ===============
Index  Tap      Point        Chip when h = 0  Chip when h = 1
=====  =======  ===========  ===============  ===============
0      -1       P            c[k+1]           c[k+1]
1      -1/2     H            c[k+1]           c[k]
2      0        P            c[k]             c[k]
3      +1/2     H            c[k]             c[k-1]
4      +1       P            c[k-1]           c[k-1]
=====  =======  ===========  ===============  ===============

Every add saturates to 28 bits (sat_28). A 16-bit point summed over 8191
chips grows to 29 bits, but a full-scale coherent signal reaches about
2^14 x 8191, close to 2^27, so 28 bits hold every useful level and clamp the
rest. No past evaluation is stored, because all five taps use the two
current points.

4.6 Gold code
-------------

Each site's code is the sum modulo 2 of two 13-bit Fibonacci sequences,
c[n] = a[n] XOR b[n], with a period of 8191 chips. The generators use the
polynomials below, which form a preferred pair whose cross-correlation takes
only the values -1, -129 and 127.

::

    a: x^13 + x^4 + x^3 + x + 1
    b: x^13 + x^10 + x^9 + x^7 + x^5 + x^4 + 1

State bit 0 is the oldest chip, and the states A and B hold chips k-1 to
k+11 (A[i] = a[k-1+i]). One step and two steps at once are computed as
follows.

::

    one step:   A' = {fa, A[12:1]}          fa  = A[0]^A[1]^A[3]^A[4]
                B' = {fb, B[12:1]}          fb  = B[0]^B[4]^B[5]^B[7]^B[9]^B[10]
    two steps:  A'' = {fa2, fa, A[12:2]}    fa2 = A[1]^A[2]^A[4]^A[5]
                B'' = {fb2, fb, B[12:2]}    fb2 = B[1]^B[5]^B[6]^B[8]^B[10]^B[11]
    chips:      c[k-1] = A[0]^B[0]    c[k] = A[1]^B[1]    c[k+1] = A[2]^B[2]

An all-zero state does not belong to either sequence and stays at zero.
Software must write non-zero states.

4.7 Code step and dump
----------------------

Once per frame, after its P read, an active site steps its code. The chip
counter k counts from 0 to 8190 and both generators step with it. A pending
carry from the delay-lock unit changes the next step and is then cleared.

=============  ==============  =================
Pending carry  Step            Code period
=============  ==============  =================
none           one chip        8191 samples
+1             hold            8192 samples
-1             two chips       8190 samples
=============  ==============  =================

A dump happens when a step takes k from 8190 through 0, whether the step is
single or double. A held code never dumps, so each site dumps once per code
period. The dump record holds the taps including this frame's contribution,
and the accumulators restart from zero in the next frame. The record's
fields are listed below.

============  =====  ==========================================================
Field         Bits   Content
============  =====  ==========================================================
site          5      site number
tag           2      the site's start tag
taps          280    five taps, I and Q, 28 bits each
T             48     the frame's timestamp
k             13     chip counter in this frame, before the step
d             10     the fine delay used in this frame
============  =====  ==========================================================

4.8 Delay-lock arithmetic
-------------------------

Pipe 0 serves lanes 0 to 3 and pipe 1 serves lanes 4 to 7, so only pipe 0
is built at LANES = 4. Each pipe keeps, for each site of its lanes (16 at
most), the phase phi, the integrator v and the tag. The
early taps are tap 1 and the late taps are tap 3. For each dump the pipe
computes the following, with q truncated toward zero.

::

    e   = sat_16(round_away(tap / 2^12))   for early I, early Q, late I, late Q
    E   = eI_early^2 + eQ_early^2
    L   = eI_late^2  + eQ_late^2
    q   = 0 and no update                               when E + L = 0
    q   = clamp(trunc(2048 (E - L) / (E + L)), -2047, 2047)    otherwise
    v'  = sat_24(v + round_away(K2 q / 2^8))
    delta = clamp(round_away(K1 q / 2^4) + v', -2^23, 2^23 - 1)
    p   = phi - delta
    carry = +1 when p >= 2^24, -1 when p < 0, else 0
    phi' = p mod 2^24
    d'   = phi'[23:14]

The divider is a restoring divider with two compare-subtract steps in each
of its six stages. It forms floor(2048 abs(E - L) / (E + L)), whose bit 11
is set only when one power is zero, and its last stage limits it to 2047.
The sign of q is applied in the rounding of the products. Because the
magnitude of delta is below 2^23, one dump carries at most one sample. With
no update the pipe keeps phi and v, sends no carry and returns the present
fine delay with the update flag at 0.

The pipe writes phi' and v' back and returns the site, tag, d', carry and
update flag from its return register at edge t + 13, unless the return is
stale. A return is stale when the dump's tag differs from the pipe's tag for
the site, or when a start of the site lands in the pipe while the dump is in
stages t + 10 to t + 13, after the integrator was read. A stale return is
dropped in the pipe and nothing is written back. A start lands in the pipe
one edge after the lane takes it, and it wins over a write-back of the same
site in the same cycle. The lane registers the return at t + 14 and drops it
there when the update flag is 0 or the tag differs from the site's present
tag.

Clock gates in the pipe enable each stage only when it holds a dump and
each site's state only when it is started or written back.

4.9 Offset
----------

For each record the offset unit reads the site's offset configuration word
and forms the arrival phase of the code epoch in 1/1024 sample, modulo the
code period P = 8191 x 1024 = 8,387,584.

::

    Tm       = T mod 8191
    W        = (W + 512) mod 8191     when T < T_last, then T_last = T
    arrival  = ((Tm + W - k) mod 8191) x 1024 + d
    offset   = arrival - expected
    offset   = offset - P             when offset >= P/2
    offset   = offset + P             when offset < -P/2
    out_of_tolerance = |offset| > tolerance

The timestamp is 48 bits wide and wraps after 2^48 samples. Because
2^13 mod 8191 = 1, 2^48 mod 8191 = 2^9 = 512, so each wrap shifts Tm by 512
samples, and the wrap correction W puts that back. W and T_last are zero
after reset, and software can read and write W. The offset lies in
[-P/2, P/2), P/2 = 4,193,792, and fits 24 bits. An offset out of tolerance
sets the site's interrupt pending bit. In revision 1.1 it does so only when
the site's persistence count allows it (section 4.12).

The offset unit is a pipeline of seven register stages that takes one record
per cycle. It reads the site's offset configuration word in the cycle after
the record arrives from the dump queue, and the result write and the pending
bit set come from registers loaded at the seventh edge after the record.
The result write and pending set registers load at edge t + 10 after the
dump register's edge t, one edge later for each record ahead of it in the
dump queue.

4.10 Site start
---------------

A site is started by writing its bit to ``SITE_START``. The configuration
unit (``sfn_config``) keeps one pending bit for each site and ignores the
bits of sites that have no lane. It starts one site at a time, lowest site
first, in the steps below, so one start takes at least 5 cycles.

1. It takes the lowest pending site, clears that site's pending bit and
   issues the read of the site's code configuration word.
2. It waits two cycles for the word (section 6).
3. It offers the word on the start bus until the site's lane takes it.
4. It clears the site's sequence number in the dump queue.

Because the pending bit clears when the read is issued, a bit written again
after that starts the site a second time.

A lane refuses a start while the site is read in the present cycle or is in
the evaluator, so no dump of the old run follows the start. A taken start
waits in a holding register, and the site is not read, until no site of the
lane accumulates and the lane's return register is empty. The start is then
applied: the site loads k, A and B, clears its pending carry, increments its
tag and becomes inactive. Its weights for d follow through the return
stages two edges later, and the site is armed then when the word's enable
bit is 1. An armed site becomes active at the next frame with F = 1 and is
read and accumulated in that frame. A start that the lane takes at edge
r - 2 or later misses the frame whose H read is at edge r, because the site
is not yet armed, and so does a start that waits in the holding register
past edge r - 2.

The accumulators are not cleared. Each site has a fresh flag, set by a start
and by a dump, which makes its next accumulation start from zero.

The site's delay-lock pipe applies the start one edge after the lane takes
it, sets phi = d x 2^14 and v = 0 and increments its tag (section 4.8). The
dump queue steps its own tag of the site when the sequence number clears
(section 5).

The 2-bit tag separates the site's runs. A return lives at most 16 cycles,
and four starts of one site take far longer than that, so a tag never comes
round while an old return is in flight.

4.11 Loop characteristics
-------------------------

The reference model shows the three characteristics below. They follow from
the arithmetic of this section and are not faults.

- The discriminator has a lock bias that depends on the fractional delay.
  It is zero at d = 0 and d = 512 and reaches about plus or minus 50/1024
  sample for a band-limited signal. In the track case of the test vectors a
  site with a true delay of 760.3/1024 sample locks at d = 813.
- The first dump after a start covers only the chips from k0 to 8190. For a
  weak site a short first period can round one power to zero, so the first
  update is made with a saturated quotient of plus or minus 2047. A first
  period of a few hundred chips avoids it, and the carry case of the test
  vectors uses about 300.
- A start with k0 = 8190 dumps after one frame. Both half-sample taps then
  hold the same H point with a sign, so E = L and q = 0 at that dump. A weak
  site's powers both round to zero there, which is a dump with no update.

4.12 Alarm persistence (1.1)
----------------------------

The register unit keeps the threshold P of ``IRQ_PERSIST`` in a 2-bit
register (``irq_persist``) and one 2-bit saturating count of consecutive
out-of-tolerance records per site (``persist_count[n]``). These are
2 + 2 x SITES flip-flops, 34 at LANES = 4. Like the other control registers
they have no clock gate and clear with the core reset. They are the design's
scan flip-flop (``sg13g2_sdfrbpq_1``) and stand in chains 1 to 15 (section
2.3). The offset unit and the ports are unchanged.

The offset unit's last stage loads the result write and ``pending_set`` at
the same edge, so in the cycle of a record the register unit sees the site
in ``result_addr[7:3]``, the record's out-of-tolerance bit in
``result_wdata[24]`` and the site's bit in ``pending_set``. For each site n
it forms the terms below, and the set term of the pending bit takes
``set[n]`` in place of ``pending_set[n]``.

::

    reached[n]       = persist_count[n] >= P
    set[n]           = pending_set[n] and reached[n]
    within[n]        = result_write and result_addr[7:3] = n and not result_wdata[24]
    persist_count[n] = 0                              when SITE_START is written with bit n at 1
                     = 0                              else when within[n]
                     = min(persist_count[n] + 1, 3)   else when pending_set[n]

The start clear is decoded from the same register write that loads
``site_start``, so it acts at the edge that takes the write and wins over
the update by a record in that cycle. The record itself is judged with the
count before that edge. A write to ``IRQ_PERSIST`` loads ``irq_persist`` at
the edge that ends its cycle, and a record in that cycle still compares with
the old P. The set still wins over a clear of the same bit in one cycle, as
in revision 1.0. The register window of the address decode ends at 0x0028,
and the register read data gains ``IRQ_PERSIST`` in bits [1:0].

The new terms lie between the ``pending_set`` register and the pending
flip-flops and add a 2-bit compare and one AND to that path.

4.13 Interrupt test (1.2)
-------------------------

Bit 31 of ``IRQ_PERSIST`` is the interrupt test bit T, held in the register
unit's flip-flop ``irq_test``. It clears with the core reset, and a write to
``IRQ_PERSIST`` loads ``irq_test`` from bit 31 of the write data at the same
edge as ``irq_persist`` from bits [1:0]. The register read data of
``IRQ_PERSIST`` is {``irq_test``, 29 zeros, ``irq_persist``}. T enters the
OR ahead of ``irq_core``, as below, so that ``irq_offset`` is high while
T = 1 whatever ``IRQ_PENDING`` and ``IRQ_ENABLE`` hold.

::

    irq_core = (irq_pending and irq_enable) != 0  or  irq_test

T reaches nothing else. It sets, clears and counts nothing, so the pending
bits, the persistence counts of section 4.12 and the result words are those
of revision 1.1 whatever T holds. The ``ID`` version field is 3, so ``ID``
reads 0x53460403 at LANES = 4. With T = 0 the block behaves as revision
1.1 in every respect but the ``ID`` value.

The write path of a register is that of section 7.1. The register unit
takes the write at one ``clk_core`` edge, called w here, and the latency of
T is counted from it as listed below. It is the same for a write that sets
T and one that clears it.

==========================================  =====================================
Step                                        Edge
==========================================  =====================================
``irq_test`` loads the written bit          w
``irq_core`` takes the OR above             w + 1 (``clk_core``)
First stage of the ``hclk`` synchronizer    first ``hclk`` rising edge after w + 1,
                                            or the second when the first falls
                                            too close to w + 1 to capture it
Second stage                                one ``hclk`` edge later
``irq_offset``                              one ``hclk`` edge later, the third or
                                            fourth ``hclk`` rising edge after w + 1
==========================================  =====================================

``irq_offset`` therefore changes one ``clk_core`` cycle and three to four
``hclk`` edges after edge w, more than 26.45 ns and at most 36.45 ns plus
the capture window of the first synchronizer stage after it, at 155 MHz and
100 MHz. The fourth edge is taken only when the first ``hclk`` edge falls
within that window after w + 1, so the two cases overlap by the window
alone. The choice between three and four edges is the uncertainty of the
crossing of section 7.2. A write that clears T lowers
``irq_offset`` only when no enabled pending bit is set in the cycle after
w, and a write that sets T while an enabled pending bit holds the line at 1
changes nothing at the port. The acknowledge of the write is raised at edge
w + 1 as well and crosses through a synchronizer of its own, and from this
the *Pilchuck-SFN Interface*, section 6, places the change at
``irq_offset`` against the end of the AHB transfer.

``irq_test`` is one flip-flop with a reset and T adds one OR input ahead of
``irq_core``. The ports, the crossing and every other register are
unchanged.


5 Dump queue and history
========================

The history writer receives up to two records per cycle, one from lanes 0 to
3 and one from lanes 4 to 7, and queues them in arrival order, the first
group first. Each queued record holds the site, tag, T, k, d and bits [27:4]
of the ten tap values, 318 bits in all. The writer retires one record per
cycle. It writes the word of each tap to its history SRAM at address
8 x site + (seq mod 8), passes site, seq, T, k and d to the offset unit and
increments the site's sequence number seq. A history value is the upper 24
bits of the accumulator, a bit selection without rounding.

The writer keeps a 2-bit tag for each site, which steps when the site's
sequence number clears at a start. A record whose tag differs from it at the
head of the queue was dumped before its site was restarted. It is dropped
there, so it writes no history word and no result and does not step the
sequence number, and the restarted site's records begin with its own first
dump at sequence number 0.

The queue depth follows the lane count and is derived as follows. When every
site is started on one flagged sample, every site dumps in one frame. Pipe
0's lanes dump once in each of the edges 4 to 19 (section 3.2), and a cycle in
which a lane of pipe 1 dumps as well brings two records. The writer retires
one record per cycle, so the backlog grows by one in each such cycle and
peaks at their number D. The registered input adds one record and one spare
entry is added, so the depth is D + 2 (function ``queue_depth`` of the
shared package). The depths are listed below.

======  ===============================  =====
LANES   Cycles with two dumps (D)        Depth
======  ===============================  =====
4       0                                2
5       4                                6
6       8                                10
7       10                               12
8       12                               14
======  ===============================  =====

Dumps of two consecutive frames come from different sites and give no larger
excess of arrivals over cycles in any span, and a frame longer than 21
cycles only spreads them, so no record is lost and the writer never stalls
a lane. ``QUEUE_PEAK`` reports the peak occupancy, which must not exceed
D + 1 (1 at LANES = 4, 13 at LANES = 8).


6 Memories
==========

The eight SRAMs are IHP single-port macros behind project wrappers, placed at
the top level under the instance names below.

================  =================================  ======  =============================  ================================
Instance          Macro                              Words   Contents                       Functional user
================  =================================  ======  =============================  ================================
``u_hist_m1``     RM_IHPSG13_1P_256x48_c2_bm_bist    256     tap -1 history                 history writer
``u_hist_mh``     RM_IHPSG13_1P_256x48_c2_bm_bist    256     tap -1/2 history               history writer
``u_hist_p0``     RM_IHPSG13_1P_256x48_c2_bm_bist    256     tap 0 history                  history writer
``u_hist_ph``     RM_IHPSG13_1P_256x48_c2_bm_bist    256     tap +1/2 history               history writer
``u_hist_p1``     RM_IHPSG13_1P_256x48_c2_bm_bist    256     tap +1 history                 history writer
``u_result``      RM_IHPSG13_1P_256x64_c2_bm_bist    256     offset, flags, sequence        offset unit
``u_cfg_code``    RM_IHPSG13_1P_64x64_c2_bm_bist     64      code states, start control     configuration unit
``u_cfg_offset``  RM_IHPSG13_1P_64x64_c2_bm_bist     64      expected phase, tolerance      offset unit
================  =================================  ======  =============================  ================================

Each wrapper (``sram_256x48``, ``sram_256x64``, ``sram_64x64``) ties
``A_DLY`` high, the bit mask to all ones and the BIST inputs to zero. The
macro's access time at the slow corner is about 5.3 ns of the 6.45 ns period
(the macros' slow Liberty), so ``A_DOUT`` goes straight into a flip-flop bank
in the wrapper with no logic in between. These flip-flops have no enable and
load at every edge. A read requested in cycle t presents its address at edge
t + 1, and its data is usable in cycle t + 2 only, which is the one cycle in
which every user takes it. The history wrappers clock their macros through a
clock gate enabled by the request.

The register unit arbitrates each SRAM. A functional request is granted in
the cycle it is made, and a waiting AHB access takes the first cycle without
one. The longest wait follows SITES and is derived in the *Pilchuck-SFN
Interface*, section 7. Words wider than 32 bits pass through a holding
register in the register unit, so every AHB access to a word is one SRAM
access. SRAM contents are not reset.

6.1 Word layouts
----------------

The code configuration word holds the site's start state. Bits not listed
are stored and ignored.

=========  ======  ========================================================
Bits       Field   Content
=========  ======  ========================================================
[12:0]     A       generator a state, chips k0-1 to k0+11
[25:13]    B       generator b state, chips k0-1 to k0+11
[38:26]    k0      starting chip counter, below 8191
[48:39]    d0      starting fine delay
[49]       enable  1 arms the site, 0 leaves it inactive
=========  ======  ========================================================

The offset configuration word holds the site's expected emission phase and
its tolerance, so the offset unit reads once per record. Bits not listed are
stored and ignored.

=========  ==========  ====================================================
Bits       Field       Content
=========  ==========  ====================================================
[22:0]     expected    expected emission phase, 1/1024 sample, below P
[54:32]    tolerance   largest accepted offset magnitude, 1/1024 sample
=========  ==========  ====================================================

The result word is written once per record at index 8 x site + (seq mod 8).

=========  ===================  ==========================================
Bits       Field                Content
=========  ===================  ==========================================
[23:0]     offset               signed, 1/1024 sample
[24]       out_of_tolerance     1 when the offset exceeds the tolerance
[31:25]                         0
[41:32]    d                    fine delay used in the dump frame
[47:42]                         0
[63:48]    seq                  the record's sequence number
=========  ===================  ==========================================

Each history word holds one tap of one record, at the same index.

=========  ======================================
Bits       Content
=========  ======================================
[23:0]     I accumulator bits [27:4]
[47:24]    Q accumulator bits [27:4]
=========  ======================================


7 Clock-domain crossings
========================

7.1 Bridge
----------

The AHB slave captures the address phase and checks the transfer size and
address alignment on ``hclk``. Every other transfer crosses to the core
domain through a four-phase request and acknowledge handshake, in the steps
below, and the register unit checks the address map, writes to read-only
registers and the order of wide-word halves.

1. The fabric half waits until its synchronized acknowledge is low, loads the
   payload (word address bits [15:2], write flag, write data) and raises the
   request.
2. The core half sees the request through ``sync_2ff``, performs the access,
   loads the response (read data and error flag) and raises the acknowledge.
3. The fabric half sees the acknowledge through ``sync_2ff``, completes the
   AHB transfer and drops the request.
4. The core half sees the request fall and drops the acknowledge.

The payload and the response are held in flip-flops without reset, each
loaded only while its handshake is idle, so neither changes while the other
side may be sampling it. The fabric half's acknowledge synchronizer resets to
1, so after a fabric reset no request is raised until the core half has
dropped an earlier acknowledge. The core half drops a waiting access when the
synchronized request falls before the access is performed. An access that
the register unit has taken is always completed, but when the request fell
while it was in progress the core half does not raise the acknowledge, so a
later request can never take its response. While the fabric's view of the
core reset is asserted, the fabric half ends a waiting access with ERROR and
raises no request.

7.2 Interrupt
-------------

The core domain ORs the enabled pending bits into one register,
``irq_core``. A ``sync_2ff`` carries that single flip-flop into the fabric
domain, and one more ``hclk`` register drives ``irq_offset``. No logic sits
ahead of the synchronizer's first stage, so a clear that meets a set cannot
glitch the interrupt. In revision 1.1 the persistence check of section 4.12
sits ahead of the pending flip-flops, so ``irq_core`` is still the only
flip-flop that crosses. In revision 1.2 the test bit of section 4.13 joins
the OR at the D input of ``irq_core``, so it reaches ``irq_offset`` through
the same synchronizer and with the same latency as an enabled pending bit,
and the crossing is unchanged.

7.3 Crossing list
-----------------

Only the signals below cross between the domains.

============================  ===============  ===================================
Signal                        Direction        Receiver
============================  ===============  ===================================
bridge request                fabric to core   ``sync_2ff``
bridge payload                fabric to core   held while the request is high
bridge acknowledge            core to fabric   ``sync_2ff``, reset value 1
bridge response               core to fabric   held while the acknowledge is high
``irq_core``                  core to fabric   ``sync_2ff``
``rst_core_n``                port to fabric   capture flip-flop and ``sync_2ff``
============================  ===============  ===================================


8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of about 1.4:1 whose northeast corner is notched
out, a quarter of the width by a third of the height, for the chip's GNSS
timing unit. At 62% starting utilization, counting standard cells and SRAMs
over the L-shaped core, the floorplan solves the outline from the netlist as
follows.

::

    A_sram = 5 x 596.48 x 118.78 + 784.48 x 118.78 + 2 x 784.48 x 64.36 um^2
           = 0.548 mm^2
    A_L    = (A_cells + A_sram) / 0.62
           = (W - 2 mx) (H - 2 my) - (W / 4) (H / 3),    W = 1.4 H

A_cells counts every flip-flop at the area of its scan twin, which replaces
it after the floorplan. The core margins are mx = 10.08 um and my = 11.34 um,
so the core's corners lie on the site and row grid, and the core and the
notch are rounded to whole sites and rows. The first placement run at
LANES = 4 gave an outline of about 2350 um by 1678 um with a notch of about
588 um by 559 um. The core's north arm is then about 1743 um wide and its
east edge below the notch about 1096 um high.

The outline was frozen at RTL freeze (section 12) from the netlist that
synthesis gave for the frozen RTL, 83,419 cells (16,237 registers) with a
standard-cell area of 1.673 mm^2 at the scan twins' size. At 62% it is listed
below, and the flow now takes the die size from its settings.

==========================  ================================
Quantity                    Frozen value
==========================  ================================
Die width x height          2367.84 um x 1689.66 um
Notch (northeast)           591.84 um x 563.22 um
Die area (L-shaped)         3,667,508 um^2
L-shaped core area          3,580,200 um^2
Starting utilization        62.05%
==========================  ================================

8.2 SRAM placement
------------------

The SRAMs block Metal1 to Metal4, so they sit on the core's edges with their
pins facing a routing channel or the logic. Channels of 40 um between stacked
SRAMs fail global routing on this kit, so facing pairs get 80 um. Two
history SRAMs sit on the north edge, and the other three stand in a column
against the east edge below the notch with ``u_result``. The places are
listed below, the east column from bottom to top.

================  ==========================================================  ===========
Instance          Place                                                       Orientation
================  ==========================================================  ===========
``u_hist_m1``     north edge of the north arm, flush with the west core edge  R0
``u_hist_mh``     north edge of the north arm, 40 um east of u_hist_m1        R0
``u_result``      east edge, flush with the southeast core corner             MX
``u_hist_p1``     east edge, 80 um above u_result, facing it                  R0
``u_hist_p0``     east edge, 40 um above u_hist_p1, back to back with it      MX
``u_hist_ph``     east edge, 80 um above u_hist_p0, facing it                 R0
``u_cfg_offset``  south edge, 40 um west of u_result                          MX
``u_cfg_code``    80 um above u_cfg_offset, facing it                         R0
================  ==========================================================  ===========

In R0 a macro's pins face south, and in MX north. The two north SRAMs take
2 x 596.48 + 40 = 1233 um of the 1743 um arm. The east column takes
4 x 118.78 + 80 + 40 + 80 = 675 um of the 1096 um east edge, and its top
must stay at least 80 um below the notch, where the ``gnss_pps`` pin is
routed. The configuration pair is 209 um tall and stands at x from about
0.73 mm to 1.52 mm. Each SRAM has a placement halo of 10 um, and row pieces
narrower than 40 um beside the SRAMs are removed, because the TopMetal1
straps are too far apart to feed both supplies of such a short piece.

8.3 Logic placement
-------------------

The logic is placed by timing-driven global placement at a target density of
0.68, from the connectivity and the pins, with no region for a unit. The
exception is each SRAM's read-data capture flip-flops. Read data leaves the
macro about 5.3 ns into the 6.45 ns cycle, so these flip-flops are held in a
25 um band just outside the halo on the SRAM's pin side.

8.4 Pins
--------

Pins are placed by interface on the sides listed below. Pins on horizontal
edges use Metal2, and pins on vertical edges use Metal3.

=============================================  ================================
Ports                                          Side
=============================================  ================================
``s_axis_*``                                   west edge, middle
``gnss_timestamp``                             west inner edge of the notch
``gnss_pps``                                   south inner edge of the notch
``ahb_*``, ``irq_offset``                      south edge
``scan_*``, ``test_mode``                      south edge
``clk_core``, ``hclk``, resets                 south edge
=============================================  ================================

8.5 Power grid and routing
--------------------------

Signals route on Metal1 to Metal5, and TopMetal2 is left to the chip. The
grid uses Metal1 rails along the rows, horizontal Metal5 straps and vertical
TopMetal1 straps, and the block's supply pins (VDD, VSS) are its TopMetal1
straps. The SRAMs' supply pins are Metal4 bands, which a core-wide strap
pitch can miss on a 64.36 um tall macro. Each SRAM therefore gets a macro
grid of Metal5 straps laid over its VDD!, VDDARRAY! and VSS! bands, placed
from the instance's position and orientation. The core's Metal5 straps are
2.0 um wide at a pitch of 75.6 um, its TopMetal1 straps 2.2 um wide at
75.6 um from an offset of 13.6 um, and the SRAM straps 2.5 um wide. Static IR drop must stay within 3% of the supply on
each rail, counted from the block's supply pins.

8.6 Unit placement in layout R8
-------------------------------

The figure below shows the routed layout of run R8 with its standard cells
coloured by unit. It is drawn from the layout's DEF by ``make unit-picture``
(``flow/unit_picture.py``). Synthesis keeps the instance path only in
register names and numbers the other cells, so each numbered cell is given
the unit of the nearest named cells that it feeds, or else of those that
feed it. Filler, tie, spare and clock-tree cells and the buffers added by
the repair steps are grey. The clock gate and read-data flip-flops of an
SRAM wrapper are counted with the unit that owns the SRAM: history for
``u_hist_*``, the offset unit for ``u_result`` and configuration for
``u_cfg_*``.

.. figure:: floorplan_units.png
   :width: 100%

   Routed layout R8, standard cells by unit, SRAMs outlined.

The SRAMs stand where section 8.2 places them. The north pair covers
x = 10 to 1243 um at y = 1560 to 1678 um. The east column covers x = 1761 to
2358 um from y = 210 to 686 um, 440 um below the notch, with ``u_result``
under it in the southeast corner. The configuration pair covers x = 749 to
1533 um and y = 11 to 220 um.

The units of R8 are listed below. Of its 104,491 standard cells other than
fill, 78,888 belong to a unit, and the share is counted over these. The
rest are repair buffers (20,050), clock-tree cells (3,081), ties (1,396),
spare cells (1,071) and antenna diodes (5). The x and y ranges hold the
middle 90% of the unit's cells. The tiles divide the outline into four
columns of 592 um (W, CW, CE, E from the west) and three rows of 563 um
(S, M, N from the south), so the notch fills tile NE. Every tile that holds
more than 10% of the unit is given.

===========================  ======  =====  ============  ============  ======================================
Unit                         Cells   Share  x (um)        y (um)        Tiles (share of the unit)
===========================  ======  =====  ============  ============  ======================================
Front end                    4,859   6.2%   37 to 1436    505 to 1503   MW 41%, NW 40%
Lane 0                       12,951  16.4%  244 to 1750   437 to 1400   MW 30%, NW 18%, MCW 13%, SW 10%
Lane 1                       12,642  16.0%  43 to 1682    365 to 1389   MW 23%, NW 21%, SW 14%, NCE 11%, MCE 10%
Lane 2                       12,695  16.1%  457 to 1626   395 to 1469   NW 19%, MW 15%, NCW 13%, SW 11%, MCE 11%, MCW 10%
Lane 3                       12,659  16.0%  419 to 1518   497 to 1423   MCW 38%, NCW 26%, MCE 14%
Delay-lock unit              12,874  16.3%  117 to 2302   81 to 1480    ME 42%, SW 35%, NCE 14%
Dump queue and history       5,831   7.4%   854 to 2032   259 to 1537   SCE 38%, MCE 18%, NCE 11%
Offset unit, ``u_result``    1,799   2.3%   1140 to 1743  168 to 410    SCE 83%, SCW 12%
Configuration and registers  1,767   2.2%   792 to 1447   115 to 376    SCW 84%, SCE 13%
AHB slave and bridge         811     1.0%   540 to 1729   21 to 539     SCW 75%, SW 13%
===========================  ======  =====  ============  ============  ======================================

The placement follows the data flow, although no unit has a region
(section 8.3). The samples enter on the west edge, and the front end lies
along it. The four lanes fill the west and centre of the core in
interleaved blocks rather than in four separate areas. The delay-lock unit
lies partly below the notch (tile ME) and partly in the southwest corner,
where its loop state and return registers sit below the lanes' weight
registers. The dump queue and history writer lie between the lanes and the
east SRAM column, the offset unit next to ``u_result``, and the register
unit and configuration above the configuration SRAMs, with the AHB slave
and the bridge on the south edge at the AHB pins.

8.7 Spare cells
---------------

From revision 1.1 the layout carries spare cells, so that a later change
can be made in the metal layers alone. They stand in small clusters of
logic gates and scan flip-flops on a regular grid over the whole core. The
core is cut into tiles, and every tile with free rows gets one cluster on
the free sites nearest its middle. A tile that straddles an SRAM or the
notch therefore puts its cluster in the channel beside the SRAM or on the
rows along the notch's inner edge. No spare is placed in the notch, over
an SRAM or its 10 um halo, in the blockage between the back-to-back SRAMs
or in the SRAMs' read-data capture bands (section 8.3). The bands are kept
free for the buffers that the repairs after placement add on the capture
flip-flops' nets. Where a row point is left beyond the reach below, the
spare step adds a cluster on the free sites nearest that point.

Every input of a spare other than a flip-flop's clock is tied through a
tie cell, and the outputs are left open. A flip-flop has its ``D``,
``SCD`` and ``SCE`` tied low and ``RESET_B`` tied high, and every gate
input is tied low. One tie cell drives at most 8 inputs, the fanout limit
of section 9.1. The spares and their tie nets are dont_touch, so that
repair leaves them as they are. The flow places them after the placement
stage's legalization, with every other cell locked, and then locks them in
place. They are named ``spare_<column>_<row>_<kind><n>``, with columns
counted from the west and rows from the south, starting at 0, and an added
cluster takes its tile's name with a letter (``spare_9_2b_dff0``). The
spare flip-flops are in no scan chain (section 2.3).

The spare flip-flops are clocked by ``clk_core``. Their clock pins join
the clock net before the tree is built, so the tree builder clocks them
with the other flip-flops, and they are made dont_touch once the tree
stands. A later metal-only fix that uses one then needs no clock wire of
its own, and every register of the layout has a clock in sign-off. With
their clock pins tied low, sign-off's constrained check failed on an
earlier layout, because 128 register clock pins had no clock in either
mode. The data inputs are tied and the outputs open, so no timed path
starts or ends at a spare, but the clock pins count in the tree's
insertion and skew.

A fix made with spares takes a signal from the existing logic to a spare
and returns a spare's output to the logic, so some spare output must drive
a wire as long as the distance to its cluster. A stage budget of 0.6 ns
keeps a fix of three spare stages under 2 ns, less than a third of the
6.45 ns period at 155 MHz. The budget must hold for the slowest arc of each
kind at the slow corner and at the input transition that the stage
receives, and the kinds differ widely. The table below gives, for each
kind, its slowest arc and that arc's delay at 70 fF (the load of the reach
derived below) with an input transition of 0.174 ns, and the largest load
that keeps the arc within 0.6 ns at input transitions of 0.174 ns and
0.65 ns. The flip-flop's arc starts at its clock, taken at 0.174 ns in
both columns.

======================  ================  =============  ===============  ===============
Cell                    Slowest arc       Delay at       Load in 0.6 ns,  Load in 0.6 ns,
                                          70 fF (ns)     0.174 ns (fF)    0.65 ns (fF)
======================  ================  =============  ===============  ===============
``sg13g2_inv_2``        A to Y, rise      0.27           223              114
``sg13g2_mux2_1``       S to X, fall      0.57           79               49
``sg13g2_nand2_1``      B to Y, fall      0.60           70               38
``sg13g2_sdfrbpq_1``    CLK to Q, rise    0.67           53               53
``sg13g2_nor2_1``       A to Y, rise      0.76           53               31
``sg13g2_xnor2_1``      A to Y, rise      0.78           50               29
``sg13g2_a21oi_1``      A2 to Y, rise     0.78           50               29
``sg13g2_a22oi_1``      A2 to Y, rise     0.79           49               27
``sg13g2_o21ai_1``      A1 to Y, rise     0.90           42               23
======================  ================  =============  ===============  ===============

Only ``sg13g2_inv_2``, ``sg13g2_mux2_1`` and ``sg13g2_nand2_1`` keep the
budget at 70 fF. A fix therefore drives every wire that leaves its
cluster, back to the logic or on to another cluster, from one of these
three, and uses the flip-flop and the slower kinds only for wires inside
the cluster. The reach is set by ``sg13g2_nand2_1``, the slowest of the
three. Its fall delay reaches 0.6 ns at 70 fF with an input transition of
0.174 ns, and its output transition is then 0.65 ns, far below the Liberty
limit of 2.51 ns. The reach follows from the wire values of the kit's
Metal2 and Metal3 and from the routed 1.0 layout, whose wire is 1.12 times
its half-perimeter length (5.52 m against 4.94 m).

::

    C_wire = 70 fF - 2 x 5.3 fF (two loads)          = 59 fF
    c      = (0.169 + 0.183) / 2 fF/um               = 0.176 fF/um
    L      = 59 fF / 0.176 fF/um                     = 338 um routed
    reach  = 338 um / 1.12                           = 300 um Manhattan

The wire's own resistance (2.04 ohm/um, 0.69 kohm over 338 um) adds
0.5 x 0.69 kohm x 59 fF + 0.69 kohm x 10.6 fF = 28 ps, so the driver sets
the delay and the budget holds.

At 70 fF the three keep the budget up to an input transition of 1.12 ns
(``sg13g2_inv_2``), 0.29 ns (``sg13g2_mux2_1``) and 0.17 ns
(``sg13g2_nand2_1``). On a short wire inside the cluster (23 fF) the
flip-flop, ``sg13g2_mux2_1`` and ``sg13g2_inv_2`` give transitions of
0.19 ns or less, ``sg13g2_nand2_1`` gives 0.24 to 0.35 ns and the slower
kinds 0.32 to 0.48 ns. A wire to the full reach is therefore driven by
``sg13g2_inv_2`` from any cell of the cluster, by ``sg13g2_mux2_1`` from
the flip-flop or ``sg13g2_inv_2``, and by ``sg13g2_nand2_1`` from the
flip-flop or ``sg13g2_mux2_1``. Each cluster has four such outputs, and
``sg13g2_inv_2`` is the only one that may follow a slower kind.

A stage that receives a wire from outside its cluster sees a slower edge,
0.65 ns at the end of a full-reach wire from ``sg13g2_nand2_1``, 0.45 ns
from ``sg13g2_mux2_1`` and 0.24 to 0.35 ns from ``sg13g2_inv_2``. The fix
keeps the edge at the end of a wire into a cluster at 0.65 ns or less,
and it times the 1.0 cell that drives that wire as for any other change of
the layout. Of the three, only ``sg13g2_inv_2`` takes a 0.65 ns edge and
still drives the full reach within the budget (0.47 ns), so it relays a
signal from one cluster on to the next. At that edge every kind still
drives 23 fF within 0.6 ns, so a slower kind with two loads drives 13 fF
of wire inside its cluster, 72 um routed or 64 um Manhattan (157 um with an
input transition of 0.174 ns). A cluster's cells take 59.5 um of row, but a
cluster spread over several rows can place two of its cells further apart
than 64 um (see the spread below), so a fix checks the wires between the
cells that it uses.

In a full grid of pitch p every point lies within a Manhattan distance p
of its nearest grid point, and a point away from the grid's edges also of
its second-nearest. The pitch is set at no more than 250 um, which leaves
50 um of the reach for a cluster's spread round its point, and the core of
2347.68 um x 1666.98 um is cut into 10 x 7 tiles of 234.77 um x 238.14 um.
A cluster spreads further where the rows are full or its tile's middle is
blocked, so the reach is checked on the placed spares. The spare step takes
points 30 um apart along every eighth row outside the keep-outs and stops
when one of them lies more than 300 um from the nearest spare flip-flop.

The check measures the flip-flops only, two to a cluster. Every other kind
has one cell in a cluster, and a row point within 300 um of a spare
flip-flop can lie further than that from the nearest ``sg13g2_inv_2`` or
``sg13g2_mux2_1``, which drive the long wires, where its cluster spreads
away from it. The wires between the cells of one cluster and the distance
to the second-nearest cluster are not measured either.

Each sampled row point has the flip-flops of one cluster within reach.
Away from the core edges and the tiles without a cluster, the
second-nearest grid point lies within about 237 um, and the second cluster
is within reach where the cluster spreads 60 um or less round its point.
At the core edges and corners and next to an empty tile only one cluster
is within reach.

The mix follows from the size of a typical fix at register level. The 1.0
netlist holds 82,613 cells from synthesis, 16,492 of them registers, which
is 4.0 other cells for each register. A fix that adds or changes one
register bit thus needs one flip-flop and about four gates. A cluster holds
two flip-flops and ten gates, enough for two such bits, so a fix of up to
two register bits finds its cells within reach anywhere, and a fix of up
to four bits where a second cluster is within reach as well. The flip-flop
is the design's own scan flip-flop with reset, so that a fix can stitch it
into a chain. The gates are the functions that the 1.0 netlist uses most,
counted over its 66,121 cells other than registers, with a multiplexer for
a register's load enable. The contents of one cluster are listed below.

=========  ====================  =====  =====================================================
Kind       Cell                  Count  Reason
=========  ====================  =====  =====================================================
``dff``    ``sg13g2_sdfrbpq_1``  2      the design's scan flip-flop with reset
``mux``    ``sg13g2_mux2_1``     1      load enable or select of a register in one cell
``xnor``   ``sg13g2_xnor2_1``    1      compare and count (xnor2 and xor2, 16.5% of the cells)
``a22oi``  ``sg13g2_a22oi_1``    1      the most used gate (16.2%)
``a21oi``  ``sg13g2_a21oi_1``    1      7.2%
``o21ai``  ``sg13g2_o21ai_1``    1      7.8%
``nand``   ``sg13g2_nand2_1``    2      15.8% with nand2b
``nor``    ``sg13g2_nor2_1``     2      12.5% with nor2b
``inv``    ``sg13g2_inv_2``      1      12.5%, at twice the drive for the full reach from any
                                        input
``tielo``  ``sg13g2_tielo``      4      the 30 inputs tied low, at most 8 on each
``tiehi``  ``sg13g2_tiehi``      1      the two ``RESET_B`` pins
=========  ====================  =====  =====================================================

A cluster takes 261.3 um^2 (225.0 um^2 of spares and 36.3 um^2 of ties)
and 59.5 um of row without its ties. The totals of layout R8, as the spare
step reported them, are listed below. The free sites are the rows outside
the placement blockages less the cells placed at that step.

====================================  ========================================
Quantity                              Value
====================================  ========================================
Tiles with a cluster                  63 of 70 (7 lie under SRAMs or the notch)
Clusters added for reach              0
Spare flip-flops, gates               126, 630
Tie cells                             315 (252 low, 63 high)
Cells in all                          1,071
Area                                  16,460 um^2
Free sites after placement            1,132,429 um^2
Share of the free sites               1.45%
Routed utilization, run R8            68.95% (limit 75%)
Spread of a cluster round its point   at most 119 um
Farthest row point from a flip-flop   280 um (limit 300 um)
====================================  ========================================

The utilization counts the SRAMs and every standard cell other than fill
over the L-shaped core of 3,580,200 um^2. In run R8 these are 104,499
cells, the spares included.


9 Timing plan
=============

9.1 Constraints
---------------

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at the
slow and fast corners for hold, with 5% on-chip variation. The constraints
are arranged by mode, then by clock and interface. The layout flow uses a
third set, ``flow``, which leaves ``scan_en`` and ``test_mode`` free so that
one layout is repaired for both sign-off modes. The settings are listed
below.

===============================  ===========  ===========  ===========
Setting                          ``func``     ``shift``    ``flow``
===============================  ===========  ===========  ===========
``clk_core`` period              6.45 ns      40 ns        6.45 ns
``hclk`` period                  10.0 ns      40 ns        10.0 ns
Setup uncertainty                0.2 ns       0.2 ns       0.2 ns
Hold uncertainty                 0.05 ns      0.05 ns      0.05 ns
``scan_en``, ``test_mode``       0, 0         1, 1         free
``rst_core_n`` bound             6.0 ns       20 ns        20 ns
===============================  ===========  ===========  ===========

Port budgets count from the mean clock arrival at the registers and are
listed with the ports in the *Pilchuck-SFN Interface*, section 1. Every mode
keeps every budget, so that no endpoint is left unconstrained, and the scan
chain budgets scale with the period. ``hresetn`` is released on an ``hclk``
edge and is timed as an AHB input, because the AHB slave uses it without a
synchronizer. Every output is driven straight from a register. A fanout
limit of 8 is set on the design, the same as the cells' Liberty limit.

9.2 Exceptions
--------------

Every exception and its reason are listed below. No other path is excepted.

====================================  =====================  =====================================================
Paths                                 Constraint             Reason
====================================  =====================  =====================================================
``clk_core`` to ``hclk`` and back     set_max_delay 6.0 ns   only synchronizer inputs and held bridge payloads
                                      without clock          cross, and a bound below one core period keeps a
                                      latency, no hold       payload settled before its synchronized request or
                                                             acknowledge is seen
``rst_core_n``                        set_max_delay 6.0 ns   asynchronous input that enters only the reset
                                      (``func``) or 20 ns    synchronizer and the fabric's capture flip-flop, so
                                      (``shift``, ``flow``)  the bound keeps its wires short. With ``test_mode``
                                      without clock          at 1 it reaches every core flip-flop through the
                                      latency, no hold       bypass, and half the shift period bounds that tree
``test_mode``                         constant in ``func``   selects only the reset bypass and changes only
                                      and ``shift``.         between modes
                                      In ``flow``
                                      set_max_delay 6.0 ns
                                      without clock
                                      latency, no hold
====================================  =====================  =====================================================

``scan_en`` is timed against ``clk_core`` with an input budget of 2.0 ns in
every mode. It also reaches the ``hclk`` flip-flops, where the crossing bound
of 6.0 ns applies, so its budget is kept small.

9.3 Hazards
-----------

The main timing hazards and their treatment are listed below.

==================================  ==============================================================
Path                                Treatment
==================================  ==============================================================
SRAM read data                      capture flip-flops at the macro pins, SRAM clocks early on the
                                    tree
Front end to lanes, up to 2 mm      one broadcast register copy per lane group that is built,
                                    duplicated further from placed timing
Lane to delay-lock unit and back    one register stage each way, carrying logic
Lane evaluator                      three products and c0 in one adder tree, rounding in the next
                                    stage (section 3.3)
Delay-lock stages                   one logic budget for the 16 stages of section 3.3
AHB and interrupt                   registered outputs, inputs captured before decode
==================================  ==============================================================

Broadcast registers are duplicated from placed timing, and the duplicates
are listed with their loads by ``scripts/check_fanout.py``. In the frozen
RTL the front end keeps 178 copies for each lane group (most loads 20). The
lanes and the delay-lock unit copy their dump valid, tap select, held start,
negation, weight fraction, returned fine delay, round bit, quotient, gain
and sign registers, each copy serving one fixed slice of the loads. The
evaluator registers its weights as radix-4 digits (section 3.3). No
register in the front end, lanes or delay-lock unit drives more than 24
loads; on the placement of run R8 the most is 22, and the integration notes
list the duplicated registers with their loads. Synthesis keeps every register, including equal and duplicated ones,
because the duplicates and the fanout rule depend on them.

9.4 Clock trees
---------------

The clock tree of each clock is bounded at its flip-flops by the figures
below, read at the slow corner from the routed and extracted layout as the
late, derated arrival of the rising edge. SRAM clock pins and clock gates are
not counted, because the tree drives the SRAM clock pins three levels early
so that read data reaches its capture flip-flops in time.

==============  ========  ==================  ===================================================
Clock           Skew      Largest insertion   Derivation of the insertion bound
==============  ========  ==================  ===================================================
``clk_core``    0.30 ns   2.45 ns             6.45 - 2.6 (output budget) - 0.2 - 1.2 ns
``hclk``        0.30 ns   3.60 ns             10.0 - 5.0 (AHB output budget) - 0.2 - 1.2 ns
==============  ========  ==================  ===================================================

The 1.2 ns in each derivation covers the clock-to-output delay of the output
register and the port buffer at the slow corner. The skew bound keeps the
loss of a full logic stage (section 9.3) to the tree under 0.3 ns. The tree
builder's own estimate read about 0.6 of the skew at the slow corner, so it
is given 0.20 ns. Each SRAM clock pin, or the clock gate in front of it, is
driven by a buffer of its own that stands at the nearest pin of the tree net
three levels up, so that the long wire to the macro does not load the shared
tree buffer, and that net takes no non-default rule. The tree buffers keep
the sizes that the tree builder chose, except in the channels between two
SRAMs (at most 100 um high), where the rows are full and routed clock wires
run longer than the builder's estimate: each smaller buffer there is sized
up to ``sg13g2_buf_8``.

In layout R8, by the flow's own extraction at both corners, the
``clk_core`` tree reaches its 16,539 flip-flops (the 126 spares included)
at 1.827 to 2.059 ns, a skew of 0.232 ns.

9.5 Core reset assertion
------------------------

The core reset falls at the output flip-flop of its synchronizer just after
a ``clk_core`` edge and clears the core registers through their clear pins
(section 2.2). The cleared registers change the SRAM requests, so the paths
from that flip-flop through the clear pins to every SRAM input and to the
enable of every history SRAM clock gate must meet setup at the next edge
and hold at the same edge, like any register path. Timers leave the
clear-to-output arcs out by default, so the flow turns them on in every
stage from placement on (``flow/reset_paths.tcl``) and the repairs see these
paths. Through a clear pin to any other endpoint, and from an input port
through a clear pin, the paths stay untimed, as they are with the arcs
off: a register or output behind a clear pin is not bound while the reset
is low, and a port's path is bounded at the clear pin by its own
constraint.

``make reset-timing`` checks the paths on the routed layout in the
``func`` mode, at the slow and fast corners, with the sign-off's Liberty
files, derates and extraction. It finds the pins that the reset can reach
by structure, so a pin that the timer does not reach fails. Of the 1,925
SRAM inputs and clock-gate enables, 521 lie in the reset's fan-out. In
layout R8 the worst setup slack is +0.064 ns at the slow corner, at a
configuration SRAM's data pin behind the wide-access holding register, and
the worst hold slack +0.646 ns at the fast corner. The released 1.2
layout, whose flow did not time these paths, missed setup by up to
2.669 ns.

10 Sizes and margins
====================

10.1 Lane count
---------------

The lane count was set from trial synthesis at the slow corner with every
register kept, on the full RTL. The cell counts below are synthesis's own,
before scan, clock tree and repair, as kept in the *Run record: trial
synthesis*.

=====================================  =====  ========  ======================
Build                                  Sites  Cells     Area with SRAMs (mm2)
=====================================  =====  ========  ======================
LANES = 8                              32     173,853   3.48
LANES = 6                              24     138,837   2.91
LANES = 4                              16     94,961    2.22
LANES = 4, dump queue sized by LANES   16     84,111    1.97
=====================================  =====  ========  ======================

A lane came to about 13,500 cells, against a planned 10,000, so eight lanes
would exceed the required 109,000 placed cells by more than half and the
capacity of one sign-off level. The block is built with LANES = 4, the lowest
count of the accepted range. The first placement run at LANES = 4 gave about
104,000 placed cells after scan insertion and repair, the count nearest
109,000. Five lanes would add a lane and the second delay-lock pipe, about
25,000 cells before scan and repair, and would land further above the
required count than four lanes land below it.

10.2 Registers
--------------

The register bits that the formats fix are listed below, for LANES = 4.

======================================  =====================================  ======
Registers                               Derivation                             Bits
======================================  =====================================  ======
Tap accumulators                        16 sites x 5 taps x 2 x 28             4,480
Lane site state                         16 x (62 fine delay and weights        1,728
                                        + 46 code and control)
Lane dump registers                     4 x 359                                1,436
Dump queue                              (2 entries + 2 input registers)        1,272
                                        x 318
Delay-lock site state                   16 x (24 + 24 + 2)                     800
Broadcast registers                     2 groups x 172                         344
Sequence numbers and queue tags         16 x (16 + 2)                          288
Alarm persistence (1.1)                 2 + 16 x 2                             34
Interrupt test (1.2)                    1 (T)                                  1
Total, revision 1.0                                                            10,348
Total, revision 1.1                                                            10,382
Total, revision 1.2                                                            10,383
======================================  =====================================  ======

At about 64 um^2 for a scan flip-flop (``sg13g2_sdfrbpq_1``), these bits take
0.66 mm^2, before pipelines, arithmetic and clock gates.

10.3 Margins
------------

The main margins are listed below.

======================================  ===============================  ========================
Quantity                                Requirement                      Design
======================================  ===============================  ========================
Sample interval                         22.4 cycles (6.912 Msps)         21 cycles
Dump to new fine delay                  at most 18 cycles                16 cycles
Fine-delay loop, E + L                  at most 20 cycles                20 cycles
Dump queue at LANES = 4                 1 record peak                    2 entries
Delay-lock stage slack spread           15% of 6.45 ns (0.97 ns)         0.454 ns (R8)
SRAM read capture                       6.45 ns period                   about 5.3 ns access
Register fanout                         24 loads                         22 (R8)
Starting utilization                    62%                              62.05% (frozen RTL), 62.68% (R8)
Static IR drop per rail                 3%                               0.14% (SO13)
======================================  ===============================  ========================


11 Verification
===============

The reference model (``model/sfn_model.py``) is bit-exact to this
specification per sample frame, with the fixed delay-lock latency. It
writes the test vectors, whose cases are listed in *Test vectors*, section 1,
for the block as built with LANES = 4. The self-checking testbench drives the
block only through its ports and has the eleven runs listed in *Testbench*,
section 3. The workload run measures the sample interval of section 3.4 and
gives the activity for power.


12 RTL freeze
=============

The RTL was frozen at commit 2877367, once the register copies of the
front end, lanes and delay-lock unit and the rebalanced delay-lock stages
were in. From then on an RTL change needs a reason from a report, a review
or a failing test, stated in its commit. The outline of section 8.1 is fixed
with it.

Two changes followed, each quoting its report line: the evaluator's
products were written in radix 4 with registered digits, for the register
fanout, and the delay-lock stages were rebalanced, for the stage spread
(*Run record: fanout, stage spread and skew closure*). With the frozen
outline, the netlist of run R7 fills 62.57% of the core at the floorplan,
against 62.05% for the frozen RTL.

Revisions 1.1 and 1.2 changed the RTL as patches on the frozen tree, built
as ECOs on the routed 1.0 layout. For release 1.2.1 those patches are
applied to the tree, which now holds revision 1.2, and the layout was run
anew from it with the outline of section 8.1. The netlist of run R8 fills
62.68% of the core at the floorplan.
