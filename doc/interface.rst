Fronthaul latency tester core: interface
========================================

This document gives every port and register of the core, and what happens
when requests meet on one address or resource. Functions are described in the
specification. All registers are 32 bits wide, addresses are byte addresses,
and reserved bits read 0 and are ignored on write.

Top-level ports (fhlt_core)
---------------------------

``N`` is the port number, 0 to 3. Budgets are counted from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 39 5 7 38

   * - Port
     - Dir
     - Width
     - Function and budget
   * - ``clk``
     - in
     - 1
     - core clock, 122.88 MHz, south edge
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``pps_in``
     - in
     - 1
     - 1PPS, asynchronous
   * - ``pN_txi_data``, ``_valid``, ``_sof``
     - in
     - 64+1+1
     - TX in; input delay 3.3 ns
   * - ``pN_txo_data``, ``_valid``, ``_sof``
     - out
     - 64+1+1
     - TX out; output delay 2.9 ns
   * - ``pN_rxi_data``, ``_valid``, ``_sof``
     - in
     - 64+1+1
     - RX in; input delay 2.9 ns
   * - ``cap_in_n_data``, ``cap_in_n_valid``
     - in
     - 137+1
     - capture stream, north row, west edge; input delay 4.4 ns
   * - ``cap_in_s_data``, ``cap_in_s_valid``
     - in
     - 137+1
     - south row, west edge
   * - ``cap_out_n_data``, ``cap_out_n_valid``
     - out
     - 137+1
     - north row, east edge; output delay 4.4 ns
   * - ``cap_out_s_data``, ``cap_out_s_valid``
     - out
     - 137+1
     - south row, east edge
   * - ``s_axi_aclk``
     - in
     - 1
     - AXI4-Lite clock, 61.44 MHz
   * - ``s_axi_aresetn``
     - in
     - 1
     - AXI4-Lite reset, active low
   * - ``s_axi_awaddr``
     - in
     - 16
     - write address
   * - ``s_axi_awprot``
     - in
     - 3
     - ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in,out
     - 1, 1
     - 
   * - ``s_axi_wdata``
     - in
     - 32
     - 
   * - ``s_axi_wstrb``
     - in
     - 4
     - must be 0xF, see below
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in,out
     - 1, 1
     - 
   * - ``s_axi_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out,in
     - 1, 1
     - 
   * - ``s_axi_araddr``
     - in
     - 16
     - read address
   * - ``s_axi_arprot``
     - in
     - 3
     - ignored
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in,out
     - 1, 1
     - 
   * - ``s_axi_rdata``
     - out
     - 32
     - 
   * - ``s_axi_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out,in
     - 1, 1
     - 
   * - ``irq``
     - out
     - 1
     - interrupt, level, aclk domain
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 0 in function; 1 and 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in,out
     - 10, 10
     - scan chains


Every AXI4-Lite port has input and output delays of 7.3 ns against aclk.
Ports 0 and 1 are on the north edge, ports 2 and 3, the clocks, the
AXI4-Lite interface, ``irq``, ``rst_n``, ``pps_in`` and scan on the south
edge.

Partition ports (fhlt_port)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 33 5 7 45

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, registered in the top
   * - ``port_id``
     - in
     - 2
     - port number, tied in the top
   * - ``txi_data``, ``_valid``, ``_sof``
     - in
     - 64+1+1
     - TX in
   * - ``txo_data``, ``_valid``, ``_sof``
     - out
     - 64+1+1
     - TX out
   * - ``rxi_data``, ``_valid``, ``_sof``
     - in
     - 64+1+1
     - RX in
   * - ``cap_in_data``, ``cap_in_valid``
     - in
     - 137+1
     - capture stream in, west edge
   * - ``cap_out_data``, ``cap_out_valid``
     - out
     - 137+1
     - capture stream out, east edge
   * - ``tod_ns``
     - in
     - 64
     - time bus, A(c - 1) during cycle c
   * - ``tod_epoch``
     - in
     - 2
     - epoch of ``tod_ns``
   * - ``rb_req``
     - in
     - 1
     - register request, one-cycle pulse
   * - ``rb_write``
     - in
     - 1
     - 1 for a write
   * - ``rb_addr``
     - in
     - 11
     - word address in the 8 KiB window
   * - ``rb_wdata``
     - in
     - 32
     - write data
   * - ``rb_resp``
     - out
     - 1
     - response, one-cycle pulse
   * - ``rb_rdata``
     - out
     - 32
     - read data, 0 for a write
   * - ``rb_err``
     - out
     - 1
     - error, with ``rb_resp``
   * - ``irq_port``
     - out
     - 1
     - port interrupt, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan
   * - ``scan_in``, ``scan_out``
     - in,out
     - 2, 2
     - scan chains


