P1: floorplan and placement at full size
========================================

The 48-context netlist (45,537 cells, 13,459 flip-flops) went through the floorplan and placement stages
at 8 threads. The die was sized for 46% utilization by the plan's definition and came to
209.52 x 104.76 um.

Earlier placements of the same netlist decided three things:

* The placer put the scheduler east and the port rings west, against the data flow. Each unit now starts
  from a seed region drawn from the plan, and the regions are removed after the first global placement,
  so nothing stays fenced.
* The credit counters drifted toward the credit-return registers at the east edge, which is the fault of
  review finding R5. They now sit in a small fixed region beside the pick logic, and the credit-return
  unit is held at the east edge.
* The path from the credit increment to the counters had +10 ps through a weak driver with a 294 ps
  slew. A maximum wire length of 80 um in the electrical repair and a 20 ps setup margin raised the worst
  slack to +52 ps on that netlist.

The first stage checks then found one unconstrained endpoint, the first stage of the reset synchronizer,
because ``rst_n`` had a bound but no input delay. It now has an input delay on ``clk``.

Results at the slow corner, functional mode, placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, TNS
     - +43.8 ps, 0
   * - pick loop, ``u_sched.head_handle_q[11]`` to ``g_pair_row[2].g_pair[4].sibling_r``
     - +43.8 ps, 29 stages
   * - reference-count loop, ``u_refcount.update_forward`` to ``forward_count[0]``
     - +95.3 ps, 11 stages
   * - utilization (plan's definition)
     - 46.00%
   * - placed cell area (all cells and taps, placer's figure)
     - 12,152 um², 57.2% of the core with macros
   * - trial global route
     - 3% of the die over 100%, worst 111% at (91, 16) um

Placed netlist proved equal to the RTL with ``scan_en`` held at 0 (4,529 tap and buffer instances left
out of the candidate). The floorplan check passed every item, and each stage check failed on its bad
case. Not yet measured: hold, clock tree, routed timing, IR drop at sign-off, power.

P2 repeated the placement with the macros moved onto the M4 tracks (the router had found no access point
on any macro pin, run F1). Utilization stayed 46.00%, the worst slack became +46.5 ps (the pick
loop) and the reference-count loop +155.2 ps; the trial global route peaked at 113%.
