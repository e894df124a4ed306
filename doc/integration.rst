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


2 Views
=======

The views below are delivered with each release.

=================  ==============================================================
View               Content
=================  ==============================================================
GDS                full layout, TopMetal2 empty
LEF                abstract with pins, obstructions up to TopMetal1 and the notch
Liberty            timing models at the slow (1.08 V, 125 C) and fast corners
Verilog netlist    final routed netlist, with the scan chains stitched
SDC                constraints for the ``func`` and ``shift`` modes
SPEF               routed parasitics
=================  ==============================================================

The Liberty models rest on the SRAMs' slow and fast Liberty from the kit.
Which views are signed off for a release is stated in the repository's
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
