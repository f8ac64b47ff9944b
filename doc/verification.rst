Fronthaul latency tester core: verification
===========================================

The top-level testbench ``fhlt_tb`` drives ``fhlt_core`` through its pins only
and compares everything that comes out with a reference model,
``fhlt_model_pkg``. We wrote the model from the specification and the
interface specification alone, without looking at the RTL, so a disagreement
points either at the design or at a reading of the documents. The bench has
ten runs, selected with ``+test=NAME``. Each run takes a few thousand to some
tens of thousands of clk cycles and ends with ``BENCH PASS`` or
``BENCH FAIL``.

How the bench works
-------------------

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

Runs
----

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
       puts every placement on one stream, so one bin takes hits 2 and 3
       cycles apart. Prints the figures below.
     - DR-01 (spacings 2 and 3)
   * - random
     - Three rounds of random tables, streams, tags, HIST_BASE, loop mapping
       and delays, valid gaps, cut frames, frames without ``sof``. A
       placement write while a frame is under way takes effect at the next
       ``sof``. STATS_CLEAR during traffic and while idle, the error counters
       included.
     - DR-01
   * - errors
     - Check order CRC, tag, stream. Stream 7 and a foreign port field are
       accepted. Sequences 5, 6, 7, 6 (duplicate), 5, 7, 6 (late), a restart
       from 0 after 100,000, gaps of 1023 and 1024, distances -32 and -33,
       and the 32-bit wrap sent through the TX path after a TX_SEQ write.
       Epoch and range exclusions, saturated delay variation, interrupts and
       ``irq``. Refused placements (overlap by one byte, offsets 225 and 255)
       have no effect, and disabled entries are stored as written, even
       beyond the payload.
     - DR-10, DR-11
   * - time
     - Three rate trims found from the stamps, steps of +1 us, -3 us and past
       2\ :sup:`32` ns with signatures in flight, STEP_PENDING and its
       refusals, the held step applied after the guard, four step requests in
       one flight with a guard of 600 cycles (one applied, one held, two
       refused), and four unguarded steps that bring the epoch round. A rate
       and a step in one write, TOD_NS, the 1PPS capture A(s + 2) and
       PPS_COUNT.
     - DR-06, SR-4
   * - hist
     - Every bin reads 0 after power-up. Read-and-clear of the peak latency
       bin and delay-variation bin 0 twelve times at full rate, with the
       values adding up to the updates sent. Writes of the hot bin between
       updates (spacing 1), random offsets (spacings 2 and 3), delay
       variations of +1, -1, 0 and large ones, HIST_BASE, saturation and
       HIST_SATURATED. After a core reset, accesses fail until HIST_READY,
       signatures are discarded, and every bin reads 0
     - DR-01, DR-02, DR-03, SR-3 .
   * - regs
     - Every word of the AXI and top ranges and of the first kilobyte of port
       0, the edges of every range of the other ports and of the unmapped
       space. All-ones writes into every register, strobes other than 0xF,
       the ignored low address bits, a read and a write on one edge after a
       read and after a write, the sum latch, and reads and writes during
       looped traffic.
     - DR-09
   * - passthrough
     - Both capture halves with random valid patterns, long stretches with
       valid low, TX words with TX_EN low, two core resets during traffic.
     - DR-04 (latency only)
   * - reset_core
     - Core reset in mid-traffic, then every register at its reset value and
       stamps from A(r + 3 + k). Core reset in each of 26 cycles of a read of
       TOD_GUARD and of a write of TX_TAG: the transfer completes with OKAY
       and correct data or with SLVERR, CORE_STATUS reads 1, a core access is
       refused and a status read behind it completes, and an access in the
       first aclk cycle after the release completes. ``irq`` falls during the
       reset, and a ``pps_in`` that is high when the reset ends counts as an
       edge.
     - DR-05, SR-1, SR-2, SR-3
   * - reset_axi
     - AXI reset in each of 16 cycles of a write of TOD_INCR_NS or
       TOD_INCR_FRAC during looped traffic: the register holds the old or the
       new value, never a mix, and the stamps after RATE follow the value
       read back. The same for reads. All READY and VALID outputs stay 0
       during the reset, the first transfer after the release completes, and
       the first read and write pair after it serves the write first.
     - SR-1
   * - reset_both
     - From random register contents, bins and traffic: ``rst_n`` low for
       exactly 16 clk cycles, ``s_axi_aresetn`` low for exactly 8 aclk
       cycles, each alone, overlapping in both orders and together. Reset
       values, empty bins and normal traffic afterwards.
     - SR-1, SR-3

DR-04, DR-07, DR-08 and DR-12 concern timing and the floorplan and are not
bench items. The ``passthrough`` run only shows the 2-cycle pin-to-pin
latency that DR-04 relies on. With STREAMS = 8 the 3-bit stream field cannot
name a stream at or above STREAMS, so the ID error of DR-10 is unreachable
here. The ``errors`` run checks that stream 7 is accepted.

Every run also checks the TX path and the capture stream in every cycle.
Around a core reset, ``txo_valid`` and ``irq`` must be 0 from 10 cycles after
``rst_n`` is first sampled low to 4 cycles after it is sampled high, and both
capture valid outputs to 1 cycle after.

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
========================================== ==================================================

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