The register bus carries one request at a time. The top sends the next request
to a partition only after the response to the last one. A partition answers
every request, at least one cycle after it and at most 10 cycles after it.
Both ends of every bus signal are registered.

In the partition master orientation the TX and RX pins are on the north edge,
``cap_in`` on the west edge, ``cap_out`` on the east edge, and ``clk``,
``rst_n``, ``port_id``, the time bus, the register bus, ``irq_port`` and scan
on the south (inner) edge.

AXI4-Lite slave
---------------

The slave handles one transfer at a time, and it starts one only while the
clk side of the bridge is idle. It waits for both the write
address and the write data of a write, which may come in either order. When a
read and a write are both ready to start, the kind not served last goes
first, and after a reset a write goes first. A core-domain access that gets
no answer from the core within 64 clk cycles completes with SLVERR. The timing
of ``READY`` is free, and a master must follow the AXI
handshake rules. ``AWPROT`` and ``ARPROT`` are ignored. The two low address
bits are ignored.

A write with ``WSTRB`` other than 0xF completes with SLVERR and has no effect.
An access to an address that the map below does not name completes with
SLVERR. Every read that completes with SLVERR returns 0. A write to a
read-only register is ignored and answered OKAY. A read of a write-only
register returns 0. Every write other than TOD_CTRL that completes OKAY has
taken effect when its response is given.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 42 10

   * - Range
     - Contents
     - Domain
   * - 0x0000-0x00FF
     - AXI-domain registers
     - aclk
   * - 0x0100-0x01FF
     - top registers
     - clk
   * - 0x8000-0x9FFF
     - port 0 window
     - clk
   * - 0xA000-0xBFFF
     - port 1 window
     - clk
   * - 0xC000-0xDFFF
     - port 2 window
     - clk
   * - 0xE000-0xFFFF
     - port 3 window
     - clk


A core-domain access is one to the top registers or to a port window. The
port window offset divided by 4 is the register bus word address.

AXI-domain registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 12 4 11 41

   * - Offset
     - Name
     - Type
     - Reset
     - Bits
   * - 0x000
     - CORE_ID
     - RO
     - 0x464C5401
     - identifier and version 1
   * - 0x004
     - CORE_STATUS
     - RO
     - see bits
     - bit 0 CORE_RESET: 1 while the slave refuses core-domain accesses


Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 14 4 11 39

   * - Offset
     - Name
     - Type
     - Reset
     - Bits
   * - 0x100
     - TOD_NS_LO
     - RO
     - 0
     - A nanoseconds 31:0; the read latches TOD_NS_HI and TOD_FRAC
   * - 0x104
     - TOD_NS_HI
     - RO
     - 0
     - latched nanoseconds 63:32
   * - 0x108
     - TOD_FRAC
     - RO
     - 0
     - latched fraction
   * - 0x110
     - TOD_INCR_NS
     - RW
     - 8
     - 7:0 staged increment, nanoseconds
   * - 0x114
     - TOD_INCR_FRAC
     - RW
     - 0x23555555
     - staged increment, fraction
   * - 0x118
     - TOD_STEP_LO
     - RW
     - 0
     - staged step offset 31:0
   * - 0x11C
     - TOD_STEP_HI
     - RW
     - 0
     - staged step offset 63:32 (signed)
   * - 0x120
     - TOD_CTRL
     - WO
     - 0
     - bit 0 STEP: apply the staged step; bit 1 RATE: apply the staged increment
   * - 0x124
     - TOD_STATUS
     - RO
     - 0
     - 1:0 epoch of A; bit 4 STEP_PENDING; bit 5 GUARD (guard time running)
   * - 0x128
     - TOD_GUARD
     - RW
     - 131072
     - guard time after a step, clk cycles
   * - 0x130
     - PPS_NS_LO
     - RO
     - 0
     - capture nanoseconds 31:0; the read latches PPS_NS_HI and PPS_FRAC
   * - 0x134
     - PPS_NS_HI
     - RO
     - 0
     - latched capture nanoseconds 63:32
   * - 0x138
     - PPS_FRAC
     - RO
     - 0
     - latched capture fraction
   * - 0x13C
     - PPS_COUNT
     - RO
     - 0
     - number of 1PPS captures, wraps
   * - 0x140
     - IRQ_STATUS
     - W1C
     - 0
     - 3:0 port interrupts (read only, the level of each ``irq_port``); bit 8 PPS: a capture; bit 9 STEP: a step applied
   * - 0x144
     - IRQ_ENABLE
     - RW
     - 0
     - same bits; ``irq`` is the OR of enabled status bits


