fhlt_core: ring width
=====================

Runs ``core-2`` (ring 20 um) and ``core-3`` (ring 40 um), global routing from
the same placement flow, with an antenna diode beside every partition input
and every gate that a partition drives (2,249 diodes).

``core-2`` ended with overflow on Metal2 and Metal3::

   Metal2          143986         39388           27.36%             2 /  5 / 2674
   Metal3          184270         62986           34.18%             8 /  2 / 2952
   Total           672295        154312           22.95%            15 / 18 / 6203
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay in the ring, above the north partitions and at the die
corners, on the short nets between a partition pin, its port buffer and its
port. Their diodes had been legalized up to 110 um away from the pins::

   net1345: partition_diode_1104/A@2026.46,2133.02 output1346/A@1920.285,2133.44
            PORT p1_txo_data[51]@1918.46,2144.64 u_port1/txo_data[51]@1917.98,2124.9

With a ring of 20 um, the rows between the core edge and the 4 um halo of the
north partitions are only two. A partition's 198 TX and RX pins, spread over
300 um of its edge, need 198 port buffers and 198 diodes there, about 665 um
of row, where the two rows over the pins offer 600. The cells spread sideways
and their nets took the ring's few horizontal tracks.

Fix: ``FHLT_RING = 40``, which gives eight rows above the north partitions.
The die grows to 3,130 x 2,185.36 um (+3.2%). The ring stays within the plan's
40 um limit for a plain channel, and the partitions' port budgets already
allow 40 um of channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - core-2
     - core-3
   * - Ring
     - 20 um
     - 40 um
   * - Die
     - 3,090 x 2,145.36 um
     - 3,130 x 2,185.36 um
   * - Overflow
     - 6,203
     - 0
   * - Usage Metal2 / 3 / 4 / 5 / TopMetal1
     - 27 / 34 / 11 / 20 / 6%
     - 16 / 20 / 7 / 14 / 4%
   * - Global routing
     - 2:02 min, stopped with GRT-0116
     - 1:19 min
