P3: the pfc revision's layout in the frozen floorplan
=====================================================

The ``pfc`` netlist (run record S2) was taken through the base's flow in the frozen outline, pins, macros
and grid. The pause unit has its own kept region west of the credit register at mid-height, and the
scheduler's copy of the pair state a small one beside the credit counters. Placement met timing (pick
loop +40.8 ps at SS), but the global route overflowed on 2,302 gcell edges, all of them in a column from
x = 84 to 126 um over the whole height, and the router's note named the cut at the central channel:

.. code-block:: text

   [WARNING GRT-1285] 2878 nets must cross the edge of the area from (0.0, 0.0) to (115.1, 104.8) um,
   but at these settings the router counts 2701 tracks across it, so the route can't finish.

Diagnosis
---------

Counting the nets whose pins lie on both sides of a vertical line in the placed DEF gave the picture
below (x = 110 um is inside the central channel).

.. list-table::
   :header-rows: 1

   * - nets across x = 110 um
     - base
     - ``pfc``
   * - all
     - 1,527
     - 2,139
   * - with a context's ``handle_r``
     - 54
     - 269
   * - with a context's ``port_r``
     - 22
     - 118
   * - with no named register
     - 842
     - 1,099

The ``pfc`` scheduler is larger, the west third was full, and global placement pushed the scheduler's
context registers, which have few connections, into the central channel. Their buses to the heads' selects
in the west then crossed it. The congestion map showed the middle band between the macro rows saturated
from x = 60 to 145 um. The detailed router's notes pointed at the wires over the macros, where only M5 to
M7 pass and M6 is the one horizontal layer.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - scan chains stitched band by band inside each half strip
     - scan wiring 28,000 to 23,600 um, scan hops across the channel 81 to 42; kept
   * - global-route reserve on M2 to M4 lowered to 0.05 or 0
     - overflow 2,302 to 751 (0.05) and 4 (0); not enough alone
   * - a kept region for the context field registers west of the channel
     - 12,000 to 14,000 edges over: regions are closed to other cells, which then had no room
   * - placement density 0.70 and no reserve
     - no overflow, but the detailed route stayed above 11,000 violations over the macros
   * - density 0.75, reserve 0.05 on M2 and M3
     - one edge over, detailed route converging
   * - M5 to M7 reserved over the macros
     - 1,285 edges over on M6, which is the only horizontal layer across the macro rows
   * - ``pfc`` RTL pass: a port refreshed on its pair state's change, PAUSE_STATUS from the scheduler's
       copy, cheaper paused-bit select (scheduler alone 553 cells fewer)
     - with density 0.75 and 0.05 on M2 and M3: no overflow, SS setup +15.6 ps after the global route's
       repairs, router violations 1,673, 754, 102 and 20 over the first calls

The base, placed at 0.75 as well, routed clean with no reserve (SS setup +24.3 ps after its eco stage),
but overflowed 17 edges on M2 with the ``pfc`` reserve, and 43 at its old density of 0.62 with the new
scan order. Both revisions are therefore placed at 0.75, and the reserve on M2 and M3 is chosen by the
revision, which the flow tells by the pause unit's cells.

The ``pfc`` build of commit 53fafa9 at 8 threads (reserve 0.05 on M2 and M3) repeated the experiment's
figures: no overflow, +15.6 ps of setup at SS and +10.1 ps of hold at FF on the global routes after their
repairs. Its detailed route did not close:

.. code-block:: text

   router call 1: 1673 violations
   router call 2: 754 violations
   router call 3: 102 violations
   router call 4: 24 violations
   router call 5: 24 violations
   reroute round 1 of 34 nets: 42 violations
   reroute round 2 of 61 nets: 37 violations
   reroute round 3 of 56 nets: 79 violations

The violations sit at x = 86 to 91 um and y = 0.4 to 6.6 um, on the pin edge of slice 5's macro at the
south edge of the core: M4 spacing at the macro's read-data pins and M6 shorts over the macro, where
those read data leave for their registers, which placement put 15 to 45 um east of the macro instead of
in the pair channel. With shorts left, extraction refused the layout, so the eco stage could not run.
Three further attempts did not close it:

* the pair channels' slice registers kept in their channels through placement: 1,694 edges over, since
  kept regions are closed to other cells;
* cells beside the violations spread by padding in the eco stage: no standard cell lies within 1 um of
  them, only the two macros;
* no reserve, as for the base, with the RTL pass: no overflow and +3.7 ps at SS on global routes, and the
  router went from 1,445 violations to 19 over seven calls, at both edges of the pair channel of slices
  4 and 5, on M6.

The ``pfc`` layout is the open item of this record. The experiments ran at 5 to 7 threads.
