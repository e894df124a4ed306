.. ---------------------------------------------------------------------------
.. integration.rst  Notes for integrating the block in the chip
.. ---------------------------------------------------------------------------

==================================
Pilchuck-SFN Integration Notes
==================================

1 Block
=======

Pilchuck-SFN is delivered as one hard block, ``pilchuck_sfn``, in IHP SG13G2,
built with LANES = 4 for 16 transmitter sites (0 to 15), and its ``ID``
register reads 0x53460403. It takes baseband samples from the demodulator on
AXI4-Stream, the sample timestamp and 1PPS from the GNSS timing unit, and is
controlled over AHB-Lite. Its function, formats and floorplan are given in
the *Pilchuck-SFN Specification* and its ports and registers in the
*Pilchuck-SFN Interface*.


2 Hand-off views
================

``make views`` builds the hand-off views from the routed layout into
``build/views/`` and reads them back before it ends. The figures of the
``func`` models below are those of run V1, on layout R7. The release build
SO8 rebuilt that layout and its views, and its read-back gave the same
figures. The ``shift`` models were added in run V2, on the routed 1.0
layout, where the ``func`` figures came out as in V1.

2.1 Views
---------

The views and the way each is made are listed below.

=================================  =====================================================
File                               Content and origin
=================================  =====================================================
``pilchuck_sfn.gds``               full layout, TopMetal2 empty, copied from the flow
``pilchuck_sfn.lef``               abstract with pins, L-shaped outline and obstructions
``pilchuck_sfn.v``                 final routed netlist, scan chains stitched, no fill
``pilchuck_sfn_slow.spef``         routed parasitics, nominal capacitance x 1.12
``pilchuck_sfn_fast.spef``         routed parasitics, nominal capacitance x 0.88
``pilchuck_sfn_slow.lib``          ``func`` timing model, slow corner (1.08 V, 125 C)
``pilchuck_sfn_fast.lib``          ``func`` timing model, fast corner (1.32 V, -40 C)
``pilchuck_sfn_shift_slow.lib``    ``shift`` timing model, slow corner
``pilchuck_sfn_shift_fast.lib``    ``shift`` timing model, fast corner
``pilchuck_sfn_func.sdc``          constraints of the ``func`` mode
``pilchuck_sfn_shift.sdc``         constraints of the ``shift`` mode
=================================  =====================================================

The ``func`` models keep the file and library names of release 1.0, and
the ``shift`` models carry the mode in theirs.

The abstract has the block's full size and gives its L shape on the OVERLAP
layer. Metal1 to Metal5 and TopMetal1 are obstructed over the L, and the
notch and TopMetal2 are left free, so that the chip can route into the notch
and over the block. The signal pins carry the antenna figures of the layout.

The constraints are those of sign-off, resolved into plain SDC commands.
Each port budget counts from a named register clock pin near the mean clock
arrival (``-reference_pin``), as the specification's budgets do. The files
source nothing, and read in OpenSTA with the netlist and parasitics of the
views without a warning.

Each of the four timing models is written in a session of its own, with
only its own corner loaded, from its mode's constraints without the input
drivers, and with that corner's parasitics. The ``func`` models hold
``scan_en`` and ``test_mode`` at 0 and the ``shift`` models hold both at 1,
so neither pair has arcs on those two pins, and the chip must read each
pair in its own mode.

The two pairs differ mainly at ``rst_core_n``. In ``shift`` the reset
bypasses its synchronizer and reaches the core flip-flops directly, so its
rising setup arc at ``clk_core`` is about 3.1 ns at the slow corner and the
smallest transitions, where the ``func`` model gives about -1.1 ns. Their
other arcs agree within 1 ps (run V2).

Setup and hold arcs contain the block's 5% on-chip variation but not its
clock uncertainty, so the chip adds its own uncertainty and no further
derate on them. Clock-to-output arcs are written without the derate, and the
chip's own 5% derate applies to them as to any cell. Every arc counts from
the block's clock ports. The block's own clock tree latency is given as
``min_clock_tree_path`` and ``max_clock_tree_path``, without the derate, and
the chip's clock tree should balance it. The Liberty models rest on the
SRAMs' slow and fast Liberty from the kit. Which views are signed off for a
release is stated in the repository's README.

