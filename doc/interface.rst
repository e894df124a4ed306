.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and memory windows
.. ---------------------------------------------------------------------------

======================
Pilchuck-SFN Interface
======================

1 Ports
=======

The block has the ports below. Budgets count from the mean clock arrival at
the registers. Every input is driven by an ``sg13g2_buf_4`` and every output
drives 10 fF. The scan ports are timed in shift mode, where both clocks run
at 25 MHz, and the other ports in function mode.

======================  ===  =====  ============  ===================
Port                    Dir  Width  Clock         Budget (ns)
======================  ===  =====  ============  ===================
``clk_core``            in   1
``rst_core_n``          in   1                    asynchronous
``hclk``                in   1
``hresetn``             in   1                    asynchronous
``s_axis_tdata``        in   32     ``clk_core``  input 2.6
``s_axis_tvalid``       in   1      ``clk_core``  input 2.6
``s_axis_tuser``        in   1      ``clk_core``  input 2.6
``s_axis_tready``       out  1      ``clk_core``  output 2.6
``gnss_timestamp``      in   48     ``clk_core``  input 2.9
``gnss_pps``            in   1      ``clk_core``  input 2.9
``ahb_hsel``            in   1      ``hclk``      input 5.0
``ahb_haddr``           in   16     ``hclk``      input 5.0
``ahb_htrans``          in   2      ``hclk``      input 5.0
``ahb_hwrite``          in   1      ``hclk``      input 5.0
``ahb_hsize``           in   3      ``hclk``      input 5.0
``ahb_hburst``          in   3      ``hclk``      input 5.0
``ahb_hprot``           in   4      ``hclk``      input 5.0
``ahb_hwdata``          in   32     ``hclk``      input 5.0
``ahb_hready``          in   1      ``hclk``      input 5.0
``ahb_hrdata``          out  32     ``hclk``      output 5.0
``ahb_hreadyout``       out  1      ``hclk``      output 5.0
``ahb_hresp``           out  1      ``hclk``      output 5.0
``irq_offset``          out  1      ``hclk``      output 4.0
``scan_en``             in   1      shift clocks  input 10
``scan_in``             in   16     shift clocks  input 10
``scan_out``            out  16     shift clocks  output 10
``test_mode``           in   1                    static
======================  ===  =====  ============  ===================

Scan chain 0 (``scan_in[0]``, ``scan_out[0]``) is clocked by ``hclk`` and
chains 1 to 15 by ``clk_core``. In function mode ``scan_en`` and
``test_mode`` are 0 and ``scan_out`` carries the last flip-flop of each chain,
which toggles with the function and has no meaning there. Every output is
driven straight from a register.


2 Sample stream
===============

The AXI4-Stream slave takes one sample per transfer (``s_axis_tvalid`` and
``s_axis_tready`` both 1 at a ``clk_core`` rising edge). I is
``s_axis_tdata[11:0]`` and Q is ``s_axis_tdata[27:16]``, both two's
complement, and the other data bits are ignored. ``s_axis_tuser`` is 1 on
the sample that the demodulator's bootstrap detection marks as a frame start.
The sample's timestamp is the value of ``gnss_timestamp`` at the edge of the
transfer.

After a transfer ``s_axis_tready`` stays 0 for 20 cycles and then returns to
1, so with ``s_axis_tvalid`` held at 1 the transfers are 21 cycles apart.
``s_axis_tready`` is 0 while the core domain is in reset.

``gnss_pps`` is sampled at every ``clk_core`` rising edge. At the first edge
at which it is 1 after an edge at which it was 0, ``PPS_TIME`` loads
``gnss_timestamp`` and the PPS-seen bit is set.


3 AHB-Lite
==========

3.1 Transfers
-------------

The slave samples an address phase at an ``hclk`` rising edge at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ).
Every such transfer crosses to the core domain, so its data phase has wait
states (``ahb_hreadyout`` at 0) and ends with the response below. An IDLE or
BUSY transfer gets a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are
ignored, a burst is served as single transfers, and ``ahb_haddr[1:0]`` is
ignored because AHB word transfers are aligned.

==========  =======================================================================
Response    Data phase
==========  =======================================================================
OKAY        wait states, then one cycle with ``ahb_hreadyout`` 1 and ``ahb_hresp``
            0, read data on ``ahb_hrdata`` in that cycle
ERROR       wait states, then one cycle with ``ahb_hreadyout`` 0 and ``ahb_hresp``
            1, then one cycle with both at 1
==========  =======================================================================

A transfer gets ERROR in the cases below. In the first three its access has
no effect, and the last is described in section 8.

- ``ahb_hsize`` is not 2 (word).
- The address is not mapped.
- It writes a read-only register or window.
- The core domain is in reset, as seen by the fabric domain.

3.2 Completion time
-------------------

A transfer completes within 48 ``hclk`` cycles of its address phase. The
bound is derived from the longest path, a transfer that follows another and
waits for a busy SRAM, as listed below.

