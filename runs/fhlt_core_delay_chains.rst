fhlt_core: grid channel and delay chains
========================================

Runs ``core-1`` and ``core-2``, the new top (3,090 x 2,145.36 um) from
synthesis over the partition views of its clock-tree stage, with the south
pins gathered at the arm.

Power grid
----------

The first floorplan stopped in the grid::

   [WARNING PDN-0178] Remaining channel (4.8000, 2128.9000) - (3084.9600, 2139.7000) on TopMetal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

At the new height the TopMetal2 pattern (pitch 40 um, offset 10 um) left a
lone VDD strap in the channel above the north partitions. An offset of 14 um
builds the grid with no warning. Fix in ``core_pdn.tcl``.

Global routing
--------------

``core-1`` was stopped in its extra iterations. In the fifth, 10,837 of
overflow lay in 468 gcells, with the worst at the foot of the arm (3,749) and
at the spine centre (1,973). Single gcells showed a usage of 300 against a
capacity of 9 to 22, each from one of the balance chains' nets::

   violation type: Vertical congestion
   	srcs: net:net4784
   	comment: capacity:9 usage:300 overflow:291
   	bbox = (1533.6000, 288.0000) - (1540.8000, 295.2000) on Layer -

A clock net that drives only buffers is confined to Metal5 and TopMetal1, so
that the trunk runs on those layers. The chain buffers had been legalized on
top of each other, so each chain net climbed from Metal1 to TopMetal1 for an
upright hop of one row, and the tree builder's double-spacing rule, which the
chains inherit, doubled its width there::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net4770

Fixes for ``core-2``: the tree builder adds no non-default rule
(``-apply_ndr none``), and the balance chains run along rows, 16 buffers to a
row, so that their nets are horizontal and stay on Metal5.

``core-2`` then finished global routing with 6,203 of overflow, whose 15
worst tiles of 100 um all lay in the ring and at the die corners. That is
recorded in ``fhlt_core_ring.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - core-1
     - core-2
   * - Overflow, fifth iteration
     - 10,837 in 468 gcells
     - not kept
   * - Worst 100 um tiles
     - foot of the arm 3,749, spine centre 1,973
     - ring and die corners, 364 at most
   * - Final overflow
     - stopped
     - 6,203