2.2 Parasitics per corner
-------------------------

The layout is extracted once, with the nominal rules of the flow. The slow
and fast parasitics are that extraction with every capacitance scaled by
1.12 and 0.88, and resistance unscaled. Sign-off times its corners the same
way, and says so in its report (run SO8)::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The views' parasitics are therefore made as sign-off makes its own, from
the same rule set and with the same scale.

The scale is the spread of the kit's own maximum and minimum rule sets
(``libs.tech/librelane/openrcx``), which ``make views-rc`` extracts from the
routed layout, each in a session of its own. Those sets cannot stand in for
the scaled extraction, because they are not on the flow's basis. Their
totals against the flow's nominal extraction are listed below (run V1).

====================  =================  ====================  ===================
Rule set              Capacitance (pF)   Against flow nominal  Against kit nominal
====================  =================  ====================  ===================
flow nominal          814.3              1.000
kit maximum           2253.9             2.768                 1.116
kit nominal           2019.4             2.480                 1.000
kit minimum           1778.8             2.184                 0.881
====================  =================  ====================  ===================

With the kit's maximum set the slow corner misses setup on ``clk_core`` by
6.76 ns, where the scaled extraction meets it with 0.02 ns to spare (run
V1). The views therefore keep the scaled form.

2.3 Timing read-back
--------------------

For each mode and corner, one OpenSTA session links the Liberty model under
a wrapper with the block's ports, and another links the routed netlist with
the kit's cell and SRAM Liberty and that corner's parasitics. Both read the
mode's constraints without their reference pins, which lie inside the block,
with the ``sg13g2_buf_4`` driver on every input, the clock ports included,
10 fF on every output and propagated clocks. Each session reports the
following figures, every one counted from the clock edge at the clock port
with the port's driver included:

- setup and hold requirement of each input group (``s_axis_*``, ``gnss_*``,
  the AHB inputs and ``hresetn``), the worst port of the group, without the
  clock uncertainty,
- latest and earliest clock to output of each output group
  (``s_axis_tready``, the AHB outputs and ``irq_offset``),
- in ``shift`` also setup and hold of ``scan_in[0]`` and of
  ``scan_in[15:1]``, and clock to output of ``scan_out[0]`` and of
  ``scan_out[15:1]``, chain 0 against ``hclk`` and the others against
  ``clk_core``,
- earliest and latest clock insertion at ``clk_core`` and ``hclk``.

That is 18 figures a corner in ``func`` and 26 in ``shift``.

``hresetn`` reaches the asynchronous resets of the AHB registers, so its
flat figures are recovery and removal checks. The model gives them as setup
and hold arcs. Each figure of the model must lie within a tolerance t of
the flat figure, and ``make views`` fails otherwise, or on a missing view,
an unreadable report line or an empty comparison.

The tolerance is the sum of three terms.

t = t\ :sub:`i` + t\ :sub:`d` + t\ :sub:`o`

The first term, t\ :sub:`i` = 0.005 ns, covers the table interpolation. The
model holds each arc at the index points of its tables, and the timer
interpolates linearly between them. In the read-back the clock pins see a
transition of 0.045 to 0.15 ns, the data pins 0.015 to 0.03 ns, and the
outputs 10 fF. Between the index points around those values, the second
differences of every table of both models bound the interpolation error at
0.0017 ns along the clock transition, 0.0003 ns along the data transition
and 0.0005 ns along the load, so two axes together stay below 0.0025 ns.

The second term, t\ :sub:`d`, covers the clock port's driver. In the model
session the ``sg13g2_buf_4`` drives the clock pin's capacitance C\ :sub:`pin`
as one lump, while the flat session sees the port's RC net, whose
resistance shields part of it. The drive delay can then differ by at most
the pin capacitance times the net and driver resistances in parallel.

t\ :sub:`d` = C\ :sub:`pin` x R\ :sub:`net` x R\ :sub:`drv` / (R\ :sub:`net` + R\ :sub:`drv`)

