Fronthaul latency tester core: specification
============================================

The core measures the latency of four CPRI option 7 links. Each port inserts
16-byte signatures into the IQ payload of its transmit stream, finds
signatures in its receive stream, and keeps per-stream latency and
delay-variation statistics in flip-flops and in two histogram SRAMs. The top
level keeps the PTP time of day, broadcasts it to the ports and gives software
an AXI4-Lite register interface. A 274-bit capture stream from the capture
engine passes through the core from west to east.

Ports, registers and the outcome of colliding requests are given in the
interface specification. This document gives the function, the timing of the
time base, the resets, and the physical plan.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 10 14 47

   * - Level
     - Instances
     - Contents
   * - fhlt_core
     - top
     - time of day, AXI4-Lite slave, register fabric, reset and 1PPS synchronizers, time bus, the four partitions
   * - fhlt_port
     - ``u_port0`` to ``u_port3``
     - everything of one CPRI port: TX path, RX path, statistics, two histogram banks, pass-through station, register block


``fhlt_port`` is hardened once and placed four times. Its parameter
``STREAMS`` (streams per port, 4 to 8) is 4, which brings the partition
nearest its planned size (22,782 cells at synthesis against 26,973 at 8
streams, in the run record on partition size). A port therefore keeps 4
streams with 128 bins each. The port number comes from the ``port_id``
input, which the top ties to 0 to 3.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 9 14 10 41

   * - Clock
     - Source port
     - Period
     - Use
   * - clk
     - ``clk``
     - 8.138 ns
     - CPRI word clock, every register but the AXI4-Lite slave
   * - aclk
     - ``s_axi_aclk``
     - 16.276 ns
     - AXI4-Lite slave; synchronous to clk, its rising edges on every second clk edge


In the ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at
50 MHz. ``pps_in`` is asynchronous. Transfers between clk and aclk are ordinary
synchronous paths of one clk period, so no synchronizer stands between them.

Data format
-----------

A port carries one 64-bit word per clk cycle with ``valid`` and ``sof``
(start of frame, asserted with word 0). Byte lane *j* of a word is bits
``[8j+7:8j]``. A basic frame is 32 valid words: words 0 and 1 carry the
control word and words 2 to 31 the 240-byte IQ payload. Payload byte *b* is
lane ``b mod 8`` of word ``2 + b div 8``.

Frame tracker
~~~~~~~~~~~~~

Each direction has its own word counter. ``sof`` with ``valid`` sets it to 0.
Each further valid word advances it, and after 31 it wraps to 0, so a frame is
assumed every 32 valid words until the next ``sof``. Words with ``valid`` low
do not count and pass unchanged. A ``sof`` on a word with ``valid`` low is
ignored. A direction is locked from its first ``sof`` after reset. Nothing is
inserted or extracted before then.

Signature
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 7 68

   * - Bytes
     - Field (multi-byte fields are sent most significant byte first)
   * - 0-1
     - ID: bits 15:14 time epoch, 13:12 sending port, 11:9 stream, 8:0 software tag
   * - 2-5
     - sequence number of the stream, 32 bits
   * - 6-13
     - PTP time in ns at which the word holding byte 0 is on the ``txo`` pins, 64 bits
   * - 14-15
     - CRC-16/CCITT-FALSE over bytes 0-13 (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR)


For example, the ID of stream 5, port 2, epoch 1 and tag 0x0A5 is 0x6AA5.
The CRC of the ASCII string ``123456789`` is 0x29B1.

Transmit path
-------------

The TX path is a fixed pipeline of exactly 5 cycles: a word on the ``txi``
pins in cycle *c* is on the ``txo`` pins in cycle *c* + 5, with ``valid`` and
``sof`` delayed alike. The requirement allows 7. Bytes that no signature
covers pass unchanged.

Placements
~~~~~~~~~~

