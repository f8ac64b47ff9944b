Fronthaul latency tester core: verification
===========================================

The top-level testbench ``fhlt_tb`` drives ``fhlt_core`` through its pins only
and compares everything that comes out with a reference model,
``fhlt_model_pkg``. The model is written from the specification and the
interface specification alone, so a disagreement points either at the design
or at a reading of the documents. The bench has twelve runs, selected with
``+test=NAME``. Each run takes some tens of thousands to a few hundred
thousand clk cycles and ends with ``BENCH PASS`` or ``BENCH FAIL``.

How the bench works
-------------------

At the start of every run the bench reads ``PORT_INFO`` of port 0 and takes
STREAMS from bits 11:8. A value outside 4 to 8 ends the run with
``BENCH FAIL``, and the other three ports must report the same value. The
model then uses that number of streams and 64 bins per stream above 4
streams, 128 at 4. Nothing in the bench or the model is fixed to one value,
so the same bench runs on a partition built with any STREAMS from 4 to 8.

Every input changes and every output is judged at the falling edge of clk,
so nothing races the design's rising edges. ``s_axi_aclk`` rises on every
second rising edge of clk. The AXI4-Lite master changes its signals just
after a rising edge of ``s_axi_aclk`` and samples ``READY`` and ``VALID``
just before the next one. All transfers run in one process, so the master
and the register checks exist once in the generated code.

Each port has a frame generator on ``txi`` and a source on ``rxi``. The
generator sends 32-word frames with optional valid gaps, frames cut short by
an early ``sof``, frames without ``sof`` and ``sof`` noise on idle words. The
RX source is either idle, a loop from the ``txo`` pins of any port with a
fixed delay of 1 to 255 cycles, or a queue of crafted frames. Crafted frames
carry signatures with chosen IDs, sequence numbers, latencies and epochs, and
with a good or a broken CRC.

The model follows the words that the bench drives. For TX it predicts every
``txo`` word bit for bit, including the words with ``valid`` low, five cycles
after the ``txi`` word. For RX it collects the signatures from the words on
``rxi`` and runs the checks, the sequence cases, the exclusions, the
statistics and both histogram banks. Register reads are compared with the
model's value when the design is quiet. Runs end by reading every statistic
of every stream that saw traffic, one idle stream per port, every histogram
bin that the model holds as non-zero and a sample of the empty ones.

Time base
~~~~~~~~~

The model keeps the time of day as segments, with A(r + 3 + k) = k times the
reset increment after a core reset released in cycle r. A stamp on ``txo`` in
cycle c must equal A(c - 4), and an arrival on ``rxi`` in cycle c uses
A(c - 4) as well. A TOD_CTRL write opens a window of candidate cycles, from
the first cycle after the handshake of both the address and the data channel
to 16 cycles later. A held step gets the window from G to G + 2 cycles after
the step before it, with G the value of TOD_GUARD. Every stamp that follows
removes the candidates that predict a different word, and RX records wait
until the remaining candidates agree on their arrival time. A window that ends
with no candidate fails the run.

To find the change cycle exactly, the ``time`` and ``reset_axi`` runs keep a
stamp on the pins in every cycle. Ports 0 and 2 send signatures starting in
the even payload words and ports 1 and 3 in the odd ones, and the frames of
ports 2 and 3 lag by 16 words so that the control words are covered too. Rate
trims in these runs change the increment by at least 0.125 ns so that a few
stamps settle the cycle.

Requests that meet in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A statistics read during traffic must return a value that the model held
between 32 cycles before the read started and its response. A read of a
``*_SUM_LO`` register and the following ``*_SUM_HI`` must form one 64-bit
value of that window. A STATS_CLEAR during traffic may fall before any
record that completes between 32 cycles before the write starts and its
response. The model keeps one cleared state per possible cut, with the
histogram corrections and interrupt bits that the cut implies, and the
read-out picks the cut whose sixteen registers all match. Histogram writes
and reads next to updates are checked against the same kind of window.

For the STATS_PAIR runs the bench keeps every (count, sum) state that the
model holds for the stream and kind being read, from 32 cycles before the
COUNT read until the last SUM read. With STATS_PAIR set, the count and the
64-bit sum that follow it must be one of these states, held within the
window of the COUNT read. With STATS_PAIR clear, the count must fall in the
window of its own read and the sum in the window of the SUM_LO read, as
above. We count a sequence as moved when the model had already left the
count's state at least 32 cycles before the SUM_LO read started, and no
state held during the SUM_LO window has the count's sum. A release 1.1 read
of such a sequence cannot return the sum of the count.

