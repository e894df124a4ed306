.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and memory windows
.. ---------------------------------------------------------------------------

======================
Pilchuck-SFN Interface
======================

1 Ports
=======

The block has the ports below. Budgets count from the mean clock arrival at
the registers and apply in both modes. Every input is driven by an
``sg13g2_buf_4`` and every output drives 10 fF. The scan chain ports get a
quarter of their clock's period, which is 2.5 ns (``hclk``) or 1.61 ns
(``clk_core``) in function mode and 10 ns in shift mode.

======================  ===  =====  ============  ========================
Port                    Dir  Width  Clock         Budget (ns)
======================  ===  =====  ============  ========================
``clk_core``            in   1
``rst_core_n``          in   1                    asynchronous, bound 6.0
                                                  (20 in shift mode)
``hclk``                in   1
``hresetn``             in   1      ``hclk``      input 5.0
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
``scan_en``             in   1      ``clk_core``  input 2.0
``scan_in[0]``          in   1      ``hclk``      input, quarter period
``scan_in[15:1]``       in   15     ``clk_core``  input, quarter period
``scan_out[0]``         out  1      ``hclk``      output, quarter period
``scan_out[15:1]``      out  15     ``clk_core``  output, quarter period
``test_mode``           in   1                    static
======================  ===  =====  ============  ========================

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
``gnss_timestamp`` and the PPS-seen bit is set. The edge detector resets to
1, so a pulse that is already high when the core reset ends is not
captured.


3 AHB-Lite
==========

3.1 Transfers
-------------

The slave samples an address phase at an ``hclk`` rising edge at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ).
Every such transfer has at least one wait state (``ahb_hreadyout`` at 0) and
ends with the response below. An IDLE or BUSY transfer gets a zero-wait
OKAY. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and a burst is served as
single transfers.

==========  =======================================================================
Response    Data phase
==========  =======================================================================
OKAY        wait states, then one cycle with ``ahb_hreadyout`` 1 and ``ahb_hresp``
            0, read data on ``ahb_hrdata`` in that cycle
ERROR       wait states with ``ahb_hresp`` 0, then one cycle with
            ``ahb_hreadyout`` 0 and ``ahb_hresp`` 1, then one cycle with both
            at 1
==========  =======================================================================

A transfer gets ERROR in the cases below, and its access has no effect
except in the last case, which section 8 describes. The slave checks the
first two on ``hclk`` and answers them with exactly one wait state before
the two ERROR cycles, without crossing to the core. The core domain checks
the next three.

- ``ahb_hsize`` is not 2 (word).
- ``ahb_haddr[1:0]`` is not 0.
- The address is not mapped.
- It writes a read-only register or window.
- It accesses the high half of a wide word out of order (section 5.1).
- The core domain is in reset, as seen by the fabric domain.

3.2 Completion time
-------------------

A transfer that passes the slave's checks crosses to the core domain and
back. At 155 MHz and 100 MHz, a register access made while the bridge is
idle completes at the seventh or eighth ``hclk`` rising edge after its
address-phase edge. The longest path is a transfer that follows another
directly and waits for a busy SRAM, whose steps are listed below with their
longest time.

=================================================  ======================================
Step                                               Longest
=================================================  ======================================
Previous request seen low, acknowledge dropped     4 ``clk_core``
Acknowledge seen low                               3 ``hclk``
Request raised                                     1 ``hclk``
Request seen, access offered                       4 ``clk_core``
Wait for the SRAM (section 7)                      SITES ``clk_core``
SRAM read and acknowledge raised                   3 ``clk_core``
Acknowledge seen, transfer completed               4 ``hclk``
Total                                              8 ``hclk`` + (11 + SITES) ``clk_core``
=================================================  ======================================

At LANES = 4 (SITES = 16) the total is 80 ns + 27 x 6.45 ns = 254.2 ns, so
a transfer completes within 26 ``hclk`` cycles of its address phase. For an
ERROR from the core domain the bound holds for its first ERROR cycle, and
the transfer completes one ``hclk`` cycle later.