R\ :sub:`drv` is the buffer's load slope at its smallest input slew in the
kit's Liberty, 1.27 kOhm at slow and 0.54 kOhm at fast. R\ :sub:`net` is
taken as 0.30 kOhm, above the total resistance of the ``clk_core`` and
``hclk`` port nets of R7 (0.278 and 0.284 kOhm). C\ :sub:`pin` is the
larger clock pin capacitance of the model, 0.083 pF at slow and 0.072 pF at
fast, so t\ :sub:`d` is 0.020 ns and 0.014 ns. The clock edge enters every
figure, so this term applies to all of them.

The data pin of an input figure is driven the same way, so each input
figure adds the same bound for its port. There R\ :sub:`net` is the total
resistance of the port's net in that corner's parasitics and C\ :sub:`pin`
the port's capacitance in the model, and the larger value of the worst
ports of the two sides is taken. Every port read has a net below 14 Ohm
and a term below 0.1 ps, except ``scan_in[10]``, the worst port of the core
scan inputs at setup. Its pin is joined to its first buffer by a wire of
0.738 kOhm, and its model capacitance is 0.219 pF at slow and 0.173 pF at
fast, so its term is 0.102 ns and 0.054 ns (run V2). Output figures get no
such term, because each output arc is written with the port's net inside
it and the load at the pin, as the flat session has it.

The third term, t\ :sub:`o`, covers the 5% on-chip variation, which the
two sides treat alike except on the clock tree. The model's clock tree
paths carry no derate and the timer applies none to them, while the flat
tree is derated by 0.95 early and 1.05 late. For the insertion figures
t\ :sub:`o` is therefore 0.05 times the model's tree latency
(``min_clock_tree_path`` for the earliest, ``max_clock_tree_path`` for the
latest), and for the other figures it is 0. Without the derate in the
constraints, the model's clock-to-output figures fell by 5% (slow
``s_axis_tready`` from 2.734 to 2.603 ns), and its setup, hold and
insertion figures moved by 0.006 ns at most, the share of the port's
driver (run V1).

At the slow corner t is 0.025 ns for the input and output figures, 0.127 ns
for the setup of the core scan inputs, and up to 0.117 ns for the
``clk_core`` insertion. The largest differences of run V1 are 0.016 ns on
the inputs, 0.012 ns on the outputs and 0.083 ns on the insertion. In
``shift`` (run V2) they are the same, but for 0.036 ns on the setup of
``scan_in[10]``. Every figure and its tolerance is listed in the run records
of V1 and V2.

2.4 Boundary figures
--------------------

The worst figures of each interface in the models of layout R7 are listed
below, as the timer reads them in the read-back of run V1, and those of the
scan ports in the ``shift`` models of run V2. The ``shift`` models give the
other figures within 0.001 ns of the ``func`` models. Setup and hold are
requirements before and after the clock edge at the port, and a range runs
from the earliest to the latest port of the group.

=======================  ======================  ==============  ==============
Ports                    Figure                  Slow (ns)       Fast (ns)
=======================  ======================  ==============  ==============
``s_axis_*`` inputs      setup, hold             0.872, 1.226    0.350, 0.519
``gnss_*``               setup, hold             0.462, 1.204    0.079, 0.504
AHB inputs               setup, hold             1.611, 0.034    0.611, 0.026
``hresetn``              setup, hold             1.999, -0.010   0.773, 0.009
``s_axis_tready``        clock to output         2.404 to 2.734  0.963 to 1.105
AHB outputs              clock to output         0.948 to 1.284  0.390 to 0.514
``irq_offset``           clock to output         0.942 to 1.073  0.387 to 0.442
``scan_in[0]``           setup, hold             0.290, -0.056   0.092, 0.002
``scan_in[15:1]``        setup, hold             -0.191, 1.229   -0.139, 0.535
``scan_out[0]``          clock to output         1.389 to 1.647  0.530 to 0.628
``scan_out[15:1]``       clock to output         2.523 to 4.299  1.006 to 1.604
``clk_core``             insertion               1.300 to 1.946  0.557 to 0.795
``hclk``                 insertion               0.482 to 0.520  0.202 to 0.220
=======================  ======================  ==============  ==============