The TX placement table has 15 entries, each with an enable, a stream and a
byte offset (0 to 224) in the payload. A stream may own several placements,
so every payload slot of a frame can carry a signature. The register block
refuses a placement that leaves the payload or overlaps another enabled one,
so at most two signatures share a word: one that ends and one that starts.

The table and ``TX_EN`` are copied into a shadow at each ``sof`` and the
shadow is used for that whole frame. A write therefore takes effect at the
first ``sof`` after it.

Signatures of one frame
~~~~~~~~~~~~~~~~~~~~~~~

Each enabled placement of a locked frame inserts one signature when its first
word passes. Its sequence number is ``TX_SEQ`` of its stream, which then
advances by one, so placements of one stream number their signatures in
payload order. The stamp is the pin time (see Time base) of the cycle in which
the word holding byte 0 is on the ``txo`` pins, and the epoch is that of the
same cycle. A frame cut short by an early ``sof`` ends the signatures that are
under way. Their bytes already sent stay and their sequence numbers count as
used.

Receive path
------------

The RX placement table has 15 entries with an enable and an offset, checked
like the TX table and shadowed at each RX ``sof`` together with ``RX_EN``.
For each enabled placement the extractor collects the 16 bytes over the two
or three words that they span and records the arrival time: the pin time of
the cycle in which the word holding byte 0 was on the ``rxi`` pins, and its
epoch. Signatures complete at least two cycles apart. A ``sof`` that cuts a
frame short drops the collections under way, and they are never checked.

Checks
~~~~~~

Each collected signature goes through these checks in order. The first that
fails counts in the named counter and ends the processing of that signature.

1. The CRC over bytes 0-13 equals bytes 14-15 (``CRC_ERRORS``).
2. The tag equals ``RX_TAG`` (``TAG_ERRORS``).
3. The stream is below ``STREAMS`` (``ID_ERRORS``).

The sending port is not checked.

Sequence
~~~~~~~~

Each stream keeps the next expected number *E*, a 32-bit window *W* of the
numbers just below *E* (bit *i* set when ``E - 1 - i`` has arrived) and a
valid flag. For an arriving number *N*, the distance ``d = N - E`` is taken
as a signed 32-bit number (serial-number arithmetic, so the wrap from
0xFFFFFFFF to 0 is in order).

.. list-table::
   :header-rows: 1
   :widths: 16 14 44

   * - Case
     - Outcome
     - State afterwards
   * - no valid state
     - first
     - E = N + 1, W = 1
   * - d = 0
     - in order
     - E = N + 1, W = (W << 1) | 1
   * - 1 <= d <= 1023
     - gap
     - ``SEQ_LOST`` += d; E = N + 1, W = (W << (d + 1)) | 1 (W = 1 once the shift reaches 32)
   * - -32 <= d <= -1, bit -d-1 clear
     - late
     - ``SEQ_LATE`` += 1, ``SEQ_LOST`` -= 1 (never below 0); set bit -d-1
   * - -32 <= d <= -1, bit -d-1 set
     - duplicate
     - ``SEQ_DUP`` += 1; no statistics
   * - any other d
     - resync
     - ``SEQ_RESYNC`` += 1; E = N + 1, W = 1


For example, arrivals 5, 6, 7, 6 end in a duplicate, while 5, 7, 6 end in a
late arrival that takes back the loss counted at 7. A far-end restart from 0
after 100,000 is a resync.

Latency and delay variation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signature that is not a duplicate goes on to the time checks.

1. Its epoch differs from the arrival epoch: ``EPOCH_EXCL`` += 1, the stream's
   delay variation restarts, and nothing else is recorded. The time was
   stepped while the signature was in flight.