4 Registers
===========

Every register is 32 bits wide and lives in the core domain. The register map
is listed below. Reset values are those after a core reset.

======  =====================  ============  ==========  =================================================
Offset  Name                   Access        Reset       Fields
======  =====================  ============  ==========  =================================================
0x0000  ``ID`` (1.2)           RO            0x53460403  [31:16] 0x5346, [15:8] LANES, [7:0] version 3
0x0004  ``SITE_START``         WO            0           [n] 1 starts site n, reads 0
0x0008  ``SITE_ACTIVE``        RO            0           [n] site n active
0x000C  ``IRQ_PENDING``        RW1C          0           [n] offset of site n out of tolerance
0x0010  ``IRQ_ENABLE``         RW            0           [n] enables the pending bit of site n
0x0014  ``LOOP_GAIN``          RW            0           [15:0] K1, [31:16] K2
0x0018  ``WRAP_CORRECTION``    RW            0           [12:0] W
0x001C  ``PPS_TIME_LO``        RO            0           [31:0] PPS timestamp bits [31:0]
0x0020  ``PPS_TIME_HI``        RO            0           [15:0] PPS timestamp bits [47:32], [31] PPS seen
0x0024  ``QUEUE_PEAK``         RO, W clears  0           [3:0] peak dump queue occupancy
0x0028  ``IRQ_PERSIST`` (1.1)  RW            0           [1:0] P, out-of-tolerance records of a site that
                                                         must come directly before the one that sets its
                                                         pending bit, [31] T (1.2), interrupt test, 1
                                                         holds ``irq_offset`` at 1
======  =====================  ============  ==========  =================================================

The fields behave as follows.

- Bits n of ``SITE_START``, ``SITE_ACTIVE``, ``IRQ_PENDING`` and
  ``IRQ_ENABLE`` at or above SITES are not stored, read 0 and ignore writes.
  At LANES = 4 these are bits 16 to 31.
- A write of 1 to a ``SITE_START`` bit starts that site. Bits of sites still
  waiting for their start merge with the new ones. A site's bit clears when
  its start begins, so writing it again after that starts the site again.
- ``SITE_ACTIVE`` reads 0 for an armed site until its first frame with the
  frame-start flag.
- ``IRQ_PENDING`` bits are set by out-of-tolerance records under the rule of
  section 4.1, and cleared by writing 1.
- ``WRAP_CORRECTION`` stores bits [12:0] of a write, with 8191 stored as 0.
- A write of any value to ``QUEUE_PEAK`` clears it. The register then loads
  the present occupancy of the dump queue and follows its peak from there.
- ``IRQ_PERSIST`` stores bits [1:0] of a write as P and (1.2) bit 31 of the
  same write as T. A read returns P in bits [1:0], T in bit 31 (1.2) and 0
  in the other bits.
- Unlisted bits read 0 and ignore writes. Software must write them as 0,
  because a later revision can give them a function, as 1.2 did with
  ``IRQ_PERSIST[31]``.

A write to ``ID``, ``SITE_ACTIVE``, ``PPS_TIME_LO`` or ``PPS_TIME_HI`` gets
ERROR, and a read of ``SITE_START`` returns 0 with OKAY.

4.1 Alarm persistence (1.1)
---------------------------

Each site n keeps a count C[n] of its consecutive out-of-tolerance records,
from 0 to 3. A record of a site is the result that the offset unit writes for
one of its dumps, and its cycle is the ``clk_core`` cycle in which the result
word is written (*Pilchuck-SFN Specification*, section 4.9). In the cycle of
a record of site n the steps below apply, in this order.

1. An out-of-tolerance record sets ``IRQ_PENDING[n]`` when C[n] >= P. A
   record within tolerance never sets it.
2. C[n] becomes min(C[n] + 1, 3) after an out-of-tolerance record and 0
   after a record within tolerance.

The pending bit is therefore set by the out-of-tolerance records listed
below, counted within one unbroken run of them.