Note that the sample stream and timestamp inputs must be held for over 1 ns
after the clock edge at ``clk_core`` at the slow corner, because the core
clock tree reaches their capture registers late. A chip clock tree that
balances the block's latency removes most of this. The same holds for
``scan_in[15:1]`` in ``shift``.

``make views`` also reads the abstract against the routed layout (size,
outline, obstructions, and every pin on its layers), and compares the ports
of each model with the netlist. ``make views-damaged`` shows that the
read-back refuses a model with one setup arc scaled by 1.2, a model without
a pin and an abstract without a pin (run V1), and a ``shift`` model with
the ``scan_in[0]`` setup arc scaled by 1.2 (run V2).


3 Outline, pins and obstructions
================================

The block is an L with its northeast corner notched out. The notch lies
outside the outline and is left for the GNSS timing unit, so that the unit's
timestamp and 1PPS outputs reach the block's pins in a short run. The frozen
sizes are listed below.

==========================  ========================================
Quantity                    Value
==========================  ========================================
Bounding box                2367.84 um x 1689.66 um
Notch                       x from 1776.00 um, y from 1126.44 um
                            (591.84 um x 563.22 um)
Block area (L-shaped)       3,667,508 um^2
Signal routing layers       Metal1 to Metal5
Supply pins                 VDD, VSS on TopMetal1
Left to the chip            TopMetal2 over the whole block, and the
                            notch on every layer
==========================  ========================================

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the two
rectangles of the L, south part (0, 0) to (2367.84, 1126.44) and north part
(0, 1126.44) to (1776.00, 1689.66). The chip can route over the block only
on TopMetal2, and can route into the notch on every layer up to the
timestamp and 1PPS pins on its inner edges.

Every signal port is listed below with its side, layer, clock, function-mode
budget and the driver or load that the budget assumes, and with the block's
own cell at the port (the input buffers that load an input, and the output
buffer that drives an output). A port whose block cell reads "not connected"
is read by no logic, as the *Pilchuck-SFN Interface*, section 1, allows.
The chip must meet the complement of each budget on its side. In shift mode
the scan ports get 10 ns, a quarter of the 40 ns shift period. The table is
written by ``make port-table`` (``scripts/port_table.py``).

.. include:: port_table.rst

The demodulator should sit west of the block, the AHB interconnect and the
test controller south of it.


4 Clocks
========

``clk_core`` (155 MHz) and ``hclk`` (100 MHz) are asynchronous to each
other, and either may lead. Each enters a clock tree of its own from a
``sg13g2_buf_16`` beside its pin on the south edge. The insertion delay from
the clock port to the register clock pins, and the arrival and skew at the
registers that time the ports, are listed below for the signed-off layout at
both corners. The chip clock tree should balance the block's mean arrival at
its port registers, because every port budget counts from it. Insertion is
read from the clock edge at the port, the assumed ``sg13g2_buf_4`` driver
included, to every register and SRAM clock pin, with the 5% on-chip
variation (flat side of the read-back of run V1), and the arrival and skew at the port
registers are those of sign-off run SO8, the release build.

============  ===========  ======  ==============  ==============  ==============  =========
Clock         Period (ns)  Corner  Insertion (ns)  Mean arrival    Skew at port    Port
                                                   at port         registers (ns)  registers
                                                   registers (ns)
============  ===========  ======  ==============  ==============  ==============  =========
``clk_core``  6.45         slow    1.231 to 2.029  1.866           0.112           328
``clk_core``  6.45         fast    0.524 to 0.825  0.811           0.051           328
``hclk``      10.0         slow    0.453 to 0.533  0.508           0.008           92
``hclk``      10.0         fast    0.187 to 0.222  0.219           0.007           92
============  ===========  ======  ==============  ==============  ==============  =========

In the ``shift`` mode both clocks run at 40 ns on the same trees.


5 Resets
========