Runs
----

Most runs drive all four ports at once, because a mutant or a fault sits in
one instance of the partition and a feature checked on one port says nothing
about the other three.

.. list-table::
   :header-rows: 1
   :widths: 12 66 18

   * - Run
     - What it checks
     - Findings
   * - workload
     - 15 signatures per frame on every port, looped to the next port with a
       fixed delay, for 120 frames, then 14 at random unaligned offsets for
       60 frames. Stamps, statistics and histograms against the model. Port 0
       puts every placement on its last stream, so one bin takes hits 2 and 3
       cycles apart. Prints the figures below.
     - DR-01 (spacings 2 and 3)
   * - random
     - Three rounds of random tables, streams, tags, HIST_BASE, loop mapping
       and delays, valid gaps, cut frames, frames without ``sof``. A
       placement write while a frame is under way takes effect at the next
       ``sof``. STATS_CLEAR during traffic and while idle, with random masks
       that include bits at or above STREAMS, the error counters included.
     - DR-01
   * - errors
     - On every port: frames whose ``sof`` finds RX_EN low are ignored. Check
       order CRC, tag, stream, with counts that differ between the counters
       and between the ports. Every stream field from 0 to 7 with a random
       port field, so streams 4 to 7 count as ID errors at STREAMS = 4.
       Sequences 5, 6, 7, 6 (duplicate), 5, 7, 6 (late), a restart from 0
       after 100,000, gaps of 1023 and 1024, distances -32 and -33, and a
       duplicate and a late arrival at distance -32 on every stream. Epoch
       and range exclusions, saturated delay variation, interrupts and
       ``irq``. STATS_CLEAR bits at or above STREAMS change nothing. The
       32-bit wrap through the TX path after a TX_SEQ write. Refused
       placements (overlap by one byte, offsets 225 and 255, a TX entry of a
       stream at or above STREAMS) have no effect, disabled entries are
       stored as written, even beyond the payload, and the RX table ignores
       the stream field.
     - DR-10, DR-11
   * - time
     - Three rate trims found from the stamps, steps of +1 us, -3 us and past
       2\ :sup:`32` ns with signatures in flight, STEP_PENDING and its
       refusals, the held step applied after the guard, four step requests in
       one flight with a guard of 600 cycles (one applied, one held, two
       refused), and four unguarded steps that bring the epoch round. A rate
       and a step in one write, TOD_NS, the 1PPS capture A(s + 2) and
       PPS_COUNT, which a burst of 4,100 short pulses takes through bit 12.
       Then the held step at the guard's end: a step and a guard of 151 or
       152 cycles, a second step written inside the guard, and one access
       that lands in a chosen clk cycle from 4 before to 5 after the first
       cycle past the guard, a TOD_STATUS read or a TOD_STEP_LO, TOD_STEP_HI
       or TOD_CTRL STEP write, 40 repetitions in all. A read must show the
       epoch, STEP_PENDING and GUARD of its cycle, and a write must complete
       with SLVERR and no effect while STEP_PENDING is 1 and with OKAY and
       effect after. The same accesses follow an unheld step as early as the
       bridge allows.
     - DR-06, SR-4
   * - hist
     - Every bin of port 0 and a sample of the others read 0 after power-up,
       and words that no update reaches keep what is written. Every port
       sends one stream to the next with a delay of 140 to 170 cycles, which
       puts the peak latency bin in the upper half at 128 bins.
       Read-and-clear of each port's peak bin and of its delay-variation bin
       0 twelve times at full rate, with the values adding up to the updates
       sent. Writes of the hot bin between updates (spacing 1), random
       offsets (spacings 2 and 3). Crafted signatures on every port reach
       every latency bin once and the clamp above the last, every
       delay-variation bin (steps of plus and minus 2\ :sup:`k` and both
       saturations) and seven values of HIST_BASE. Saturation of each bank
       on its own and HIST_SATURATED, and a written bin that counts on. After
       a core reset, accesses fail until HIST_READY, signatures are
       discarded, and every word that held a count reads 0.
     - DR-01, DR-02, DR-03, SR-3
   * - regs
     - Every word of the AXI and top ranges and of the first kilobyte of port
       0, so TX_SEQ and the stream blocks of streams at or above STREAMS are
       walked too, the edges of every range of the other ports and of the
       unmapped space. All-ones writes into every register and on both sides
       of the last mapped stream, strobes other than 0xF, the ignored low
       address bits, a read and a write on one edge after a read and after a
       write, the sum latch, and reads and writes during looped traffic.
     - DR-09
   * - passthrough
     - Both capture halves with random valid patterns, long stretches with
       valid low, TX words with TX_EN low, two core resets during traffic.
     - DR-04 (latency only)
   * - reset_core
     - Core reset in mid-traffic, then every register at its reset value and
       stamps from A(r + 3 + k). Frames without ``sof`` after the reset leave
       the TX words unchanged, extract nothing and leave both trackers
       unlocked. Core reset in each of 26 cycles of a read of TOD_GUARD and
       of a write of TX_TAG: the transfer completes with OKAY and correct
       data or with SLVERR, CORE_STATUS reads 1, a core access is refused and
       a status read behind it completes, and an access in the first aclk
       cycle after the release completes. ``irq`` falls during the reset,
       and a ``pps_in`` that is high when the reset ends counts as an edge.
     - DR-05, SR-1, SR-2, SR-3
   * - reset_axi
     - AXI reset in each of 16 cycles of a write of TOD_INCR_NS or
       TOD_INCR_FRAC during looped traffic: the register holds the old or the
       new value, never a mix, and the stamps after RATE follow the value
       read back. The same for reads. AXI reset in each of 16 cycles of a
       read-and-clear of a bin, over the four ports in turn: the bin is
       either cleared or left as it was, and a read answered OKAY returns
       the old value and has cleared the bin. AXI reset in each of the first
       four cycles of a read or write response that the master holds with
       ``RREADY`` or ``BREADY`` low, falling in the high and in the low half
       of an aclk cycle, after which the write reads back its new value. The
       first transfer after the release completes, and the first read and
       write pair after it serves the write first.
     - SR-1
   * - reset_both
     - From random register contents, bins and traffic: ``rst_n`` low for
       exactly 16 clk cycles, ``s_axi_aresetn`` low for exactly 8 aclk
       cycles, each alone, overlapping in both orders and together. Reset
       values, empty bins and normal traffic afterwards.
     - SR-1, SR-3
   * - pair
     - STATS_PAIR set on every port under the traffic of ``workload``.
       Crafted signatures first put every latency sum just below
       2\ :sup:`32` and every delay-variation sum at -1, so that the upper
       halves change during the reads. 48 sequences read COUNT, then SUM_LO
       and SUM_HI in either order and again, for LAT and DV of the streams
       that each port receives. Half of them wait 40 cycles before the sum,
       and some read another stream's or kind's sum in between. Then, from
       crafted signatures with exact values, PORT_INFO bit 12, PORT_CTRL
       bit 3 and the meeting cases of the interface specification: SUM
       reads of another stream or kind, a COUNT read of another stream,
       STATS_PAIR cleared or set again, STATS_CLEAR before the sum and on
       the AXI edge of the COUNT read in both serving orders, a refused
       COUNT read, writes to a stream block, and a core reset, after which
       every stream reads its reset values.
     -
   * - pair_off
     - The same traffic with STATS_PAIR clear, 36 sequences without the
       repeats. COUNT and the sum must each fall in their own window, and
       at least one sequence must take them from different updates. Then,
       from crafted signatures, SUM_LO returns the live sum and loads the
       upper-half latch, and COUNT reads made with STATS_PAIR clear leave
       nothing that a SUM read after setting STATS_PAIR returns.
     -

