F1: first whole sign-off run
============================

The placed design of run P1 was taken through the clock tree, global and detailed routing, fill and the
GDS merge once, and the whole sign-off command was run on the result (a trial layout: the same RTL and
synthesized netlist as P1, flow scripts as they stood during the first routing attempts, build outside
``build/egr``). Earlier attempts of the detailed route had left 1,513 and then 534 router violations,
mostly shorts and end-of-line spacing, 226 of the 534 on M6, where the supply stacks, the bus and the
clock wires with their non-default rule meet over the macros. The layout judged here routed with no
violation after changes to the grid over the macros and to the global-route capacity of M6 there, and
with the macros moved onto the M4 tracks: with the floorplan of run P1 the router found no access point
on any macro pin, because the pins lay half a track off the grid. The floorplan stage now does the same
(run P2).

Results of the sign-off command on that layout (``signoff run`` with the bumps of the floorplan stage as
``power.sources``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (coverage 98.4% of lines, 97.7% of branches)
   * - size, structure, crossings, equiv, rtl
     - pass (rtl: 6 of 42,474 compare points rest on 20,000 random cycles)
   * - placement, grid, macros, routing, drc, lvs
     - pass (drc: 47 of 231 windows, stock-rule markers not judged)
   * - corners, parasitics, electrical, power
     - pass
   * - slack, ``func``
     - pass: setup +42.1 / +178.7 / +229.9 ps and hold +17.5 / +10.7 / +3.1 ps at SS / TT / FF
   * - slack, ``shift``
     - fail: -3.5 ns at SS on ``rst_n`` to the reset synchronizer, the only failing endpoint
   * - ir
     - fail: 16.9% on VDD and 17.8% on VSS against 2%, worst at the reorder macros
   * - sdc, exceptions, constrained, clocks
     - could not run: the timing audit at SS in ``func`` had not finished after 60 minutes
   * - goals, record
     - goals pass; record has no row yet

Lines from the report::

    fail setup/shift/SS: -3.5169 ns (at least 0), rst_n to u_rst_sync.meta$_DFF_P_/D; 1 of 29369 endpoints miss
    fail drop/VDD: 16.945 % (at most 2), 119 mV at u_reorder.u_slice3.u_macro (137.344, 86.064)
    fail drop/VSS: 17.755 % (at most 2), 124 mV at u_reorder.u_slice2.u_macro (118.93, 85.68)

The clock tree check of the project on the same netlist, with the run's SS parasitics for every corner
(an estimate at TT and FF)::

    PASS  SS insertion max               286.5 ps  (limit 350 ps)
    FAIL  SS skew                         92.2 ps  (limit 80 ps)
    FAIL  TT clock pin slew               71.2 ps  (limit 60 ps)

Diagnosis.

* Shift slack. In ``shift`` the pin ``rst_n`` has the 40% input budget of every port, 4 ns, and its bound
  of one core period counted from the pin's launch, so the budget alone broke it. The bound now counts
  from the end of the budget. Not yet rerun.
* IR drop. The worst drop sits on the reorder macros, each of which draws 4 mW through its M4 supply
  pins, and each bump fed a single point of one M9 strap. The suspects are the path from M9 down to the
  macros, which the route changes above thinned over the macros, and the single feed point per bump
  (the closing notes read 2.7% for one point a bump against 1.3% for points over a 16 um pad). The
  cause is not yet confirmed by a run.
* Skew. The registers alone spread 37 ps at SS, but the macros' clock pins came 21 to 68 ps ahead of the
  registers' mean, against the planned 30 ps, and one write clock pin had a slow edge. The lead must be
  built as planned, with its own buffer per macro pair.

The verdict was SIGNOFF FAIL, with 22 checks passed; power was 132.6 mW on the workload. The audit's
time-out is raised by ``patience = 3`` in the configuration for the next run. Not run: the whole flow
from a clean checkout (``make signoff``). The end of the report::

    figures: ... power_mw=132.56 period_ns=0.853 setup_slack_ns=-3.5169 hold_slack_ns=0.003077
    SIGNOFF FAIL egr_f1 (not signed off): 22 passed; failed: ir, slack, clocks, sdc, constrained, exceptions, record

After F1, the same trial chain was run again with the flow of commit 37b37df (macros on the tracks, bump
pads, a 15% reserve of M6 over the macros in global routing). The figures below are the layout tools'
own and the project's clock tree check, not sign-off's:

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - After
   * - setup / hold at SS, routed, extracted
     - +42.1 / +17.5 ps (sign-off)
     - +30.4 / +17.5 ps
   * - hold at FF
     - +3.1 ps (sign-off)
     - +7.2 ps
   * - clock skew at SS / TT / FF
     - 92.2 / 71.8 / 60.9 ps
     - 59.6 / 40.2 / 29.9 ps
   * - clock-pin slew at TT
     - 71.2 ps
     - 52.2 ps
   * - IR drop VDD / VSS, layout tool at 115 mW
     - (sign-off: 16.9 / 17.8%)
     - 1.64 / 1.36%
   * - global route overflow after repair
     - not recorded
     - 1,104 tracks, all on M6 over the macros (the reserve)
   * - router violations
     - 0
     - 0

The global-route overflow comes only from the reserve: no gcell edge is over its real track count, and
without the reserve the detailed route kept 51 to 871 violations. Whether the reserve stays, and the
whole sign-off run on this layout, are the next steps.