The staged increment takes effect in the cycle after the TOD_CTRL write with
RATE set. A TOD_CTRL write with STEP set applies the staged offset in the
cycle after the write, or holds it while the guard runs. A step shows in A
and in the epoch in one cycle. Until then STEP_PENDING is 1. GUARD is 1 for
the TOD_GUARD cycles from the cycle in which the step shows, and a held step
shows in A TOD_GUARD + 1 cycles after the step before it. While STEP_PENDING
is 1, a write to TOD_STEP_LO or TOD_STEP_HI and a TOD_CTRL write with STEP set
complete with SLVERR and no effect, the RATE bit of that write included, so
the pending step keeps the offset that it had. Otherwise a write with both
bits set applies the rate at once and the step as above. The guard is loaded
from TOD_GUARD at each step, so a change of TOD_GUARD takes effect from the
next step, and 0 means no guard.

``irq`` is registered in the aclk domain. It falls at the first aclk edge
that sees the core block flag and stays 0 while the core domain is in reset.
An AXI reset clears ``irq`` with the slave's flip-flops, and ``irq`` follows
the enabled status bits again from the first aclk edge after their release.
A status event wins over a clearing write of its bit in the same cycle.

Port registers
~~~~~~~~~~~~~~

Offsets are within the port's window.

.. list-table::
   :header-rows: 1
   :widths: 6 14 4 10 40

   * - Offset
     - Name
     - Type
     - Reset
     - Bits
   * - 0x000
     - PORT_INFO
     - RO
     - see bits
     - 1:0 ``port_id``; 11:8 STREAMS; bit 12 reads 1 (STATS_PAIR is present)
   * - 0x004
     - PORT_CTRL
     - RW
     - 0
     - bit 0 TX_EN; bit 1 RX_EN; bit 2 HIST_RC: histogram reads clear the bin; bit 3 STATS_PAIR: SUM reads return the sum of the last COUNT read
   * - 0x008
     - PORT_STATUS
     - RO
     - 0
     - bit 0 HIST_READY; bit 1 TX locked; bit 2 RX locked (each 1 from the 2nd cycle after the first ``sof`` with ``valid`` on ``txi`` or ``rxi``)
   * - 0x00C
     - TX_TAG
     - RW
     - 0
     - 8:0 tag sent in the ID
   * - 0x010
     - RX_TAG
     - RW
     - 0
     - 8:0 tag expected in the ID
   * - 0x014
     - HIST_BASE
     - RW
     - 0
     - 4:0 latency shift before binning
   * - 0x018
     - IRQ_STATUS
     - W1C
     - 0
     - bit 0 CRC, 1 TAG, 2 ID errors; bit 3 sequence event (gap, late, duplicate or resync); bit 4 exclusion (epoch or range); bit 5 HIST_SATURATED
   * - 0x01C
     - IRQ_ENABLE
     - RW
     - 0
     - same bits; ``irq_port`` is the registered OR of enabled status bits and follows them one cycle later
   * - 0x020
     - CRC_ERRORS
     - RO
     - 0
     - 32-bit saturating counter
   * - 0x024
     - TAG_ERRORS
     - RO
     - 0
     - 32-bit saturating counter
   * - 0x028
     - ID_ERRORS
     - RO
     - 0
     - 32-bit saturating counter
   * - 0x02C
     - STATS_CLEAR
     - WO
     - 0
     - 7:0 clear these streams; bit 8 clear the three error counters
   * - 0x040
     - TX_PLACE[p]
     - RW
     - 0
     - p = 0..14 at 0x040 + 4p; bit 0 enable, 6:4 stream, 15:8 offset
   * - 0x080
     - RX_PLACE[p]
     - RW
     - 0
     - p = 0..14 at 0x080 + 4p; bit 0 enable, 15:8 offset
   * - 0x0C0
     - TX_SEQ[s]
     - RW
     - 0
     - s = 0..STREAMS-1 at 0x0C0 + 4s: the number of the next signature of stream s
   * - 0x100
     - stream block
     - RO
     - see below
     - s = 0..STREAMS-1 at 0x100 + 0x40 s
   * - 0x1000
     - LAT_HIST[i]
     - RW
     - 0
     - i = {stream, bin}, 0..511 at 0x1000 + 4i
   * - 0x1800
     - DV_HIST[i]
     - RW
     - 0
     - 0..511 at 0x1800 + 4i


