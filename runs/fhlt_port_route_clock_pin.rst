fhlt_port: spacing at the clock pin
===================================

Run ``port-route-1``, detailed routing from ``port-grt-1``, stopped by hand
in its 17th iteration.

The router came down to two markers by the seventh iteration and then kept
them through ten more::

   [INFO DRT-0199]   Number of violations = 13717.
   ...
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   Viol/Layer      Metal4
   Metal Spacing        2

Both lie at the die edge, between the clock pin and the time-bus pins on the
neighbouring Metal4 tracks::

   violation type: Metal Spacing
   	srcs: net:clk net:tod_ns[2]
   	bbox = (740.2600, 0.0000) - (740.5400, 0.9850) on Layer Metal4

The tree builder gives every clock net it builds a non-default rule of
double spacing (0.42 um on Metal2 to Metal5), the port's own net included.
The pin placer puts the next pins one track away, 0.28 um from the clock
pin, so no route can leave the pin with 0.42 um of space. We stopped the run
rather than let it finish its 64 iterations on those two markers.

Fix: the clock port's net loses the non-default rule before global routing.
The tree below the root buffers keeps it. Routing restarts from the tree
(``port-route-2``), with global routing repeated so that the guides follow the
changed rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-route-1
   * - Iterations run
     - 17 of 64
   * - Markers after iteration 0 / 4 / 7 / 16
     - 13,717 / 8 / 2 / 2
   * - Elapsed until stopped
     - 17 min