===  ============================================
P    Records that set the pending bit
===  ============================================
0    every one, as in revision 1.0
1    the second and every later one
2    the third and every later one
3    the fourth and every later one
===  ============================================

A core reset clears every count and P. A ``SITE_START`` write with bit n at
1 clears C[n] at the edge that takes the write, also while the site's start
still waits (section 7). A clear of ``IRQ_PENDING`` and a write of
``IRQ_ENABLE`` never change a count, and the count of a site whose bit is not
enabled runs all the same. The counts cannot be read. Sites at or above
SITES have no count.

The count is not cleared again when the start is applied. Records of the
site's old run that leave the dump queue before the start reaches it (step 4
of *Pilchuck-SFN Specification*, section 4.10) are still written, some of
them after the ``SITE_START`` write, and every record written after the
write is counted for the new run. With P = 1, one such out-of-tolerance
record lets the first out-of-tolerance record of the new run set the pending
bit. These records carry the old run's sequence numbers in the result
window, and those of the new run start at 0.

The result word is not changed by P or by the count. Its out-of-tolerance bit
is the record's own, so software can follow each count from the records.

4.2 Interrupt test (1.2)
------------------------

While the test bit T (``IRQ_PERSIST[31]``) is 1, ``irq_offset`` is 1
whatever ``IRQ_PENDING`` and ``IRQ_ENABLE`` hold. Chip integration uses it
to raise the interrupt without an alarm, to test the interrupt wiring and
the SoC's interrupt controller at bring-up. T reaches ``irq_offset`` through
the same path and with the same latency as an enabled pending bit (section
6).

T sets, clears and counts nothing. ``IRQ_PENDING``, the counts C[n] of
section 4.1 and the result and history words are the same whatever T holds,
so sites can be tracked during a test. A write to ``IRQ_PERSIST`` loads P
and T together, so software that changes one writes the other with its
present value. A core reset clears T, and a fabric reset leaves it as it is
(section 8).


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
holding register in the core domain. The register unit also keeps the kind
(read or write) and the word of the last low-half access. The four accesses
behave as listed below.

=============  ============================================================  ===========
Access         Effect                                                        SRAM access
=============  ============================================================  ===========
Read low       returns bits [31:0], loads bits [63:32] into the holding      one read
               register
Read high      returns the holding register                                  none
Write low      loads the write data into the holding register                none
Write high     writes {write data, holding register} to the word             one write
=============  ============================================================  ===========

Each wide read or write is therefore one SRAM access and atomic against
dumps. A high-half access gets ERROR, and has no effect, unless the last
low-half access was of the same kind to the same word. Register accesses in
between do not change this. A core reset clears the holding register and
the kept word, so a reset between the two halves gives ERROR and never a
torn word. Writes of either half to a read-only window get ERROR and leave
the holding register unchanged.


6 Interrupt
===========

``irq_offset`` is an active-high level on ``hclk``. It is 1 while any bit of
``IRQ_PENDING`` and ``IRQ_ENABLE`` is 1 in the same position, and (1.2)
while T is 1. The core domain registers the OR of those bits (and of T), and
three ``hclk`` flip-flops carry it to the port, so ``irq_offset`` follows a
change of the bits one ``clk_core`` cycle and three to four ``hclk`` cycles
later. It is 0 during a fabric reset, and it falls three to four ``hclk``
cycles after the core domain enters reset.

Seen from the ports, a register write that changes the OR (a write of
``IRQ_ENABLE``, a clear of ``IRQ_PENDING``, or (1.2) a write of
``IRQ_PERSIST`` that changes T) changes ``irq_offset`` at one of three
``hclk`` rising edges: C - 2, C - 1 or C, where C is the edge at which the
write transfer completes (``ahb_hreadyout`` sampled 1). The write's
acknowledge and ``irq_core`` change at the same ``clk_core`` edge and cross
through separate synchronizers, so which of the three edges it is, and
whether the change comes before or with the completion, is free.
``irq_offset`` holds the new value in the ``hclk`` cycle that begins at C
and after it, until a record or another write changes the OR. This holds for
a change from 0 to 1 and from 1 to 0 alike. A write that leaves the OR as it
was, such as a write of T = 0 while an enabled pending bit is set, leaves
``irq_offset`` as it was. The latency from the ``clk_core`` edge that takes
the write is given in the *Pilchuck-SFN Specification*, section 4.13.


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
   ``clk_core`` cycles (16 cycles or 103.2 ns at LANES = 4).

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

