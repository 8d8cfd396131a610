F2: make signoff from a clean checkout
======================================

``make signoff`` ran on a clone of the repository with an empty build folder, at 8 threads: synthesis,
floorplan, placement, clock tree, global and detailed routing, the eco stage, fill and the GDS merge, then
the whole sign-off command (with ``--record``) and the project's own checks. The clone was first made at
commit 248a781 and taken to GDS. Sign-off then failed on slew in the scan enable's tree (below), the eco
stage was mended in commit 4d61559, and the clone was moved to that commit. Only the eco and finish stages
had changed inputs and ran again; every earlier stage was skipped on its content hashes.

Runs that led to it
-------------------

Each of these started from the trial chain's databases and changed one stage.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Change
     - Result
   * - g0
     - global route without the 15% reserve of M6 over the macros
     - no overflow before or after repair (1,104 tracks with the reserve); 1,275, 448, 14 and 0 router
       violations in four calls; SS setup +17.7 ps, FF hold +5.4 ps on extracted wires
   * - first clean build
     - resets named in synthesis (45,353 logic cells)
     - first global route 180 tracks over at 0.15 on M2 and M3, 10 after the repairs; the stage stopped
   * - g3
     - a whole new global route after the repairs
     - 3 tracks over; not enough
   * - e2
     - 0.10 on M2 and M3
     - no overflow; FF hold -1.7 ps after the repairs' own incremental routes
   * - e3
     - a second hold repair on the repaired routes
     - FF hold +10.3 ps on the global routes; routed clean in three calls; +1.5 ps on extracted wires
   * - e4
     - hold margin of 20 ps in the global-route stage
     - one gcell edge over after the repairs and after a whole new global route; not taken
   * - t1
     - eco stage, hold and setup below 5 ps
     - 754 cells, 1,465 nets routed again, no violation; SS setup +16.8 ps, FF hold +9.2 ps
   * - t2
     - eco stage with the electrical repair on the whole design and scan_en free
     - 914 cells; SS setup -39.4 ps and new slew misses on scan chain nets; not taken
   * - t3
     - eco stage upsizing only the scan enable tree's drivers over 280 ps
     - 3 cells upsized, no slew or capacitance miss; SS setup +23.1 ps, hold +20.7 / +10.1 ps at SS / FF

The scan enable's slew. The first sign-off run of the clean build failed ``electrical`` on 10 pins, all
on one net of the ``scan_en`` buffer tree: an INVx1 that timing repair had put in, driving nine loads over
46 um at 377 ps against 320 ps at SS. The functional constraints hold ``scan_en`` at 0, and with that case
analysis the layout tool gave the net 72 ps, so no stage had seen it; with ``scan_en`` free it read
405 ps. The eco stage now reads slew and capacitance with ``scan_en`` free and upsizes the tree's drivers.

Results
-------

Every check that applied passed. The verdict line still read SIGNOFF FAIL, because the pending list
kept rows for ``sdc``, ``exceptions``, ``constrained`` and ``clocks`` from run F1, where the timing audit
had timed out, and sign-off fails a row under which nothing fails. The audit finished this time, in
93 minutes with ``patience = 3``. The rows are removed. Not applicable: ``lock`` (the clone has no locked
copy beside it), ``frozen``, ``antenna`` (ASAP7 has no antenna rules), ``rebuilt``, ``levels``,
``faults`` and ``record``, which wrote its 17 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - setup, ``func``, SS / TT / FF
     - +36.9 / +170.0 / +221.7 ps
   * - hold, ``func`` and ``shift``, SS / TT / FF
     - +20.0 / +14.9 / +9.9 ps
   * - setup, ``shift``, SS / TT / FF
     - +493.5 / +593.8 / +645.3 ps (``rst_n`` to its synchronizer, bounded)
   * - slew, worst at SS
     - 294.9 ps at ``rebuffer9177/A`` against 320 ps
   * - clock port skew at SS, ``clk`` / ``hclk``
     - 24.0 ps against 42.7 ps, 1.9 ps against 125 ps
   * - clock-pin slew at TT
     - 55.6 ps against 60 ps
   * - IR drop, VDD / VSS
     - 1.26% (8.82 mV at ``u_refcount.u_bank1``) / 1.33% (9.34 mV at ``u_reorder.u_slice2``)
   * - power on the workload, TT
     - 133.6 mW, of which the macros take about 110 mW (estimate)
   * - routing
     - 62,842 signal nets, 0 opens, 0 shorts, 0 router violations, 660,777 um of wire
   * - DRC
     - 258 rules on 47 of 231 windows; only markers of the 14 rules that stock blocks break
   * - cell area, core, die
     - 10,101 um², 21,275 um², 21,949 um²
   * - coverage, lines / branches
     - 98.7% / 98.1%
   * - mutants, all / control
     - 27 of 30 / 19 of 20 (one more proved equivalent)
   * - bench figures
     - reads 1000 and cells out 996 per 1,000 cycles, 5 cycles return to out, 125 multicast reads per
       1,000 cells

The project's own checks after it, on the same build: floorplan and utilization (46.18%), scan shift
through all 16 chains, the four-state reset check on the RTL and the placed netlist, the SLVT share
(17.65% of placed cells, and 22.45% of the final layout's, read by hand with the same script) and the clock tree (insertion 257.2 ps mean and 290.4 ps max at SS, skew 59.6 /
49.2 / 45.8 ps at SS / TT / FF, clock-pin slew 54.0 ps at TT) all passed, and each failed on its bad
case. The global route's congestion map (``doc/images/egr_groute_congestion.png``, drawn from its guides
by ``make congestion-picture``) counts the nets whose guides cross each gcell against its nominal
tracks. It reads far above the router's own count, which found no overflow, so it shows where the
demand sits (the reorder entries between the macro rows) rather than a margin.

Lines from the report::

    PASS  slack        36 of 36 items passed, 694 s
    PASS  electrical   13 of 13 items passed, 684 s
    PASS  ir           2 of 2 items passed, 1706 s
            note: static, with ideal supplies: VDD at the 1218 points of power.sources; VSS at the 1113 points of power.sources
    FAIL  exceptions   3 of 4 items passed, 5569 s
            fail pending/*: nothing fails under the pending row egr:exceptions: remove the row
    figures: ... power_mw=133.64 period_ns=0.853 setup_slack_ns=0.036874 hold_slack_ns=0.009929 timed_endpoints=59834 exceptions=14 excepted_endpoints=324
    SIGNOFF FAIL egr (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

F3: the same build judged again
-------------------------------

With the four rows removed (commit 8a344b9), ``make signoff`` ran again in the same clone. Every stage was
skipped on its content hashes, so sign-off judged the same GDS, DEF and netlists, and this time compared
its figures with ``runs/signoff.csv`` (``record``). The verdict line::

    SIGNOFF PASS egr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks after it (floorplan and utilization, scan shift, four-state reset, SLVT share and
clock tree) all passed and failed on their bad cases, and ``make signoff`` ended with status 0 after
82 minutes.