=================================================  ====================  =======
Step                                               Longest               ns
=================================================  ====================  =======
Previous acknowledge falls and is seen             3 core + 3 ``hclk``   49.35
Request raised and synchronized                    1 ``hclk`` + 3 core   29.35
Wait for the SRAM (section 7)                      32 core               206.40
SRAM read and response                             3 core                19.35
Acknowledge synchronized, transfer completed       4 ``hclk``            40.00
Total                                                                    344.45
=================================================  ====================  =======

The total rounds up to 35 ``hclk`` cycles, and the remaining 13 cycles are left for the
bridge's own register stages.


4 Registers
===========

Every register is 32 bits wide and lives in the core domain. The register map
is listed below. Reset values are those after a core reset.

======  ===================  ============  ==========  ===============================================
Offset  Name                 Access        Reset       Fields
======  ===================  ============  ==========  ===============================================
0x0000  ``ID``               RO            0x53460801  [31:16] 0x5346, [15:8] LANES, [7:0] version 1
0x0004  ``SITE_START``       WO            0           [n] 1 starts site n, reads 0
0x0008  ``SITE_ACTIVE``      RO            0           [n] site n active
0x000C  ``IRQ_PENDING``      RW1C          0           [n] offset of site n out of tolerance
0x0010  ``IRQ_ENABLE``       RW            0           [n] enables the pending bit of site n
0x0014  ``LOOP_GAIN``        RW            0           [15:0] K1, [31:16] K2
0x0018  ``WRAP_CORRECTION``  RW            0           [12:0] W
0x001C  ``PPS_TIME_LO``      RO            0           [31:0] PPS timestamp bits [31:0]
0x0020  ``PPS_TIME_HI``      RO            0           [15:0] PPS timestamp bits [47:32], [31] PPS seen
0x0024  ``QUEUE_PEAK``       RO, W clears  0           [3:0] peak dump queue occupancy
======  ===================  ============  ==========  ===============================================

The fields behave as follows.

- Bits n of ``SITE_START``, ``SITE_ACTIVE``, ``IRQ_PENDING`` and
  ``IRQ_ENABLE`` at or above SITES read 0 and ignore writes.
- A write of 1 to a ``SITE_START`` bit starts that site. Bits already waiting
  for their start merge with the new ones, and each site is started once.
- ``SITE_ACTIVE`` reads 0 for an armed site until its first frame with the
  frame-start flag.
- ``IRQ_PENDING`` bits are set by out-of-tolerance records and cleared by
  writing 1.
- ``WRAP_CORRECTION`` stores bits [12:0] of a write, with 8191 stored as 0.
- A write of any value to ``QUEUE_PEAK`` clears it, and occupancy from the
  next cycle on is counted.
- Unlisted bits read 0 and ignore writes.

A write to ``ID``, ``SITE_ACTIVE``, ``PPS_TIME_LO`` or ``PPS_TIME_HI`` gets
ERROR, and a read of ``SITE_START`` returns 0 with OKAY.


5 Memory windows
================

The SRAMs are reached through the windows below. Each word is 64 bits at 8
bytes, with its low half at offset +0 and its high half at +4. Word layouts
are given in the *Pilchuck-SFN Specification*, section 6.1.

================  ===============  =====  ======  ================  ========================
Window            Addresses        Words  Access  SRAM              Index
================  ===============  =====  ======  ================  ========================
``CFG_CODE``      0x1000-0x11FF    64     RW      ``u_cfg_code``    site
``CFG_OFFSET``    0x2000-0x21FF    64     RW      ``u_cfg_offset``  site
``RESULT``        0x4000-0x47FF    256    RO      ``u_result``      8 x site + (seq mod 8)
``HISTORY_M1``    0x8000-0x87FF    256    RO      ``u_hist_m1``     8 x site + (seq mod 8)
``HISTORY_MH``    0x8800-0x8FFF    256    RO      ``u_hist_mh``     8 x site + (seq mod 8)
``HISTORY_P0``    0x9000-0x97FF    256    RO      ``u_hist_p0``     8 x site + (seq mod 8)
``HISTORY_PH``    0x9800-0x9FFF    256    RO      ``u_hist_ph``     8 x site + (seq mod 8)
``HISTORY_P1``    0xA000-0xA7FF    256    RO      ``u_hist_p1``     8 x site + (seq mod 8)
================  ===============  =====  ======  ================  ========================

Configuration words above SITES - 1 are stored and unused. Result and history
words of sites at or above SITES are never written. SRAM words hold unknown
values until written, so software takes a record as valid only from its
sequence number. A history word is 48 bits wide, and the high half of a
history read returns its bits [47:32] with bits [31:16] at 0.

5.1 Wide-access order
---------------------

A wide word is accessed low half first, then high half, through one 32-bit
holding register in the core half of the bridge. The four accesses behave as
listed below.