``IRQ_PERSIST`` write in the cycle of a record (1.1)
   The write takes effect at the edge that ends its cycle. A record in that
   cycle is judged with the old P, and records in later cycles with the new
   P. The counts are kept across the write.

``IRQ_PENDING`` clear in the cycle of a record of the same site (1.1)
   A record that sets the bit wins over the clear, as above. A record that
   does not set it, because it is within tolerance or its count is below P,
   leaves the clear to act. Either way the record updates the count as in
   section 4.1, and the clear leaves the count unchanged.

``SITE_START`` of a site in the cycle of its record (1.1)
   The record is judged with the count as it stood before the write, so it
   can set the pending bit. The count is 0 after the edge that takes the
   write, whatever the record was, so the start wins over the record's
   update. A record of the site in a later cycle is counted from 0, also
   when it belongs to the run before the start and completes after the
   write.

``IRQ_PERSIST`` write that clears T against a record of an enabled site (1.2)
   A record that sets an enabled pending bit in the cycle of the write keeps
   ``irq_core`` at 1, so ``irq_offset`` stays 1 without a low pulse. When
   no other enabled pending bit is set, a record that sets one k cycles
   after the write leaves ``irq_core`` at 0 for k ``clk_core`` cycles.
   ``irq_offset`` then falls and rises again, and a gap of one cycle may
   not be seen at the port at all. The pending bit and the count are those
   of section 4.1 in every case.

``SITE_START`` of a site whose dump is in flight
   The start increments the site's tag in its lane, its delay-lock pipe and
   the dump queue. The lane drops the old run's return and the pipe skips its
   write-back, so the new run starts from the configured state. A record of
   the old run that reaches the head of the dump queue after the start is
   dropped. It writes no history word and no result and takes no sequence
   number, so the new run's first record gets sequence number 0. Records
   that retired before the start keep their words.

``SITE_START`` while earlier starts are waiting
   The new bits join the waiting ones, and sites are started lowest first.

``LOOP_GAIN`` write against a dump
   A dump uses the value that the delay-lock pipe's gain register holds at
   edge t + 9 after the dump register (*Pilchuck-SFN Specification*,
   section 3.3), and both gains change together.

``WRAP_CORRECTION`` write while a record is processed
   A record uses W after its own wrap check. A write reaches the records
   checked after it. A write in the same cycle as a wrap step stores the
   written value, the step is lost, and the record of that step uses the
   written value.

``QUEUE_PEAK`` write against an enqueue
   The register loads the occupancy of the cycle in which the clear acts. A
   record queued at the same edge is counted from the next cycle on.

``gnss_pps`` edge between reads of ``PPS_TIME_LO`` and ``PPS_TIME_HI``
   The two halves are separate registers and can come from different
   captures. Software reads HI, LO and HI again and repeats when the two HI
   values differ.

Two records in one cycle
   The record from lanes 0 to 3 is queued first. Their sites differ, so the
   order only sets the write order.

Core reset between two records of a site (1.1)
   The reset clears every count, P and ``IRQ_PENDING``, and records in
   flight are lost. The first record after the reset is judged with
   C[n] = 0 and with P at its reset value 0, unless ``IRQ_PERSIST`` was
   written after the reset. Until such a write the block behaves as
   revision 1.0.