Each clock domain has its own active-low reset, with the minimum low times
listed below. Both clocks must run while their resets are asserted, because
the core reset asserts synchronously. The resets may be asserted and
released in any order, and either domain can be reset alone, with the
effects given in the *Pilchuck-SFN Specification*, section 2.2.

==============  ==================================  ========================  ================
Port            Release                             Chip must                 Minimum low time
==============  ==================================  ========================  ================
``rst_core_n``  2 or 3 ``clk_core`` edges after     run ``clk_core`` during   4 ``clk_core``
                the port rises                      reset                     (25.8 ns)
``hresetn``     AHB slave at once, bridge and       release on an ``hclk``    2 ``hclk``
                interrupt 2 or 3 ``hclk`` edges     rising edge (AHB)         (20 ns)
                after the port rises
==============  ==================================  ========================  ================

These minimum times and the protection of the bridge hold for an ``hclk``
period of 10 ns or shorter and a ``clk_core`` period of 20 ns or shorter.
``hresetn`` is used by the AHB slave without a synchronizer and is timed as
an AHB input with a budget of 5.0 ns. A transfer may start in the
first cycle after ``hresetn`` rises. After ``rst_core_n`` rises, AHB
transfers get ERROR until the block has left reset, so software should read
``ID`` until it answers OKAY before configuring the sites. A power-on
sequence that releases ``hresetn`` first and ``rst_core_n`` after it needs
no further wait.

Every AHB transfer has at least one wait state, and a register access
crosses to the core clock and back, which takes the time given in the
*Pilchuck-SFN Interface*, section 3.2.


6 Power and IR drop
===================

The block's supply pins, VDD and VSS, are its TopMetal1 straps, which run
north to south across the block at a pitch of 75.6 um. The chip grid joins
them from TopMetal2. The power at the typical corner over the testbench's
sustained workload (94.35 us with every site tracking and a sample every
21 ``clk_core`` cycles), from sign-off run SO8, is listed below.

=======================  ===========
Part                     Power (mW)
=======================  ===========
Internal                 49.06
Switching                15.40
Leakage                  0.03
Total                    64.49
Clock network            15.99
Registers                39.46
Combinational logic      9.01
SRAMs                    0.03
=======================  ===========

The mean supply current is therefore about 54 mA at 1.2 V. Static IR drop
is shared between the levels of the chip, because the drop of the chip grid
up to the block's pins and the block's own drop add. The block's share is
3% of the supply (36 mV) on each rail, counted from its TopMetal1 pins to
its cells with every pin fed. Sign-off run SO8 measured 0.17% (2.07 mV) at
the workload's power. The chip grid's own drop to the block's pins must stay
within the chip's total budget less the 3% of the block.


7 Scan
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
``scan_en`` selects shift and enables every clock gate, and ``test_mode``
bypasses the reset synchronizers, so the reset ports drive the flip-flops
directly and must be held high during shift and capture. The tester must
clock both ``clk_core`` and ``hclk`` during shift, at up to 25 MHz. In
function mode ``scan_en`` and ``test_mode`` must be tied or driven to 0. The
SRAMs are not in the chains, and their BIST ports are tied off inside the
block. The chains of the delivered layout (run R8), as the stitching step
reports them, are listed below.

=====  ================  =================  ============  ==========
Chain  Input             Output             Clock         Flip-flops
=====  ================  =================  ============  ==========
0      ``scan_in[0]``    ``scan_out[0]``    ``hclk``      112
1      ``scan_in[1]``    ``scan_out[1]``    ``clk_core``  1094
2      ``scan_in[2]``    ``scan_out[2]``    ``clk_core``  1094
3      ``scan_in[3]``    ``scan_out[3]``    ``clk_core``  1094
4      ``scan_in[4]``    ``scan_out[4]``    ``clk_core``  1094
5      ``scan_in[5]``    ``scan_out[5]``    ``clk_core``  1094
6      ``scan_in[6]``    ``scan_out[6]``    ``clk_core``  1095
7      ``scan_in[7]``    ``scan_out[7]``    ``clk_core``  1094
8      ``scan_in[8]``    ``scan_out[8]``    ``clk_core``  1094
9      ``scan_in[9]``    ``scan_out[9]``    ``clk_core``  1094
10     ``scan_in[10]``   ``scan_out[10]``   ``clk_core``  1094
11     ``scan_in[11]``   ``scan_out[11]``   ``clk_core``  1094
12     ``scan_in[12]``   ``scan_out[12]``   ``clk_core``  1094
13     ``scan_in[13]``   ``scan_out[13]``   ``clk_core``  1094
14     ``scan_in[14]``   ``scan_out[14]``   ``clk_core``  1094
15     ``scan_in[15]``   ``scan_out[15]``   ``clk_core``  1094
=====  ================  =================  ============  ==========