DR-04, DR-07, DR-08 and DR-12 concern timing and the floorplan and are not
bench items. The ``passthrough`` run only shows the 2-cycle pin-to-pin
latency that DR-04 relies on. At STREAMS = 4 the ID errors of DR-10 are
reached, and the run checks that signatures of streams 4 to 7 count in
ID_ERRORS and never reach the statistics or bins of streams 0 to 3, which
their low two bits would address. At STREAMS = 8 the same run checks that
stream 7 is accepted.

In the held-step sequence of ``time``, an access reaches the top registers 4
clk cycles after its AXI handshake. The run measures this once from a
TOD_NS_LO read, whose value is A of the cycle in which it was sampled, and
takes the same for writes. Accesses start on aclk edges, so the two guard
lengths reach both clk cycles of an aclk period. After an unheld step the
first access lands 13 cycles after the step at the earliest, so the cycles
between an unheld STEP write and its step are not reached from the pins.

A SUM_LO read that the pair latch answers skips the wait for the statistics
multiplexer. The pins do not show this: every stream block read takes 20
clk cycles from the master's first drive to the response, with the latch or
without it, so the STATS_PAIR runs judge values only. The register bus
carries one request at a time, so no access puts a STATS_CLEAR into the
cycle of a COUNT read. The ``pair`` run offers the two on one AXI edge
instead, in both serving orders, and checks that the sum belongs to the
count that was returned.