A write to TX_PLACE or RX_PLACE completes with SLVERR and no effect when the
offset is above 224, when the stream is not below STREAMS, or when the entry
is enabled and its 16 bytes overlap those of another enabled entry of the same
table. A write with the enable clear is always accepted and stored as
written. RX_PLACE has no stream field, and its bits 6:4 are ignored. Stream numbers at or above
STREAMS, and offsets of the stream blocks and TX_SEQ beyond them, are not
mapped.

Stream block
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 46

   * - Offset
     - Name
     - Reset
     - Contents
   * - 0x00
     - LAT_COUNT
     - 0
     - latencies recorded, saturating
   * - 0x04
     - LAT_MIN
     - 0xFFFFFFFF
     - smallest latency, ns
   * - 0x08
     - LAT_MAX
     - 0
     - largest latency, ns
   * - 0x0C
     - LAT_SUM_LO
     - 0
     - sum of latencies 31:0; the read latches 63:32
   * - 0x10
     - LAT_SUM_HI
     - 0
     - the latched upper half
   * - 0x14
     - DV_COUNT
     - 0
     - delay variations recorded, saturating
   * - 0x18
     - DV_MIN
     - 0x7FFFFFFF
     - smallest delay variation, signed
   * - 0x1C
     - DV_MAX
     - 0x80000000
     - largest delay variation, signed
   * - 0x20
     - DV_SUM_LO
     - 0
     - signed sum 31:0; the read latches 63:32
   * - 0x24
     - DV_SUM_HI
     - 0
     - the latched upper half
   * - 0x28
     - SEQ_LOST
     - 0
     - numbers missing, 32 bits, saturating
   * - 0x2C
     - SEQ_LATE
     - 0
     - late arrivals, 16 bits, saturating
   * - 0x30
     - SEQ_DUP
     - 0
     - duplicates, 16 bits, saturating
   * - 0x34
     - SEQ_RESYNC
     - 0
     - resynchronizations, 16 bits, saturating
   * - 0x38
     - EPOCH_EXCL
     - 0
     - signatures excluded by epoch, 16 bits
   * - 0x3C
     - RANGE_EXCL
     - 0
     - signatures excluded by range, 16 bits


The port has one upper-half latch. A read of any ``*_SUM_LO`` loads it with
the upper half of the same sum in the same cycle, and a read of any
``*_SUM_HI`` returns it.

The port also has one pair latch, which holds a 64-bit sum, the stream and
kind (LAT or DV) that the sum belongs to, and a valid flag. While STATS_PAIR
is set, a LAT_COUNT read that completes OKAY loads the latch with LAT_SUM of
the same stream, taken in the same cycle as the count it returns, and a
DV_COUNT read does the same with DV_SUM. The COUNT read leaves the upper-half
latch alone. A following ``*_SUM_LO`` or ``*_SUM_HI`` read of that stream and
kind returns the low or the high half of the pair latch and loads nothing, so
repeated reads give the same values until the next COUNT read. Such a
``*_SUM_LO`` read is answered from the latch without waiting for the
statistics multiplexer. Every other SUM read is answered as with STATS_PAIR
clear. We keep the pair latch invalid while STATS_PAIR is clear, so after
STATS_PAIR is set it waits for the next COUNT read. A COUNT read with
STATS_PAIR clear, a COUNT read that completes with SLVERR and a write to a
stream block load nothing.