The chains hold 16,523 flip-flops in all. The spare flip-flops are in no
chain. ``make scan-shift`` shifts a
random pattern through every chain of the routed netlist and compares each
``scan_out`` after exactly its chain's length.


8 Interrupt
===========

``irq_offset`` is an active-high level, driven from an ``hclk`` register. It
is raised while an enabled site has an out-of-tolerance offset pending and
falls when software clears the pending bits by writing 1 to ``IRQ_PENDING``.
It needs no synchronizer when the interrupt controller runs on ``hclk``.


9 Timing at the boundary
========================

Every output is driven from a register through one buffer, and inputs are
timed with the budgets of section 3 against an ``sg13g2_buf_4`` driver and a
10 fF load. The AHB ports, ``hresetn`` and ``irq_offset`` time against
``hclk``, and the sample stream and timestamp ports against ``clk_core``.
``rst_core_n`` is asynchronous and bounded at 6.0 ns to the synchronizer.
The timing models of section 2 give the block's own setup, hold and
clock-to-output figures for the chip's timing.


10 Broadcast and duplicated registers
=====================================

The front end keeps one copy of its broadcast registers for each lane group,
and the lanes and the delay-lock unit copy their widely read control
registers, each copy serving one fixed slice of the loads. The chip
integrator needs no action for them, but an equivalence or formal tool that
pairs registers by name will find every copy in the netlist, because
synthesis keeps equal registers. The table is written from the placed layout
by ``scripts/check_fanout.py --table``.

.. include:: broadcast_loads.rst


11 Changes in revision 1.1
==========================

Revision 1.1 adds alarm persistence: the register ``IRQ_PERSIST`` at 0x0028
and a two-bit count of consecutive out-of-tolerance records for each site,
so that software can ask for up to three such records before a site's
pending bit is set (*Pilchuck-SFN Interface*, sections 4.1 and 9). With
``IRQ_PERSIST`` at its reset value 0 the block behaves as revision 1.0. The
``ID`` register reads 0x53460402. No port, pin, budget or clock changes, so
the LEF outline, the pin table of section 3 and the constraints of 1.0
stand.

1.1 is built as an ECO on the routed database of 1.0 (*Pilchuck-SFN
Specification*, sections 4.12, 8.7 and 9.4). The 1.0 cells keep their
places, and the new logic, six clock leaf buffers for the 34 new registers
and a population of spare cells for later metal-only changes are placed in
free sites. The table below compares the two layouts, both from the clean
build of commit b11aa12 (runs SO12 for 1.0 and SE4 for 1.1, both SIGNOFF
PASS; ``runs/eco.rst``, sections 3 and 4). Power is sign-off's figure for
its workload at the typical corner.

==================================  ================  ================
Figure                              1.0 (SO12)        1.1 (SE4)
==================================  ================  ================
Setup WNS, func, slow corner        +0.158 ns         +0.096 ns
Hold WNS, func, fast corner         +0.060 ns         +0.070 ns
clk_core insertion, ns (flow)       1.712 to 1.946    1.698 to 1.962
clk_core skew (flow)                0.233 ns          0.264 ns
Cells, fill left out                103,326           104,728
Routed utilization                  68.27%            68.87%
Scan flip-flops, core chains        1091 or 1092      1094 each
Power, sign-off workload            64.49 mW          65.75 mW
Clock power (part of the above)     15.99 mW          16.31 mW
Static IR drop                      0.173%            0.173%
==================================  ================  ================

