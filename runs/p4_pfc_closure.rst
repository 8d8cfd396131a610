P4: the pfc revision's route closed at a placement density of 0.85
===================================================================

Run record P3 left the ``pfc`` layout with 24 router violations after five calls of the router, and
extraction refused it. This record follows the search for their cause and the build that closed.

Where the violations came from
------------------------------

The violations lay on M6 over the macros of slices 4 and 5 (x = 68 to 95 um, y = 8 to 40 um), along
slice 4's pin edge at x = 76.4 um and slice 5's at x = 86.5 um. Over the macros only M5 to M7 pass, and
M6 is the one horizontal layer. Counted from the placed DEFs:

.. list-table::
   :header-rows: 1

   * - Count, placed DEF
     - base
     - ``pfc`` at 0.75
   * - nets with pins on both sides of x = 72 um (over slice 4)
     - 1,317
     - 1,784
   * - of them between unnamed logic cells
     - 423
     - 819
   * - cells in the pair channel of slices 4 and 5 (x = 76.4 to 86.5 um, south row)
     - 519
     - 679
   * - of them the scheduler's context port fields
     - 9
     - 95
   * - of them the reorder store's entry state and the slices' read and input words
     - 196
     - 30

The ``pfc`` scheduler spilled east out of the west third. Its context port fields, with the compares of
the start rule and the paused-bit select behind them, took the pair channel that the base leaves to the
slices' registers, so those registers moved 15 to 45 um east of their pins, and every net between the
channel and the west crossed slice 4 on M6. The global router met that demand only
with the closer tracks that it adds on the upper layers as a last resort: without them (``-keep_to_tracks``)
M6 went 3,577 tracks over, and the detailed router left its violations there.

Attempts
--------

Each was judged at global route or by the router's count on the same netlist (commit 53fafa9's ``pfc``
sources, which the build below shares).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Result
   * - router calls with more effort, or a time limit that allows new starts
     - the same counts call by call: 1,673, 754, 102, 24, 24
   * - the router's own mending of its markers, on the routed database
     - 79 violations left of 79
   * - wires of the 3,405 nets under 60 um long whose wires touched the area taken up and routed again
     - 455 violations after one call
   * - the 34 nets of the last violations kept to M2 to M5 and routed again globally
     - 12 to 90 violations from pass to pass, no convergence; stopped
   * - global-route capacity on M6 over slices 4 and 5 cut by 25 %
     - 1,629 tracks over on M6, the demand moved to the north row
   * - the same cut by 10 % over both macro rows
     - 147 edges over
   * - slices 4 and 5's registers kept in their pair channel through placement
     - the displaced logic piled at the channel's mouth: global route failed (congestion too high)
   * - placement density 0.80
     - 19 edges over on M2 and M3 at global route (allowed through for the trial); router 456, then 7
       violations when stopped
   * - placement density 0.85
     - 5 edges listed in the final global route's report, none in its final table; router 521, then 0
       violations in the second call

Packing tighter was the trend of run record P3 already (0.62 let the scheduler cross the central channel,
0.75 left 24 violations). At 0.85 the count of nets over x = 72 um hardly changes (1,801), and the pair
channel still holds 104 of the port fields, but the west third packs to 80 to 84 % in 12 um bins and the
global route takes the crossing through the middle band instead of over the macros:

.. list-table::
   :header-rows: 1

   * - M6 guides across x = 72 um (over slice 4), by band
     - base
     - ``pfc`` at 0.75
     - ``pfc`` at 0.85
   * - south row, y = 2.2 to 12 / 12 to 24 / 24 to 35.8 um
     - 136 / 171 / 189
     - 191 / 239 / 228
     - 157 / 180 / 191
   * - middle band, y = 35.8 to 50 / 50 to 69 um
     - 167 / 263
     - 310 / 321
     - 247 / 327
   * - north row, y = 69 to 80 / 80 to 92 / 92 to 103.7 um
     - 138 / 133 / 71
     - 172 / 173 / 131
     - 172 / 176 / 157

This is a measured effect of the density on the global route, not a mechanism shown cell by cell; the
south row's demand over slice 4 came down to near the base's, and the router closed.

The ``pfc`` revision is placed at 0.85 from commit b968dce; the base stays at 0.75, where it was signed
off. At that commit the flow also reads the global route's overflow from the router's final
table, which after the whole route had counted none while its report still listed five edges at or one
track over their capacity; the check fails on a table with tracks over and on output without a table
(``make check-stages``).

Build
-----

``make REV=pfc finish EGR_THREADS=8`` at commit d63c801. There the final global route's report went to
a file named ``$report`` in the project folder, since the command that wrote it was braced; commit
f5c0063 puts it into the build folder, and the release run (record R1) rebuilt the same layout byte for
byte.
Placement and the clock tree were the same, byte for byte, as the trial at 5 threads.

.. list-table::
   :header-rows: 1

   * - Stage figure (flow's own timing)
     - ``pfc``
   * - pick loop at SS, placed
     - +38.8 ps
   * - setup at SS / hold at FF after the clock tree's repairs
     - +38.8 ps / +10.0 ps
   * - global route overflow after repairs (final table)
     - 0
   * - setup at SS / hold at FF on global routes after their repairs
     - -10.1 ps / +0.9 ps
   * - router violations, calls
     - 521, 0 (two calls)
   * - setup at SS / hold at FF, extracted, after the route
     - +9.2 ps / +2.0 ps
   * - setup at SS / hold at FF after the eco stage
     - +8.7 ps / +8.4 ps
   * - design area (flow's count, with taps)
     - 14,443 um2, 68 % of the core less the macros

F9: sign-off of this build
--------------------------

``signoff run signoff/egr_pfc.toml --record`` on this build, with the configuration and the ``pfc`` bench
of commit d63c801 (before the every-pair timing case of commit 0ecf910):

.. code-block:: text

   PASS  frozen       3 of 3 items passed      pins, pin order and outline: 0 changes against the base
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed      0 violations, 0 shorts, 0 of 70507 signal nets open
   PASS  ir           2 of 2 items passed      VDD 1.2556 %, VSS 1.3206 % (at most 2)
   PASS  mutants      2 of 2 items passed      all 26 of 30, control 19 of 20
   SIGNOFF PASS egr_pfc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Slack, extracted, ``func`` (``shift``)
     - SS
     - TT
     - FF
   * - setup
     - +16.6 ps (+498.6)
     - +151.1 ps (+595.1)
     - +190.0 ps (+647.1)
   * - hold
     - +23.1 ps
     - +15.7 ps
     - +7.7 ps

The worst setup path at SS is the pick loop's, ``u_sched.head_q[13]`` to ``u_sched.run_ncells_q[11]``.
Clock-pin slew at TT 45.1 ps; port skew at SS 19.7 ps on ``clk`` (at most 42.65); 132.7 mW on the
``workload`` run with one pair paused; cell area 11,150 um2; wire 700,879 um. The revision-match script
passed on the two routed DEFs (units, die, core and 1,294 pins with their edge order).