Histogram access
~~~~~~~~~~~~~~~~

A read of a bin returns its value. With HIST_RC set, the same operation also
writes 0, so the bin holds exactly the updates that entered after it. A write
of a bin sets its value, and later updates count on from there. While
HIST_READY is 0, every histogram access completes with SLVERR and no effect.

Words that no update reaches (streams at or above STREAMS, and delay
variation bins 64 to 127 at 128 bins per stream) are cleared after reset and
can be read and written like any other bin.

A write to a stream block is ignored and answered OKAY. An access to the block
of a stream at or above STREAMS completes with SLVERR. A ``*_SUM_HI`` read
that the pair latch does not answer reads 0 until the first ``*_SUM_LO`` read
after reset. STATS_CLEAR ignores the bits of streams at or above STREAMS.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 33 45

   * - Case
     - Outcome
   * - histogram read or read-and-clear against updates of that bin
     - Ordered by entry into the bank pipeline. The value includes every update that entered before it and none after; with HIST_RC the cleared value plus the later value equals the updates sent. The exact split during traffic is free.
   * - histogram write against updates
     - The write sets the value; updates that entered after it count on from it.
   * - HIST_BASE write against updates
     - Every signature that completes after the write's response is binned with the new shift. One in the RX pipeline at the write may use either value.
   * - statistics read against an update
     - The value before or after the update; the order is free. LO and the latched HI belong to one cycle. With STATS_PAIR set, a COUNT read and the SUM reads of its stream and kind that follow it belong to one cycle too.
   * - SUM read after a COUNT read of another stream or of the other kind, STATS_PAIR set
     - Answered as with STATS_PAIR clear. SUM_LO returns the live low half and loads the upper-half latch, and SUM_HI returns the upper-half latch. The pair latch keeps its contents and tag.
   * - STATS_PAIR changed between the COUNT read and the SUM reads
     - Clearing STATS_PAIR invalidates the pair latch, and setting it again leaves the latch invalid until the next COUNT read. A COUNT read made with STATS_PAIR clear loads nothing. In each case the SUM reads are answered as with STATS_PAIR clear.
   * - STATS_CLEAR between the COUNT read and the SUM reads
     - The pair latch is not touched, so the SUM reads return the sum that belongs to the count already read, both from before the clear. A clear in the cycle of the COUNT read leaves the latch with the sum that belongs to the returned count.
   * - core reset between the COUNT read and the SUM reads
     - The pair latch is invalid with contents 0 and STATS_PAIR is 0, so the SUM reads are answered as with STATS_PAIR clear.
   * - STATS_CLEAR against an update
     - The update is applied after the clear.
   * - placement write during traffic
     - Takes effect at the next ``sof`` of its direction; the frame under way is unchanged.
   * - TX_SEQ write against a signature of that stream
     - The signature built in the same cycle uses the old number; the next uses the written one.
   * - TX_TAG write during traffic
     - Not shadowed: the next signature built after the write carries the new tag.
   * - event against a clearing write of its IRQ_STATUS bit
     - The event wins and the bit stays set.
   * - step or rate write against stamps in flight
     - Applied at one counter cycle; every stamp and arrival time uses the time of its own pin cycle, so both stay exact. Signatures that cross a step are excluded by epoch.
   * - step during the guard
     - Held as STEP_PENDING, and shown in A TOD_GUARD + 1 cycles after the step before it. A second step is refused while it is held.
   * - read and write on the AXI bus at once
     - The kind not served last goes first.
   * - core reset during a transfer between aclk and clk
     - See the specification, Resets. A transfer that had reached the aclk side as a response before the block flag completes as answered; every later one completes with SLVERR.
   * - AXI reset during a transfer
     - The clk side completes a captured request whole and drops the response; an uncaptured one never reaches the core. Every READY and VALID output of the slave is 0 from the cycle in which ``s_axi_aresetn`` falls until the slave's flip-flops are released.
   * - access in the first cycle after a reset ends
     - Core reset: the slave forwards from the first aclk edge that sees the block flag clear; histogram accesses fail until HIST_READY. AXI reset: the slave accepts from the first aclk edge after the AXI block flag clears at which the clk side is idle.