At commit 7a88371 the 1.1 views are built by ``make views`` into ``build/eco/views`` with the
same files and read-back as those of section 2. In the ``make signoff``
of SO12 and SE4 the read-back passed at both corners for both releases
(36 of 36 figures each). 1.0 is still built by ``make gds``, and its views
land in ``build/views``.

The spare population is 64 clusters on a grid of about 235 um by 238 um,
each with two scan flip-flops with reset, one each of ``mux2_1``,
``xnor2_1``, ``a22oi_1``, ``a21oi_1``, ``o21ai_1`` and ``inv_2``, two each
of ``nand2_1`` and ``nor2_1``, and their tie cells (1,088 cells,
16,722 um^2). Their inputs are tied and their outputs open, and they are
outside the scan chains. The spare flip-flops take their clock from nearby
leaves of the tree, so that a fix that uses one needs no clock wire. The
rules for using them are in the specification, section 8.7.

The 34 new flip-flops are scan flip-flops in chains 1 to 15, which now hold
1094 flip-flops each (chain 0 keeps its 112). The table of section 7 gives
the 1.0 lengths.

12 Changes in revision 1.2
==========================

Revision 1.2 adds the interrupt test bit T, bit 31 of ``IRQ_PERSIST``
(*Pilchuck-SFN Interface*, sections 4.2 and 9). While T = 1, ``irq_offset``
is high whatever the pending and enable bits hold, so a chip test can raise
the interrupt line without an alarm and check the wiring to the SoC's
interrupt controller and its handling. A test writes ``IRQ_PERSIST`` with
bit 31 set, waits for the line (it changes 26.45 to about 37 ns after the
core's write edge, at the ``hclk`` edge that completes the AHB transfer or
one of the two before it), checks the controller, and writes bit 31 as 0
to end. T sets, clears
and counts nothing, and a core reset clears it. The ``ID`` register reads
0x53460403. Software written for 1.1 that writes ones to unlisted bits of
``IRQ_PERSIST`` must be changed, because bit 31 now holds the line high.

No port, pin, budget or clock changes, so the LEF outline, the pin table of
section 3 and the constraints stand. 1.2 is built in the metal layers of the
routed 1.1 layout from its spare cells (*Pilchuck-SFN Specification*,
section 8.7): every cell, fill included, keeps its master and place, and
only Metal1 to Metal5 and Via1 to Via4 change (nine layers, found by
``scripts/mask_diff.py`` in run EM11 of ``runs/eco2.rst``). The T
flip-flop is the spare ``spare_5_1_dff0``, so a tool that pairs registers by
name finds ``u_regs.irq_test`` under that name; it is the 585th flip-flop of
chain 13, which now holds 1095.

The patch uses 13 of the 1,088 spares in clusters 4_1, 5_1 and 6_1 (EM11).
Its cost to the 1.1 paths that it joins, from the flow's extraction at the
slow corner, is listed below.

==================================  ===============  ===============
Joined 1.1 net                      Setup, 1.1       Setup, 1.2
==================================  ===============  ===============
``wdata[31]`` copy (``net27941``)   5.301 ns         3.501 ns
Write decode of 0x0028              0.823 ns         0.473 ns
Input of ``irq_core``               3.751 ns         2.391 ns
==================================  ===============  ===============

The table below compares the two layouts from sign-off, 1.1 from the clean
build of commit b11aa12 (SE4) and 1.2 from that of commit a153cfa (SM1,
SIGNOFF PASS; ``runs/eco2.rst``, section 4).

==================================  ================  ================
Figure                              1.1 (SE4)         1.2 (SM1)
==================================  ================  ================
Setup WNS, func, slow corner        +0.096 ns         +0.092 ns
Hold WNS, func, fast corner         +0.070 ns         +0.070 ns
Setup WNS, shift, slow corner       +3.543 ns         +3.543 ns
clk_core skew (flow)                0.264 ns          0.264 ns
Cells, fill left out                104,728           104,728
Power, sign-off workload            65.75 mW          65.75 mW
Static IR drop                      0.173%            0.173%
Scan flip-flops, core chains        1094 each         1094, chain 13 1095
Spares free                         1,088             1,075
==================================  ================  ================