=============  ============================================================  ==========
Access         Effect                                                        SRAM access
=============  ============================================================  ==========
Read low       returns bits [31:0], loads bits [63:32] into the holding      one read
               register
Read high      returns the holding register                                  none
Write low      loads the write data into the holding register                none
Write high     writes {write data, holding register} to the word             one write
=============  ============================================================  ==========

Each wide read or write is therefore one SRAM access and atomic against
dumps. The holding register is shared by all windows and clears on a core
reset, and it keeps its value otherwise. Any other order gets the result that
the table gives, for example a read high with no read low before it returns
whatever the holding register holds. Writes of either half to a read-only
window get ERROR and leave the holding register unchanged.


6 Interrupt
===========

``irq_offset`` is an active-high level on ``hclk``. It is 1 while any bit of
``IRQ_PENDING`` and ``IRQ_ENABLE`` is 1 in the same position. It follows a
change of those bits one ``clk_core`` cycle and three to four ``hclk`` cycles
later. It is 0 during a reset of either domain.


7 Requests that meet
====================

Requests that can meet on one address or resource have the outcomes below.

AHB access against functional use of an SRAM
   The functional user (history writer, offset unit or configuration unit) is
   served in the cycle of its request, and a waiting AHB access takes the
   first cycle without one. The history SRAMs, ``u_result`` and
   ``u_cfg_offset`` are busy only while the dump queue holds records, one
   cycle per record. A busy run ends when the queue empties, and each site
   dumps once per code period, so a run is at most SITES cycles long, which
   is reached when all sites dump in one frame. ``u_cfg_code`` is read once
   per started site, and no ``SITE_START`` write can arrive while an AHB
   access waits. The longest wait at any SRAM is therefore SITES
   ``clk_core`` cycles (32 cycles, 206.4 ns).

Wide access against a dump
   A read low or write high is one SRAM access, so a dump between the two
   halves cannot tear the word. The pair read is one word as it stood at the
   read low, and the pair written lands whole at the write high.

AHB write against a functional read of a configuration word
   The functional read takes the word as it stands in the cycle of the read,
   old or new, never a mixture. A start uses the code word read at the
   start, and a record uses the offset word read for it.

``IRQ_PENDING`` set and clear in the same cycle
   The set wins for that bit, and the clear acts on the other bits written as
   1.

``SITE_START`` of a site whose dump is in flight
   The start increments the site's tag in its lane and pipe. The lane drops
   the old run's return, and the pipe skips its write-back, so the new run
   starts from the configured state. Records of the old run already in the
   dump queue are still written. One that retires after the start has taken
   place gets the cleared sequence number 0, and the new run's first record
   then gets 1.

``SITE_START`` while earlier starts are waiting
   The new bits join the waiting ones, and sites are started lowest first.

``LOOP_GAIN`` write against a dump
   A dump uses the gains held when it reaches the gain products, and both
   gains change together.

``WRAP_CORRECTION`` write while a record is processed
   A record uses W after its own wrap check. A write reaches the records
   checked after it. A write in the same cycle as a wrap step stores the
   written value, and the step is lost.

``QUEUE_PEAK`` write against an enqueue
   The clear wins in its cycle, and the occupancy of the next cycle, which
   includes the new record, is counted.

``gnss_pps`` edge between reads of ``PPS_TIME_LO`` and ``PPS_TIME_HI``
   The two halves are separate registers and can come from different
   captures. Software reads HI, LO and HI again and repeats when the two HI
   values differ.

Two records in one cycle
   The record from lanes 0 to 3 is queued first. Their sites differ, so the
   order only sets the write order.


8 Resets at the ports
=====================

A reset cuts a waiting AHB access so that it is performed completely or not
at all. The access ends with ERROR when the core domain is reset. When the
fabric domain is reset, the bus master is reset with it and no response is
given. No port accepts a transfer while the logic behind it is in reset, and
the outputs take the values below.

==================  ============================  ==========================
Output              Core reset                    Fabric reset
==================  ============================  ==========================
``s_axis_tready``   0                             unchanged
``ahb_hreadyout``   1, ERROR for every transfer   1
``ahb_hresp``       0 between transfers           0
``ahb_hrdata``      unchanged                     0
``irq_offset``      0                             0
==================  ============================  ==========================

The core domain leaves reset at the second or third ``clk_core`` rising edge
after ``rst_core_n`` rises, and ``s_axis_tready`` is 1 from the next edge.
AHB transfers get ERROR until the fabric's view of the core reset clears,
three to four ``hclk`` cycles after ``rst_core_n`` rises.

The fabric domain leaves reset at the second or third ``hclk`` rising edge
after ``hresetn`` rises. ``ahb_hreadyout`` is 1 during the reset, as the
protocol requires, so an address phase sampled before the domain leaves
reset would be ignored and would end with OKAY. The master must therefore
keep ``ahb_htrans`` at IDLE for three ``hclk`` cycles after ``hresetn``
rises. A transfer in the first cycle after that is served normally.