2. The latency *L* = arrival - stamp (64 bits, two's complement) is negative
   or at least 2\ :sup:`32`: ``RANGE_EXCL`` += 1 and the delay variation
   restarts.
3. Otherwise *L* (32 bits) enters the latency statistics and the latency
   histogram. If the stream has a previous latency *P*, the delay variation
   *D* = *L* - *P*, saturated to a signed 32-bit value, enters the delay
   variation statistics and histogram. *L* becomes the previous latency.

Statistics
~~~~~~~~~~

Each stream has, in flip-flops: latency count, minimum, maximum and 64-bit
sum; delay variation count, signed minimum, signed maximum and signed 64-bit
sum; and the sequence and exclusion counters. Counts and counters saturate.
Sums wrap. ``STATS_CLEAR`` returns the chosen streams to their reset state,
sequence state and previous latency included. An update in the same cycle as
the clear is applied after it, so none is lost. Histogram bins are not
touched by ``STATS_CLEAR``. A signature's updates are in the statistics, the
counters and the bins at most 7 cycles after the ``rxi`` word that holds its
byte 15 (a bin update has entered the bank pipeline by then).

Release 1.2 adds paired statistics reads as an ECO. Software takes a stream's
mean latency as ``LAT_SUM`` / ``LAT_COUNT``, and because the two are read in
different cycles, under traffic they can come from different updates. With
``STATS_PAIR`` set, a ``LAT_COUNT`` or ``DV_COUNT`` read copies the 64-bit sum
of the same stream and kind, taken in the same cycle as the count, into the
port's pair latch, and the SUM reads that follow return that copy. The
register behaviour is given in the interface specification, sections Stream
block and Requests that meet. With ``STATS_PAIR`` clear the port behaves as in
release 1.1.

Histograms
~~~~~~~~~~

Each port has two banks of 512 32-bit words, one for latency and one for
delay variation. A word is addressed as {stream, bin}. With ``STREAMS`` from
5 to 8 a stream has 64 bins (6 bin bits). With 4 it has 128 (7 bits).

The latency bin is log-linear with *M* mantissa bits (*M* = 2 for 64 bins,
3 for 128). With ``v = L >> HIST_BASE``, values below 2\ :sup:`M+1` have
their own bin (bin = *v*). Above that, with *e* the position of the leading
one, bin = (e - M + 1) * 2\ :sup:`M` + the *M* bits below the leading one.
Values past the last bin count in the last bin. At 64 bins and
``HIST_BASE`` = 0, a latency of 1,000 ns (e = 9, next bits 11) lands in bin
35, and every latency from 2\ :sup:`17` ns counts in bin 63.

At 128 bins and ``HIST_BASE`` = 0, 1,000 ns lands in bin 63, 1,024 ns in bin
64, and every latency from 2\ :sup:`18` ns counts in bin 127.

The delay variation bin is the sign and the log of the magnitude, with a bin
for zero: 0 for *D* = 0, ``1 + floor(log2 D)`` (1 to 31) for positive *D* and
``32 + floor(log2 -D)`` (32 to 63) for negative *D*. So -1 is bin 32 and +1
is bin 1. At 128 bins per stream only the first 64 are used.

Bins saturate at 0xFFFFFFFF. An update that finds a bin saturated leaves it
and sets ``HIST_SATURATED``.

Each bank runs one read-modify-write operation per cycle through a four-stage
pipeline. An operation reads port A at cycle *t*, the data is captured at the
macro edge at *t* + 1, the forwarding select and the saturating increment
take *t* + 2, and port B writes at *t* + 3. The macro has no conflict
handling, so every operation compares its address with those of the three
operations issued before it and takes the youngest match's result in place of
the SRAM data. Software reads, read-and-clear and writes of a bin are
operations of the same pipeline, so a read includes every update that entered
before it and a read-and-clear loses none. An RX update always has the slot.
A software operation takes the first cycle with none, which comes at most one
cycle later.

After every core reset both banks are written with zero, one word a cycle,
for 512 cycles from the release. Until then ``HIST_READY`` is 0, and
histogram accesses complete with an error and no effect. The RX path discards
every signature whose first word is on ``rxi`` in the first 511 of those
cycles (at the top, before cycle *r* + 515): the RX path registers ``rxi``
before it starts a collection, so a first word on ``rxi`` in the clear's last
cycle is collected and its bin update reaches the bank after the clear.

Pass-through station
--------------------

The capture stream enters the west edge of ``u_port0`` (north half) and
``u_port2`` (south half) and leaves the east edge of ``u_port1`` and
``u_port3``. Each half is 137 data bits and a valid. Each partition holds one
register stage for it at its east edge, so the ``cap_out`` pins are driven by
a register. Data is registered only when valid is set, through a clock gate,
so the last valid data stays on the outputs while valid is low. Pin to pin,
``cap_in`` to ``cap_out``, is exactly 2 cycles (the requirement allows 5).
While the core domain is in reset the valid outputs are 0.

Time base
---------

The top keeps the time-of-day counter *A*: 64 bits of nanoseconds and a
32-bit fraction, with a 2-bit epoch. Every clk cycle *A* advances by the
increment, 8 ns and a 32-bit fraction. The reset value of the increment is
8 + 0x23555555 / 2\ :sup:`32` ns, the nominal 8.138020833 ns to within
0.01 ppm, and software trims it. *A* (c) is the counter value during cycle
*c*.

Consumers take the time at fixed offsets from *A*, so that TX stamps and RX
arrival times are exact across steps and rate changes:

.. list-table::
   :header-rows: 1
   :widths: 37 38

   * - Quantity
     - Value
   * - pin time of cycle *c*, P(c)
     - A(c - 4), with the epoch of A(c - 4)
   * - time bus at a partition's input pins
     - A(c - 1) during cycle *c*
   * - TX stamp
     - P(c) for the cycle *c* in which the word holding byte 0 is on ``txo``
   * - RX arrival time
     - P(c) for the cycle *c* in which that word was on ``rxi``
   * - software read of ``TOD_NS``
     - A at the cycle of the read
   * - 1PPS capture
     - A(s + 2) = P(s + 6), where ``pps_in`` is first sampled high at the clk edge that ends cycle *s*


A ``pps_in`` that is already high when the core reset ends counts as a
rising edge, and its captured time is free, because that first capture is not
the time of a 1PPS edge. Software discards the first capture after a core
reset unless ``pps_in`` was low at the release. A pulse counts once if it is
high for at least 3 clk cycles and low for at least 3 before the next.

The lead of four cycles is what the TX path needs to stamp a word from a
registered copy of the bus before it reaches the pins. The RX path keeps a
three-stage delay of the bus to get back to the pin time of its input. The
1PPS capture runs six cycles (48.83 ns) late, and software takes that off.

The counter starts from 0 at the core reset release. With *r* the cycle at
whose end ``rst_n`` is first sampled high, A(r + 3 + k) = k times the reset
increment for k >= 0, until software changes the rate or steps the time.

A step adds a signed 64-bit offset to the nanoseconds and advances the epoch
by one, both at one counter cycle, so every consumer sees it at the same
counter cycle. A rate change likewise takes effect at one counter cycle.

A TOD_CTRL write takes effect in a cycle no later than 16 clk cycles after
the AXI4-Lite write handshake has completed on both the address and the data
channel. The exact cycle depends on the bridge and is not part of this
specification, so a testbench finds it from the stamps that follow.

After a step the next step waits for the guard time ``TOD_GUARD`` (cycles,
reset value 131,072, that is 1.07 ms). ``GUARD`` is 1 for the ``TOD_GUARD``
cycles from the cycle in which the step shows in *A* and in the epoch. A step
requested within the guard is held with ``STEP_PENDING`` shown, and it shows
in *A* ``TOD_GUARD`` + 1 cycles after the step before it. The guard must be
longer than the longest link delay, so a signature can see at most one step
in flight and the 2-bit epoch can never come round to the same value. For
example, four steps of +1 us within 100 us of flight would otherwise bring the
epoch back to 0 and let a false 104 us latency into the statistics.

Resets
------

Each clock domain has its own active-low reset pin: ``rst_n`` for clk and
``s_axi_aresetn`` for aclk. Each pin passes a two-stage synchronizer in its
own domain, so both edges of every internal reset fall on a clock edge and
are timed like data in the other domain. Each reset is then used first as a
clocked block signal between the domains and only later to clear flip-flops.
In test mode the pins drive the resets directly.

Core reset alone
~~~~~~~~~~~~~~~~

1. ``rst_n`` falls. Two clk cycles later the core block flag is set. The clk
   side of the AXI4-Lite bridge then captures no request, and the aclk side
   reads the flag at its next edge.
2. From the edge on which the aclk side reads the flag, the slave answers
   every core-domain access itself with SLVERR, and forwards nothing. An
   access already forwarded completes with SLVERR, whatever the core answers
   later, and its request is withdrawn on that same edge. A response that
   arrives on that edge is dropped too. The request and response handshake
   is a level handshake, so nothing of it survives into the next transfer.
   The aclk-domain registers stay accessible, and reads answered by the slave
   with SLVERR return 0.
3. Four clk cycles after the flag, the core domain's flip-flops are cleared:
   the time of day, the top registers, and each partition through a
   registered copy of the core reset. TX and pass-through outputs are then
   not valid and RX input is ignored.
4. ``rst_n`` rises. Two cycles later the core reset is released, and the
   flag one cycle after it. From the first aclk edge that sees the flag clear,
   the slave forwards again. With *r* as in Time base, the partitions take the
   ``txi``, ``rxi`` and ``cap_in`` words from cycle *r* + 4 on and drop every
   earlier word. The histogram clear runs for the 512 cycles from *r* + 4,
   and ``HIST_READY`` is 1 from cycle *r* + 516.

A write that the core captured before the flag takes effect and is then
cleared by the reset. Its response is OKAY only if the slave took it at an
aclk edge before the one that first reads the flag.

A core reset restarts the time of day from 0 and the epoch from 0, so a
signature sent before the reset and received after it would give a wrong
latency that no check can tell. ``RX_EN`` is 0 after reset, and software must
set it only once the longest link delay has passed since the release (the
same time as ``TOD_GUARD``).

AXI4-Lite reset alone
~~~~~~~~~~~~~~~~~~~~~

``s_axi_aresetn`` falls and two aclk cycles later the AXI block flag is set.
The clk side then captures no new request. A request that it has already
captured is carried out whole, and its response is dropped. Two aclk cycles
after the flag the slave's flip-flops are cleared. Every ``READY`` and
``VALID`` output of the slave is 0 while ``s_axi_aresetn`` is low and while
the flag is set. The pin itself gates these outputs, so they fall in the same
cycle as the pin, as the AXI protocol requires of a slave in reset. After
``s_axi_aresetn`` rises, the slave's flip-flops are released at the third
aclk edge that samples it high, and the flag clears at the next edge. After
the release the slave starts a new transfer only once the clk side is idle.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 16 clk cycles and ``s_axi_aresetn`` for at
least 8 aclk cycles, with both clocks running. The core reset needs 2 cycles
of synchronizer, 1 for the flag, 4 from flag to clear and 1 for the copy into
the partitions, 8 in all, and the AXI reset 2 + 1 + 2 = 5 aclk cycles. The
minimum lengths double the first and add 3 aclk cycles to the second, so that
every flip-flop is held in reset for several cycles and a reset pulse that a
synchronizer samples one cycle late still clears everything. Both resets may be low together in any order.

Scan
----

Full scan with clock gating. Each partition has two chains on its
``scan_in[1:0]`` and ``scan_out[1:0]``, connected to the top's ``scan_in``
and ``scan_out`` bits 2p and 2p + 1 for ``u_portp``. The top has one chain
per clock domain: bit 8 for clk and bit 9 for aclk. Chains are stitched by
location in the flow. The clock gates' test enable is ``scan_en``, so all
clocks run in shift. No chain ends on the first stage of a synchronizer. The
SRAMs are not in the chains.

Floorplan
---------

The die is a rectangle of 2 x 2 partitions around a cross-shaped spine. The
bottom row is mirrored north-south (MX), so the port pins of every partition
face the die edge and every inner edge faces the horizontal arm of the spine.

.. code-block:: text

    north edge:   p0 pins                                  p1 pins
    +------------------------------------+  +------------------------------------+
    | u_port0 (R0)   TX / RX datapaths   |  | u_port1 (R0)                       |
    W cap_in_n ---------------> station -|->|-----------------------> station ---- E cap_out_n
    |                statistics          | v| statistics                         |
    | [SRAM lat]    gap     [SRAM dv]    | e| [SRAM lat]    gap     [SRAM dv]    |
    +------------------------------------+ r+------------------------------------+
    |  horizontal arm: time of day, register fabric, port links, H-tree on Metal5   |
    +------------------------------------+ a+------------------------------------+
    | [SRAM]        gap     [SRAM]       | r| u_port3 (MX)                       |
    W cap_in_s ---------------> station -|-m|-----------------------> station ---- E cap_out_s
    | u_port2 (MX)                       |  |                                    |
    +------------------------------------+  +------------------------------------+
    south edge:   p2 pins     clk, AXI4-Lite, irq, rst_n, pps_in, scan     p3 pins

Partition
~~~~~~~~~

The partition is 1,480 x 967.68 um. Its width is set by the two SRAMs side by
side along the inner edge (2 x 685.49 um) with the 90 um gap between them,
which carries the 156 inner-edge pins and the clock entry. Its height gives
54% utilization at the floorplan, counting cells and macros over the core:
761,956 um2 over a core 1,470.24 um wide needs 960.12 um of rows (254 rows of
3.78 um), and the core is inset 3.78 um from each edge. The SRAMs are flipped
(MX) so that their pin edge, the bottom edge of their LEF, faces north toward
the logic, and they keep 10 um of halo. The histogram pipelines sit on the
SRAMs' pin edge, and a hook moves each read capture flop onto its ``A_DOUT``
pin after global placement.

.. list-table::
   :header-rows: 1
   :widths: 20 5 50

   * - Pins
     - Edge
     - Placement
   * - ``txi``, ``txo``, ``rxi``
     - north
     - in the port order, 250 um kept free at each end for the top's pins beside the mirrored row
   * - ``cap_in``
     - west
     - each bit at the height of its ``cap_out`` bit
   * - ``cap_out``
     - east
     - mirrored to ``cap_in``
   * - inner group
     - south
     - in the SRAM gap; ``clk`` on the Metal4 track nearest the centre (x = 740.16 um)


Top
~~~

The top is 2 x 1,480 + 90 + 2 x 40 = 3,130 um wide and 2 x 967.68 + 170 +
2 x 40 = 2,185.36 um high. The vertical arm between the partition columns is
90 um wide and carries the clock trunk and the south control group (AXI4-Lite,
``irq``, ``rst_n``, ``pps_in``, scan), with the AXI4-Lite slave at its south
end. The horizontal arm is 170 um high and holds the time of day, the register
fabric and the four port links, each near the centre of its partition's inner
edge. A ring of standard-cell rows 40 um wide at the die edge holds the port
buffers and the antenna diodes of the partition pins. With 20 um, the two rows
above a north partition gave 600 um of row for about 665 um of buffers and
diodes, and global routing overflowed there (run record on the ring width). There are no other channels, so no plain channel is wider than the
limit of 40 um.

Routing layers
~~~~~~~~~~~~~~

Partition signals use Metal1 to Metal5. Top signals use Metal1 to TopMetal1,
and only in the spine and the ring, because the partitions block every layer
up to TopMetal1. TopMetal2 carries power only.

Clock tree
----------

The H-tree starts at the south ``clk`` pin, runs north in the vertical arm on
TopMetal1 to the spine centre, then west and east along the horizontal arm on
Metal5, and ends in short stubs to the four partition clock pins at the centre
of each inner edge. Its buffers are placed by script at fixed points, and the
tree builder builds only the nets below the taps. Because the tree is
symmetric, the four tap arrivals are meant to lie within 150 ps of each other
at both corners.

Each partition builds its own tree from its clock pin with a fanout of at most
8 (the Liberty limit). The SRAM clock pins hang from that tree about 0.2 ns
ahead of the registers' mean, which gives the read path (6.95 ns from the
clock to ``A_DOUT`` at the slow corner) a little time and keeps the skew
within the partition under 0.5 ns. The top's own registers hang from the spine centre with
their insertion matched to the mean insertion of the partitions' registers,
because port budgets count from the mean arrival at the top's registers while
most port paths start or end in a partition. The ``aclk`` tree is balanced to
the ``clk`` sinks that it talks to.