The spares left are 127 flip-flops, 126 ``nand2_1``, 124 ``nor2_1``, 64
each of ``xnor2_1``, ``a22oi_1`` and ``a21oi_1``, 63 ``o21ai_1``, 62
``mux2_1`` and 61 ``inv_2``, with their tie cells. The clusters used are
4_1, 5_1 and 6_1, near the register unit; the others are untouched. The
1.2 views, with the ``shift`` models of section 2, are built at commit
7a88371 by ``make views`` into ``build/eco2/views``.

13 Changes in release 1.2.1
===========================

Release 1.2.1 is revision 1.2 laid out anew (run R8), with the core reset's
assertion into the SRAMs timed (*Pilchuck-SFN Specification*, section 9.5).
Its function, ``ID``, ports, pins, outline, obstructions and constraints
are those of 1.2, so the LEF outline, the pin table of section 3 and the
constraints stand, but every cell, wire and view is new. The port table of
section 3, the duplicated registers of section 10 and the scan chains of
section 7 are those of R8. The T register is the synthesized
``u_regs.irq_test`` in a scan chain, and no spare is in use. The other
figures of sections 2, 4 and 6 are those of the runs they name; the table
below gives those of the 1.2.1 layout from its sign-off against 1.2.

==================================  ================  ================
Figure                              1.2 (SM1)         1.2.1 (SO13)
==================================  ================  ================
Setup WNS, func, slow corner        +0.092 ns         +0.184 ns
Hold WNS, func, fast corner         +0.070 ns         +0.065 ns
Setup WNS, shift, slow corner       +3.543 ns         +3.563 ns
clk_core mean arrival, sign-off     not recorded      1.988 ns slow,
                                                      0.869 ns fast
Skew at the port registers          not recorded      0.088 ns
clk_core skew at the flops (flow)   0.264 ns          0.232 ns
Largest clk_core insertion (flow)   1.965 ns          2.059 ns
Cells, fill left out                104,728           104,491
Power, sign-off workload            65.75 mW          66.67 mW
Static IR drop                      0.173%            0.138% (1.66 mV)
Scan flip-flops, core chains        1094, chain 13    1094, chain 6 1095
                                    1095
Spare cells, free                   1,075 of 1,088    1,071 of 1,071
Reset assertion, setup, slow        -2.669 ns (RT1)   +0.064 ns
==================================  ================  ================

The views of 1.2.1, with both modes' models, are built by ``make views``
into ``build/views``; in the clean build of SO13 all 88 read-back figures
lay within their tolerance.

The chip's reset of the core needs nothing new: with ``rst_core_n`` low for
the minimum time of section 5, an SRAM access in flight when the internal
reset asserts is performed whole or not at all, at any ``clk_core`` period
of 6.45 ns or longer.


14 Open items
=============

No sign-off item is open for the block. The items below are limits of the
delivery that the chip integrator should know.

==============================  ==============================================================
Item                            State
==============================  ==============================================================
Timing models, scan enable      The ``func`` models hold ``scan_en`` and ``test_mode`` at 0
                                and the ``shift`` models at 1, so neither has arcs on them.
                                The timing of ``scan_en`` itself at the chip must use the
                                netlist and SPEF of the block.
Timing models, typical corner   No typical model is delivered. Sign-off times the typical
                                corner on the flat layout.
Antennas across the boundary    The block's own GDS passes the antenna rules. A chip net that
                                enters a block pin is checked only at the chip, against the
                                gate areas that the LEF pins carry.
Placed cells                    103,318 placed cells at LANES = 4, against the statement's
                                figure of about 109,000 (*Pilchuck-SFN Specification*,
                                section 10.1).
Surviving mutants               Three mutants of the sign-off draw survive the testbench. Each
                                is listed with its reason in the testbench notes.
==============================  ==============================================================
