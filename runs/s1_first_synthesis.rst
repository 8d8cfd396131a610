S1: first synthesis and the context count
=========================================

The full RTL was synthesized at the slow corner with the sign-off synthesis settings (scan-ready
flip-flops, registers and clock gates kept, LVT and SLVT logic), first at the planned 32 contexts and then
at other values of ``CONTEXTS`` set in a copy of the package. The pick-loop slack is the synthesis
estimate, which sizes gates until a path just meets, so it shows only that the loop meets. A second build
with a speed goal gives the loop's real reach.

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - ``logic_cells``
     - area (um²)
     - pick-loop slack (ps)
   * - 24
     - 33,215
     - 8,654
     - +2.6
   * - 32 (planned)
     - 35,907
     - 9,087
     - +2.1
   * - 40
     - 39,928
     - 9,659
     - +4.3
   * - 44
     - 42,158
     - 9,959
     - +5.5
   * - 48
     - 44,185
     - 10,305
     - +0.9

At 32 contexts the netlist had 11,465 flip-flops and 745 clock gates, and SLVT was 10.0% of the cells.
The speed-goal builds put the pick loop's reach at 611 ps for 32 contexts and 630 ps for 48. After
placement the pick loop had +54.8 ps at 32 and +40.3 ps at 48.

Decision. No value in the allowed range reaches 49,000 cells, and 48 comes nearest (4,815 short), with
the pick loop still met at the slow corner, so ``CONTEXTS`` is 48 (review finding R11). The remaining
difference is logic that the function does not need, and none is added to reach a count. The flip-flop
count is well over the plan's 9,500, because the rings, entry state and context table are registers,
and the cell area is about 50% over the plan's 6,800 um². The outline was redone from this netlist
(run P1).

Line from the synthesis report at 48 contexts::

    cells 44357  logic_cells 44196  area 10304.887