.. list-table::
   :header-rows: 1
   :widths: 35 8

   * - Limit
     - Value
   * - tap arrivals, spread at each corner
     - 150 ps
   * - insertion to any register
     - 4.6 ns
   * - skew within a partition
     - 0.5 ns
   * - skew flat
     - 0.8 ns


Power
-----

Each partition has Metal1 rails under the rows and TopMetal1 straps (4 um wide
at a 50 um pitch), and its supply pins are on TopMetal1. Metal5 straps cross
the SRAM supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4) in a
macro grid. The top has TopMetal2 straps 4 um wide and 6 um apart over the
whole die. No TopMetal2 line is wider than 5 um, so the kit rule TM2.bR never
applies. The top joins the partitions' TopMetal1 pins from TopMetal2. The
static IR drop limit of 2.5% per rail is shared as 1.5% inside a partition
and 1.0% in the top grid, because the drops of the two levels add.

Port budgets
------------

The top's budgets are the requirements'. They count from the mean clock
arrival at the registers. The partition's budgets follow from them, with
0.4 ns for the port buffer in the ring and up to 40 um of channel (0.11 ns
measured at placement).

.. list-table::
   :header-rows: 1
   :widths: 31 6 14 34

   * - Pins
     - Edge
     - Delay (ns)
     - Derivation
   * - ``txi_*``
     - north
     - input 3.7
     - top 3.3 + 0.4
   * - ``rxi_*``
     - north
     - input 3.3
     - top 2.9 + 0.4
   * - ``txo_*``
     - north
     - output 3.3
     - top 2.9 + 0.4
   * - ``cap_in_*``
     - west
     - input 4.8
     - top 4.4 + 0.4 at ``u_port0`` and ``u_port2``; from a neighbour's station it arrives by 3.4
   * - ``cap_out_*``
     - east
     - output 4.8
     - top 4.4 + 0.4 at ``u_port1`` and ``u_port3``
   * - inner-edge inputs
     - south
     - input 3.0
     - a port link register in the top, clock to output and up to 800 um of spine (0.96 measured)
   * - inner-edge outputs
     - south
     - output 3.0
     - into a port link register


For example, the station-to-station path across the arm takes the neighbour's
3.09 ns to its ``cap_out`` pin, 0.3 ns of channel and the crossing of the
partition to its own station, about 6.5 ns of the 7.89 ns that a cycle leaves
after uncertainty. All minimum delays are 0. In the shift mode the same
delays hold against the 20 ns clock, and the top's scan pins have 4.0 ns,
``scan_en`` and ``test_mode`` 1.0 ns because they are static while a pattern
shifts.