Every run also checks the TX path and the capture stream in every cycle.
Around a core reset, ``txo_valid`` and ``irq`` must be 0 from 10 cycles after
``rst_n`` is first sampled low to 4 cycles after it is sampled high, and both
capture valid outputs to 1 cycle after. Every ``READY`` and ``VALID`` output
of the AXI4-Lite slave must be 0 whenever ``s_axi_aresetn`` is low. The bench
samples them a quarter clk period after each clk edge, so the half aclk cycle
in which the pin falls is judged as well, and a failure names the output.

Figures
-------

======================= ====================================================
Figure                  Meaning
======================= ====================================================
signatures_per_frame    Lowest over the four ports of LAT_COUNT summed over
                        the streams, divided by the frames received, after
                        the 15-signature part of ``workload``
updates_lost            Signatures inserted on all ports minus LAT_COUNT
                        summed over all ports and streams, end of
                        ``workload``
tx_latency_cycles       Cycles from a marked word on ``txi`` to ``txo``,
                        largest over the ports, every run
passthrough_cycles      Cycles from a marked word on ``cap_in`` to
                        ``cap_out``, largest over both halves, every run
======================= ====================================================

Readings of the specification
-----------------------------

The documents leave some points open. The model takes the reading below, and
a design that takes another one fails the named run.

========================================== ==================================================
Point                                      Reading in the model
========================================== ==================================================
15 signatures per frame                    They fill the payload exactly (offsets 0, 16 to
                                           224), so unaligned offsets and shared words only
                                           exist with 14 or fewer
Frame assumed after 32 words without sof   The shadow tables are kept, only a ``sof`` copies
                                           them
Words with valid low                       Data and ``sof`` reach ``txo`` unchanged
Rate change in cycle t                     A(t) = A(t - 1) + new increment, with t no earlier
                                           than the first cycle after the handshake
Held step                                  Applied G to G + 2 cycles after the step before it
RATE and STEP in one write, no guard       Both at one counter cycle
Register widths not given                  TOD_GUARD, TOD_INCR_FRAC and TOD_STEP_* have 32
                                           bits, IRQ_ENABLE of the top has bits 3:0, 8 and 9
Overlap check                              The entry's own old value does not count
First transfer after a core reset          OKAY with reset values or SLVERR with no effect
Capture data after a core reset            Not judged until the next valid word
1PPS capture of a pps_in high at release   Any time from the release cycle to 12 cycles later
Shortest 1PPS pulse                        Three clk cycles high and three low count as one
                                           edge each
Stream of a placement                      Refused only in an enabled TX entry. RX_PLACE has
                                           no stream field, so its bits 6:4 are ignored
========================================== ==================================================

At 128 bins per stream and HIST_BASE = 0, a latency of 1,000 ns lands in bin
63 and one of 1,024 ns in bin 64, and every latency from 2\ :sup:`18` ns
counts in bin 127. The model's self-test holds these values.

Results at STREAMS = 4
----------------------

