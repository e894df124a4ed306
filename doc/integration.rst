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
register reads 0x53460401. It takes baseband samples from the demodulator on
AXI4-Stream, the sample timestamp and 1PPS from the GNSS timing unit, and is
controlled over AHB-Lite. Its function, formats and floorplan are given in
the *Pilchuck-SFN Specification* and its ports and registers in the
*Pilchuck-SFN Interface*.


2 Hand-off views
================

``make views`` builds the hand-off views from the routed layout into
``build/views/``. The files are listed below.

==========================  ======================================================
File                        Content
==========================  ======================================================
``pilchuck_sfn.gds``        full layout, TopMetal2 empty
``pilchuck_sfn.lef``        abstract with pins, L-shaped outline and obstructions
``pilchuck_sfn.v``          final routed netlist, scan chains stitched, no fill
``pilchuck_sfn_slow.spef``  routed parasitics, maximum capacitance
``pilchuck_sfn_fast.spef``  routed parasitics, minimum capacitance
``pilchuck_sfn_slow.lib``   timing model at the slow corner (1.08 V, 125 C)
``pilchuck_sfn_fast.lib``   timing model at the fast corner (1.32 V, -40 C)
``pilchuck_sfn_func.sdc``   constraints of the ``func`` mode
``pilchuck_sfn_shift.sdc``  constraints of the ``shift`` mode
==========================  ======================================================

The abstract has the block's full size and gives its L shape on the OVERLAP
layer. Metal1 to Metal5 and TopMetal1 are obstructed over the L, and the
notch and TopMetal2 are left free, so that the chip can route into the notch
and over the block. The signal pins carry the antenna figures of the layout.

The layout is extracted once, with the kit's nominal rules. The slow and
fast parasitics are that extraction with every capacitance scaled by 1.12
and 0.88, and resistance unscaled. On the layout of run R2 the kit's maximum
and minimum rule sets gave 1.116 and 0.881 times the capacitance of its
nominal set. Sign-off likewise times the slow corner with maximum and the
fast corner with minimum RC.

The constraints are those of sign-off, resolved into plain SDC commands.
Each port budget counts from a named register clock pin near the mean clock
arrival (``-reference_pin``), as the specification's budgets do. The files
source nothing, and read in OpenSTA with the netlist and parasitics of the
views without a warning.

Each timing model is written with only its own corner loaded, from the
``func`` constraints without the input drivers, and with that corner's
parasitics. The models time the ``func`` mode, so ``scan_en`` and
``test_mode`` have no arcs and must be 0. Setup and hold checks contain the
block's 5% on-chip variation but not its clock uncertainty, so the chip adds
its own uncertainty and no further derate on them. Every arc counts from the
block's clock ports, and the block's own clock tree latency is given as
``min_clock_tree_path`` and ``max_clock_tree_path``, which the chip's clock
tree should balance. The worst figures of each interface in the models of
run R2 are listed below, at a clock transition of 0 and a load of 10 fF.

=======================  ======================  ==============  ==============
Ports                    Figure                  Slow (ns)       Fast (ns)
=======================  ======================  ==============  ==============
``s_axis_*`` inputs      setup, hold             0.788, 1.257    0.293, 0.517
``gnss_*``               setup, hold             0.634, 1.091    0.167, 0.473
AHB inputs               setup, hold             1.488, -0.090   0.541, -0.021
``s_axis_tready``        clock to output         3.221 to 3.402  1.245 to 1.318
AHB outputs              clock to output         0.852 to 1.044  0.359 to 0.426
``irq_offset``           clock to output         0.839 to 0.863  0.353 to 0.363
``clk_core``             tree latency            1.166 to 1.947  0.482 to 0.800
``hclk``                 tree latency            0.348 to 0.379  0.155 to 0.169
=======================  ======================  ==============  ==============

Note that the sample stream and timestamp inputs must be held for over 1 ns
after the clock edge at ``clk_core`` at the slow corner, because the core
clock tree reaches their capture registers late. A chip clock tree that
balances the block's latency removes most of this.

