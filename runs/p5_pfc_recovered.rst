P5: the pfc build with the pause unit of run record A1
======================================================

Of the three area attempts (run records A1, A2 and A3), only A1's pause unit is in the build: the
synthesis settings of A2 and the inferred clock gates of A3 each left global-route overflow, and high
effort also broke the SLVT share. The ``pfc`` build of commit 68e6c33 (and its withdrawal of A2's
settings, commit 0ae09ba) was taken from synthesis to GDS with ``make REV=pfc finish`` at 8 threads, the
flow and its placement density of 0.85 unchanged from run P4.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4 (F9's build)
     - P5
   * - logic cells
     - 53,004
     - 49,919
   * - flip-flops
     - 14,547
     - 14,567
   * - cell area with scan twins, utilization
     - 9,397.6 um², 51.88 %
     - 9,185.0 um², 50.70 %
   * - placed, SS: pick loop, worst path
     - +38.8 ps, +27.7 ps
     - +33.5 ps, +33.5 ps
   * - SLVT share, placed
     - 21.27 %
     - 21.34 %
   * - global route: overflow in the final table
     - 0
     - 0
   * - tightest area, share of the die above 100 %
     - (68.4, 28.5) um at 128 %, 19.1 %
     - (88.9, 84.4) um at 128 %, 16.1 %
   * - SS setup, FF hold on global routes after repair
     - -10.1 ps, +0.9 ps
     - -17.1 ps, +2.8 ps
   * - router calls to 0 violations
     - 2 (521, 0)
     - 6 (1,349, 643, 462, 48, 41, 0)
   * - SS setup, FF hold on the route's extracted wires
     - +9.2 ps, +2.0 ps
     - -0.9 ps, +2.5 ps
   * - after the eco stage
     - +8.7 ps, +8.4 ps
     - +8.3 ps, +7.0 ps

The eco stage's slew repair
---------------------------

A first finish of this build (eco stage as in run P4) left three pins over the slow corner's 320 ps slew
limit, which ``signoff run --only slack,electrical`` confirmed (worst 395.8 ps) while slack passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst _055271_/Y 0.3958 ns (at most 0.32), max_length23773/Y 0.3623 ns (at most 0.32)

Both nets run to the pins of the reorder store's macros: an INVx1 22 um from slice 5's write-data pin,
and a BUFx2 that drives the write address of slices 4, 5 and 6 across 63 um. The eco stage held only the
scan enable's tree to the limit. It now also gives every buffer or inverter whose net is over the limit
the next stronger cell of its kind, before its timing repair (``flow/eco.tcl``). On this build that took
three drivers up (INVx1 to INVx2 among them), and the eco's final report on the flow's extraction left
two load pins at 322.3 and 320.9 ps, under the limit at sign-off (below). The base build, rebuilt with
the new stage, came out byte for byte as signed off, since its nets are all under the limit there.

Sign-off, run F12
-----------------

``make REV=pfc signoff SIGNOFF_ARGS=--record VIEWS_THREADS=4`` at commit f87f631 (the build above and
the views rebuilt from it):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 498 s
   PASS  slack        36 of 36 items passed, 523 s
   PASS  ir           2 of 2 items passed, 1568 s
   PASS  sdc          21 of 21 items passed, 4255 s
   SIGNOFF PASS egr_pfc: 30 passed; not applicable: antenna, levels, faults, record

``func`` setup +14.8 / +155.6 / +207.5 ps and hold +23.3 / +14.2 / +6.0 ps at SS / TT / FF, ``shift``
setup +490.2 / +592.8 / +645.4 ps; static IR drop 1.26 % on VDD and 1.32 % on VSS; 132.6 mW on the
workload with one pair paused; cell area 10,856.1 um² against run F9's 11,149.7 um², wire 671,835 um
against 700,879 um. The record in ``runs/signoff.csv`` is this run's. Sign-off's ``rtl`` check compared 17
of 45,798 points, the pause unit's expiry count ``st_expire``, on 20,000 random cycles instead of a
proof; ``make REV=pfc equiv`` proved the placed netlist (scan stitched, ``scan_en`` at 0) equal to the
RTL.

The project's own checks that followed: the revision match passed on the two routed DEFs; scan shift
through 16 chains (964 or 965 flip-flops, and 103); four-state reset on the RTL and the placed netlist;
SLVT share 21.34 % placed and 23.77 % final; clock insertion at SS 256.1 ps mean and 284.2 ps max, skew
55.8 / 42.3 / 35.9 ps, clock-pin slew at TT 45.5 ps; the four view checks with their bad cases. The
floorplan check failed on the utilization alone, 50.70 % against 50 %, so ``make REV=pfc signoff``
ended with status 2.