The (1.1) and (1.2) entries place a register write at the ``clk_core`` edge
that takes it. Seen from the ports, that edge lies after the end of the
write's address phase and before ``ahb_hreadyout`` rises to complete the
transfer, and its place in that span depends on the phase of the two clocks
and on the access before it. A record whose cycle falls in that span can
come before, in or after the cycle of the write, with the outcomes given
above for each case. A record before the address phase comes before the
write, and a record after the transfer completes comes after it. The bridge
carries one access at a time, so at most one register write acts in a cycle.
A record can therefore meet a ``SITE_START`` write, an ``IRQ_PENDING`` clear
or an ``IRQ_PERSIST`` write, but never two of them at once.


8 Resets at the ports
=====================

A reset cuts a waiting AHB access so that it is performed completely or not
at all. The access ends with ERROR when the core domain is reset, and it may
have been performed whole all the same. When the fabric domain is reset, the
bus master is reset with it and no response is given. No port accepts a
transfer while the logic behind it is in reset, and the outputs take the
values below.

==================  ============================  ==========================
Output              Core reset                    Fabric reset
==================  ============================  ==========================
``s_axis_tready``   0                             unchanged
``ahb_hreadyout``   1, ERROR for every transfer   1
``ahb_hresp``       0 between transfers           0
``ahb_hrdata``      unchanged                     0
``irq_offset``      0                             0
==================  ============================  ==========================

(1.2) A core reset clears T, so ``irq_offset`` stays 0 after the reset until
T is written again. A fabric reset leaves T as it is. With T = 1,
``irq_offset`` is 0 from the fall of ``hresetn`` and returns to 1 at the
fifth or sixth ``hclk`` rising edge after ``hresetn`` rises (*Pilchuck-SFN
Specification*, section 2.2.3).

The core domain leaves reset at the second or third ``clk_core`` rising edge
after ``rst_core_n`` rises, and ``s_axis_tready`` is 1 from the next edge.
AHB transfers get ERROR until the fabric's view of the core reset clears, up
to about 4 ``hclk`` cycles after ``rst_core_n`` rises.

The AHB slave runs from ``hresetn`` without a synchronizer, so it leaves
reset as soon as ``hresetn`` rises on an ``hclk`` edge. A transfer that
passes the slave's checks and whose address phase falls in the first cycle
after that is served. It waits in wait states until the bridge leaves reset
at the second or third ``hclk`` edge, and then completes normally. A size or
alignment error in that cycle is answered as in section 3.1.


9 Changes between revisions
===========================

Revision 1.1 adds alarm persistence (section 4.1), and revision 1.2 adds the
interrupt test bit T (section 4.2). The ports, the memory windows and every
other register are unchanged. The differences are listed below.

=========================  ===============================  ===============================  ===============================
Item                       Revision 1.0                     Revision 1.1                     Revision 1.2
=========================  ===============================  ===============================  ===============================
``ID`` reset value         0x53460401, version 1            0x53460402, version 2            0x53460403, version 3
Offset 0x0028              not mapped, every access gets    ``IRQ_PERSIST``, RW, reset 0     as 1.1
                           ERROR
``IRQ_PERSIST[31]``        not mapped                       reads 0, ignores writes          T, RW, reset 0 by a core reset;
                                                                                             a write of 1 from 1.1 software
                                                                                             holds ``irq_offset`` at 1
``IRQ_PENDING[n]`` set     every out-of-tolerance record    out-of-tolerance record with     as 1.1
                                                            C[n] >= P
``irq_offset`` at 1        an enabled pending bit           as 1.0                           an enabled pending bit, or T = 1
Requests that meet         section 7 without the (1.1)      four more entries and the span   one more entry, marked (1.2)
                           and (1.2) entries                of a register write, marked
                                                            (1.1)
=========================  ===============================  ===============================  ===============================

With ``IRQ_PERSIST`` at its reset value 0 the block behaves as revision 1.0
in every respect but the ``ID`` value and the mapping of offset 0x0028.
With T = 0 revision 1.2 behaves as revision 1.1 in every respect but the
``ID`` value. Software written for 1.1 that writes ``IRQ_PERSIST[31]`` as 1
sets T in 1.2 and raises ``irq_offset``, so it must write that bit as 0.