The sign-off runs are the ones that count. We ran them from the project root
with ``signoff run CONFIG --only GROUPS --out build/signoff/FOLDER``, each
into its own folder, on the RTL with STATS_PAIR and STREAMS = 4.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Run
     - Folder
     - Result
   * - ``fhlt_core.toml``, lock, design and bench
     - ``bench_core_pair``
     - All twelve runs pass. Simulation takes 8.7 s for the twelve runs
       together (``rtl_simulation_s``), the longest is ``hist`` at 2.5 s,
       ``pair`` takes 0.6 s and ``pair_off`` 0.5 s.
       signatures_per_frame 15, updates_lost 0, tx_latency_cycles 5,
       passthrough_cycles 2.
   * - ``fhlt_core.toml``, coverage
     - ``coverage_core_pair``
     - Lines 98.64 % (1157 of 1173), branches 97.84 % (453 of 463).
   * - ``fhlt_core.toml``, mutants
     - ``mutants_core_pair``
     - 30 of 30 caught (3 proved equivalent, 1 set aside), in control logic
       20 of 20 (1 proved equivalent). One mutant of the pair logic is in
       the draw and ``pair`` catches it.
   * - ``fhlt_port.toml``, lock, design and bench
     - ``bench_port_pair``
     - All twelve runs pass, 6.9 s of simulation.
   * - ``fhlt_port.toml``, coverage
     - ``coverage_port_pair``
     - Lines 100 % (801 of 801), branches 99.34 % (300 of 302).
   * - ``fhlt_port.toml``, mutants
     - ``mutants_port_pair``
     - 29 of 30 caught (1 proved equivalent, 1 set aside), in control logic
       19 of 20. One mutant of the pair logic is in the draw and ``pair``
       catches it. The two survivors are those described below.
   * - ``fhlt_port.toml``, mutants with ``--seed`` 2 to 5
     - ``mutants_port_pair_seed2`` to ``_seed5``
     - Ten more mutants of the pair logic in the four draws, nine caught
       and one proved equivalent. All 30: 27, 24, 30 and 28 caught, in
       control logic 17, 19, 17 and 19 of 20. Seed 3 is below the bar, with
       survivors in release 1.1 logic only, listed below.
   * - Verilator alone, the command below
     - 
     - All twelve runs pass, 12.3 s for the twelve including start-up.

In ``pair``, 16 of the 48 sequences were moved, and every one of the 48 read
the sum of its count. In ``pair_off``, 8 of the 36 sequences were moved and 25
took COUNT and SUM from different updates.

The table is of release 1.2's source. On release 1.3's (the time-of-day
repair on top of it), the landing checks of revision a96b1b2 gave all
twelve runs passing at both levels, coverage of lines 98.64 % and 100 % and
of branches 97.84 % and 99.34 % (top and partition), and mutants 30 of 30
(control 20 of 20) and 29 of 30 (control 19 of 20). The same bench on
release 1.2's RTL fails ``time`` in the held-step sequence, with four errors
at the first cycle past the guard.

For release 1.1 and its ten runs, the full sign-off runs of both levels in
run clean-1 gave lines 98.61 % and 100 %, branches 97.80 % and 99.32 %, and
mutants 30 of 30 and 29 of 30. Since the RTL freeze, ``make test`` runs the
coverage of both levels in CI as well.

The same bench also passes all twelve runs on copies of the RTL with STREAMS
set to 8 and to 5, outside the project. On a copy with STREAMS = 3 every run
stops at the PORT_INFO check with ``BENCH FAIL``.

On the release 1.1 RTL
~~~~~~~~~~~~~~~~~~~~~~

