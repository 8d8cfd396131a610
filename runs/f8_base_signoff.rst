F6 to F8: the base signed off again on the new flow
===================================================

After runs F4 and F5 the flow changed for both revisions (commit 53fafa9): the scan chains are stitched
band by band, placement runs at a density of 0.75, and the global route's reserve on the lower layers is
chosen by the revision, none for the base (run record P3). The base was rebuilt at 8 threads from that
commit. Its RTL, constraints and outline are those of run F5.

.. list-table::
   :header-rows: 1

   * - Stage figure (flow's own timing)
     - F5 build
     - F7 build
   * - global route overflow, first route / after repairs
     - 0 / 0
     - 0 / 0
   * - router violations
     - 0
     - 0 (second call)
   * - setup at SS after the eco stage, extracted wires
     - +23.1 ps
     - +24.3 ps
   * - hold at FF after the eco stage, ``scan_en`` free
     - +10.1 ps
     - +8.9 ps
   * - cells added or resized by the eco stage
     - 852
     - 701

F6 was ``make signoff`` on this build. It passed every check up to the timing audit and was stopped
there, because it ran without ``--record``, and the new exceptions of the shift mode and the moved area
and wire figures would have failed the record check against F2's figures. F7 was
``signoff run signoff/egr.toml --record`` on the same build, with the project's own checks run beside it
(``make -k check-floorplan check-scan check-reset check-slvt check-clock``, all passed). F7 passed every
check up to the audit too.

The early sign-off of CI then failed on the placed DEF of the same commit:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 15 exceptions match no path in any mode: set_false_path at
         constraints/egr_shift.sdc:89, set_false_path at constraints/egr_shift.sdc:90
   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: clk to hclk: no bound on the paths to u_ahb.held_addr[0]$_DFF_P_/SE, ...;
         hclk to clk: no bound on the paths to rst$_DFF_P_/SE, ... and 14128 more

The false paths of commit 4faa8ce (run record F4) left the crossing of ``scan_en`` unbounded, and the
audit did not match them to any path. F7 was stopped, since its audit would fail the same way. Commit
af429ac times ``scan_en`` against the core clock alone and bounds its paths to the fabric clock's
registers by one shift period (``set_max_delay`` from the port to ``hclk``, without clock latency). The
early sign-off then passed exceptions, constrained and sdc. The layout flow reads only the functional
constraints, so the build of F7 stands, and F8 is ``signoff run signoff/egr.toml --record`` on it.

F8 result
---------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 45 s
   PASS  bench        16 of 16 items passed, 121 s
   PASS  crossings    9 of 9 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  electrical   13 of 13 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 392 s
   PASS  slack        36 of 36 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 634 s
   PASS  drc          3 of 3 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 742 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  exceptions   3 of 3 items passed, 3545 s
   PASS  constrained  19 of 19 items passed, 3546 s
   PASS  sdc          21 of 21 items passed, 3547 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack from the timing reports of the run, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - ``func``
     - +32.2 / +162.1 / +220.2
     - +25.1 / +15.7 / +8.2
   * - ``shift``
     - +415.6 / +541.1 / +609.5
     - +25.1 / +15.7 / +8.2

.. list-table::
   :header-rows: 1

   * - Figure
     - F2
     - F8
   * - cell area
     - 10,101 um²
     - 9,918 um²
   * - wire length
     - 660,777 um
     - 611,853 um
   * - power on the workload (estimate)
     - 133.6 mW
     - 132.5 mW
   * - IR drop, VDD / VSS
     - 1.26% / 1.33%
     - 1.26% / 1.32%
   * - timed endpoints / excepted endpoints
     - 59,834 / 324
     - 74,923 / 660

The timed endpoints grew because ``shift`` now times the data and scan inputs of every flip-flop with
``scan_en`` free. The own checks on the build: utilization 46.18%, clock insertion 257.6 mean and
282.7 ps max at SS, skew 61.0 / 42.2 / 33.9 ps at SS / TT / FF, clock-pin slew 48.7 ps at TT, SLVT share
17.82% placed and 21.72% final, scan shift through all 16 chains, and no control output unknown after
reset in the RTL and the placed netlist.

The build that F8 judged was made from commit 53fafa9. A rebuild from commit af429ac into a separate
folder, at the same 8 threads, gave a byte-identical DEF, netlist and parasitics; its GDS differs only in
the structures' time stamps (1,842 bytes in a file of the same size). The timing audit took 52 minutes
of the run's 59.
