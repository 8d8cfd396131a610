A2: pfc area recovery, synthesis
================================

The second attempt of three (run record A1 gives the target). Synthesis already trades all spare time
for area at the given clock: on run P4's ``pfc`` netlist its estimate met 853 ps with 9 ps to spare, and
the two one-cycle loops (the pick loop, +38.8 ps placed, and the reference-count loop, +134.5 ps) and
the paths within about 10 % of the period are what bound it. What is left to synthesis is a longer
search for the same clock, and the library's cells. Each trial below is one synthesis of the ``pfc``
RTL, the base's being left as frozen; cell area and utilization as in run record A1 (18,115.0 um² of
core less macros).

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 12 22

   * - Synthesis of the ``pfc`` RTL
     - logic cells
     - area (um²)
     - util.
     - estimate
   * - project settings, P4 RTL (reference)
     - 53,004
     - 9,397.6
     - 51.88 %
     - met, 9 ps spare
   * - high effort, P4 RTL
     - 50,903
     - 9,188.5
     - 50.72 %
     - met, 3 ps
   * - high effort, A1 RTL
     - 49,443
     - 9,090.8
     - 50.18 %
     - met, 3 ps
   * - maximum effort, A1 RTL
     - 49,443
     - 9,090.8
     - 50.18 %
     - the high-effort netlist kept
   * - high effort and four seeded builds, A1 RTL
     - 49,443
     - 9,090.8
     - 50.18 %
     - the first build kept
   * - high effort, area first, A1 RTL
     - 49,850
     - 9,123.6
     - 50.36 %
     - met, 1 ps
   * - the kit's smallest cells (xp sizes) allowed, P4 RTL
     - 52,531
     - 8,468.2
     - 46.75 %
     - met, 1 ps
   * - the same with high effort, A1 RTL (layout trial)
     - 49,986
     - 8,353.8
     - 46.12 %
     - met
   * - only the xp inverters, NAND2 and NOR2 allowed, P4 RTL
     - 55,073
     - 9,254.3
     - 51.09 %
     - missed by 108 ps

Layout trials, each placed and globally routed with the project's flow (trial builds of commit aa84247
with the settings in a copy of the synthesis script), SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - high effort, P4 RTL
     - high effort, A1 RTL
     - xp sizes, high effort, A1 RTL
   * - cell area with scan twins, utilization
     - 9,397.6 um², 51.88 %
     - 9,188.5 um², 50.72 %
     - 9,090.8 um², 50.18 %
     - 8,353.8 um², 46.12 %
   * - placed: pick loop, worst path
     - +38.8, +27.7 ps
     - +38.3, +31.8 ps
     - +39.1, +6.3 ps
     - +11.3, +11.3 ps
   * - SLVT share, placed
     - 21.27 %
     - 15.71 %
     - 25.05 % (limit 25 %)
     - 20.68 %
   * - global route: overflow in the final table
     - 0
     - 0
     - 14 tracks
     - 5 tracks
   * - tightest area, share of the die above 100 %
     - 128 %, 19.1 %
     - 131 %, 16.9 %
     - 123 %, 17.0 %
     - 124 %, 16.5 %
   * - SS setup on global routes, after repair
     - -10.1 ps
     - -41.8 ps
     - stopped at the overflow
     - -76.2 ps before repair

Findings:

* High effort recovers 209 um² on the P4 RTL and 94 um² on top of attempt A1, by building the logic
  off the loops slower and smaller. With A1's pause unit it built the expiry count's 32-bit add from
  the pause unit to EXPIRE_COUNT, which crosses the die, as a ripple of OR gates; placement met that
  path with +6.3 ps only by swapping cells to SLVT, so the placed SLVT share reached 25.05 % against the
  specification's 25 %, and the global route kept 14 tracks of overflow at the pin edges of slices 4 and
  5 (x = 75 to 77 um and 86 to 87 um), the spots of run record P4. The build of A1 with the project's
  settings had neither. High effort is therefore not in the build: it would need a way around the
  overflow that run record P4 could only find by a change of placement density, and it would still
  leave the revision at 50.18 %.
* The kit's xp sizes (the cells with a fraction of the diffusion, which the project bars as the layout
  platform does, for their pin access) recover far more: 8,354 um², 46.1 %. Placed, the pick loop lost
  27 ps to them (+11.3 ps), setup on the global routes before repair was 30 ps worse than P4's, and the
  global route kept 5 tracks of overflow. They stay barred.
* Maximum effort and four seeded builds returned the high-effort netlist; the area-first goal was
  worse. None of these is a setting of the build.

The attempt's best figure, 50.18 % with A1, is above 50 %, and it did not route. The build keeps the
project's synthesis settings. The synthesis script had carried per-revision settings for this attempt
(commit 8831ae5); they were withdrawn (commit 0ae09ba).