We built the same bench on a copy of the release 1.1 RTL outside the
project. Every run fails there, since PORT_INFO bit 12 reads 0 at the start
of each run. ``pair`` also fails on its traffic sequences, as it should,
because a release 1.1 SUM_LO read returns the live sum::

   ERROR cycle 8759: port 1 stream 3 DV with STATS_PAIR: COUNT 271 read with SUM fffffffffffffffe, which belongs to no update of that count (the model's sum at count 271 is ffffffffffffffff, 26 states in the window)
   ERROR cycle 9157: port 1 stream 3 DV: SUM read again gives fffffffe, ffffffff and fffffffe after ffffffff_ffffffff
   ERROR cycle 9365: port 1 stream 3 LAT with STATS_PAIR: COUNT 537 read with SUM 0000000100012e4e, which belongs to no update of that count (the model's sum at count 537 is 000000010001182f, 25 states in the window)

Code that no run reaches
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Code
     - Why no run reaches it
   * - ``test_mode ?`` arms in ``port_link``, ``reset_control`` and
       ``reset_sync``
     - ``test_mode`` is 1 only in scan shift. The bench runs the functional
       mode, in which the interface specification fixes it at 0.
   * - ``reg_fabric``, the timeout arms in ISSUE and WAIT
     - Every partition answers within 10 cycles, so neither the 64-cycle
       timeout nor a busy link is ever seen. They guard against a silent
       partition.
   * - ``reg_fabric``, the error answer in IDLE
     - The slave forwards only addresses of the top registers and the port
       windows, so the fabric never sees another one.
   * - ``reg_fabric``, ``default`` of the state case
     - The fourth state code is never assigned.
   * - ``axi_lite_slave``, IDLE with ``busy`` set
     - The slave comes back to IDLE at least one clk cycle after the bridge
       has dropped ``busy``, after a response, after a core block and after
       an AXI reset of the minimum length. The ``reset_axi`` cuts of
       histogram reads do not reach it either.
   * - ``stream_stats``, saturation of SEQ_LOST
     - It needs 2\ :sup:`32` lost numbers, at least 4.2 million signatures
       with gaps of 1023, far beyond the length of any run.


Surviving mutants
~~~~~~~~~~~~~~~~~

Two mutants of the ``fhlt_port`` draw survive, and we found no run that can
show them. Both take the reset away from a flip-flop that copies its input
in every cycle (``request`` in ``port_regs``, ``stage3_range_ok`` in
``rx_stats``). During a core reset the flip-flop keeps clocking in the
input, which is already 0 or is only read together with a valid bit that is
reset, so the partition behaves the same from the first cycle after the
release. Only a start from random contents could differ, and only before
the first clock edge of the reset.

The four further draws of ``fhlt_port`` (``--seed`` 2 to 5) leave the
survivors below, all in release 1.1 logic, and we have no run for them
yet. The error counter ones need far more errors than a run sends. The lost
resets of the stream statistics did not show although ``pair`` reads every
stream after a core reset that follows updates on all of them. The
``errors`` run refuses a one-byte overlap at the upper end of an entry only
against the entry at place 0, so the comparators of the other places are
not tried at that distance.

.. list-table::
   :header-rows: 1
   :widths: 8 72

   * - Seed
     - Survivors
   * - 2
     - ``rx_extractor``: ``byte_write[31]`` stuck at 1, and
       ``slot_start || slot_continue`` stuck at 1. ``stream_stats``: no
       reset of ``stats_q`` of stream 1. ``rx_checker``: bit 18 inverted in
       the saturation test of ID_ERRORS. ``hist_bank``: RAM read enable
       stuck at 1 on an access. ``rx_stats``: ``reg_write`` stuck at 1 in
       the STATS_CLEAR request.
   * - 3
     - ``stream_stats``: ``record`` stuck at 1 in the gate of the previous
       latency of stream 1. ``rx_checker``: bit 8 stuck at 0 in the
       saturation test of CRC_ERRORS. ``seq_tracker``: no reset of the
       window of stream 0, and bit 16 of the late-arrival mask stuck at 0.
       ``port_regs``: overlap bound 31 turned into 30.
       ``hist_bank``: RAM read enable stuck at 1 on an update.
       ``rx_extractor``: no reset of ``word_sof``.
   * - 4
     - ``rx_checker``: bit 29 of the CRC_ERRORS increment stuck at 0.
       ``hist_bank``: ``~access_write`` stuck at 1 in the RAM read enable.
       ``port_regs``: no reset of ``irq_port``.
   * - 5
     - ``seq_tracker``: no reset of ``check_seq``. ``stream_stats``: no reset
       of the previous latency of stream 3, and ``update_valid`` stuck at 0
       in ``rd_take``.

Running the bench
-----------------

The bench needs the kit's SRAM model in its functional form and a model of
the clock-gate cell ``sg13g2_slgcp_1``. A behavioural one is enough, with a
latch that is open while CLK is low and GCLK = CLK and the latch of
GATE or SCE. From the project root::

   verilator --binary --timing -j 4 -Wno-fatal +define+FUNCTIONAL \
     --top-module fhlt_tb -Mdir build/tb -o fhlt_tb \
     model/fhlt_model.sv tb/fhlt_tb.sv rtl/*.sv CLOCK_GATE_MODEL.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
   build/tb/fhlt_tb +test=workload +period_ns=8.138

``+seed=N`` changes the random choices of a run, which otherwise follow from
its name.