``make views`` reads the views back before it ends. The abstract is read
against the routed layout (size, outline, obstructions, and every pin on its
layers), and OpenSTA reads each timing model and compares its ports with the
netlist. The Liberty models rest on the SRAMs' slow and fast Liberty from the
kit. Which views are signed off for a release is stated in the repository's
README.


3 Outline and pins
==================

The block is an L with its northeast corner notched out, about 2350 um by
1678 um with a notch of about 588 um by 559 um in the first placement run.
The frozen figures are in the LEF and in the specification, section 8.1. The notch lies outside the
outline and is left for the GNSS timing unit. The timestamp
pins face the unit on the notch's west inner edge and ``gnss_pps`` on its
south inner edge, so the unit's outputs reach them in a short run. The pin
sides are listed in the specification, section 8.4. The demodulator should
sit west of the block and the AHB interconnect south of it.


4 Power
=======

The block's supply pins, VDD and VSS, are its TopMetal1 straps, which run
north to south across the block. The chip grid connects to them from
TopMetal2, which the block leaves free, and can route signals over the block
on TopMetal2.

The static IR-drop limit of 3% per rail is the block's share, counted from
its TopMetal1 pins to its cells. The chip grid's own drop to those pins adds
to it, so the chip's budget must keep its share at the block's pins within
the chip's total less 3%. The block's current and its measured drop are
(recorded at RTL freeze).


5 Clocks and resets
===================

``clk_core`` (155 MHz) and ``hclk`` (100 MHz) are asynchronous to each
other, and either may lead. Both clocks must run while their resets are
asserted, because the core reset asserts synchronously. The resets must meet
the minimum low times of the specification, section 2.2, and may be
asserted and released in any order. Either domain can be reset alone, with
the effects given there. Those minimum times and the protection of the
bridge hold for an ``hclk`` period of 10 ns or shorter and a ``clk_core``
period of about 20 ns or shorter.

``hresetn`` must be released on an ``hclk`` rising edge, as AHB requires,
because the block's AHB slave uses it without a synchronizer and it is timed
as an AHB input with a budget of 5.0 ns. A transfer may start in the first
cycle after ``hresetn`` rises. After ``rst_core_n`` rises, AHB transfers get
ERROR until the block has left reset, so software should read ``ID`` until it
answers OKAY before configuring the sites.

Every AHB transfer has at least one wait state, and a register access takes
about 8 to 9 ``hclk`` cycles, because it crosses to the core clock and back.


6 Scan
======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain 0 is clocked by ``hclk`` and chains 1 to 15 by ``clk_core``, so the
tester must clock both during shift, at up to 25 MHz. ``scan_en`` selects
shift and enables every clock gate. ``test_mode`` bypasses the block's reset
synchronizers, so the reset ports drive the flip-flops directly, and they
must be held high during shift and capture. In function mode ``scan_en`` and
``test_mode`` must be tied or driven to 0. The SRAMs are not in the chains,
and their BIST ports are tied off inside the block.


7 Interrupt
===========

``irq_offset`` is an active-high level, driven from an ``hclk`` register. It
is raised while an enabled site has an out-of-tolerance offset pending and
falls when software clears the pending bits by writing 1 to ``IRQ_PENDING``.
It needs no synchronizer when the interrupt controller runs on ``hclk``.


8 Timing at the boundary
========================

Every output is driven from a register, and inputs are timed with the
budgets of the interface, section 1, against an ``sg13g2_buf_4`` driver and
a 10 fF load. The chip must meet the complement of each budget on its side.
The AHB ports, ``hresetn`` and ``irq_offset`` time against ``hclk``, and the
sample stream and timestamp ports against ``clk_core``. ``rst_core_n`` is
asynchronous.


9 Broadcast and duplicated registers
====================================

The front end keeps one copy of its broadcast registers for each lane group,
and the lanes and the delay-lock unit copy their widely read control
registers, each copy serving one fixed slice of the loads. The chip
integrator needs no action for them, but an equivalence or formal tool that
pairs registers by name will find every copy in the netlist, because
synthesis keeps equal registers. The table is written from the placed layout
by ``scripts/check_fanout.py --table``.

.. include:: broadcast_loads.rst
