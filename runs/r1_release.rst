R1: release run of both revisions (runs F10 and F11)
====================================================

Steps
-----

#. ``git clone`` of the repository at commit adbd927 into a fresh folder, with ``build`` a link to an
   empty cache folder.
#. ``make finish`` and ``make REV=pfc finish`` side by side, 8 threads each: every stage ran. The final
   DEF, netlist and GDS of both revisions were byte for byte those of the builds in the working tree
   (run records F8 and P4).
#. ``make views`` and ``make REV=pfc views``: every committed view of ``views/egr`` and
   ``views/egr_pfc`` equal to the built one.
#. A first ``make signoff SIGNOFF_ARGS="--release --record"`` stopped at once: sign-off refuses to
   record in a release run, which compares the figures with the record instead. The clone was moved to
   commit ac52be9, whose record holds the ``pfc`` figures of run F9, and whose other changes since
   adbd927 are records, documents, pictures and the picture target; every stage and both views reported
   their inputs unchanged.
#. F10: ``make signoff SIGNOFF_ARGS=--release`` (the base), then F11:
   ``make REV=pfc signoff SIGNOFF_ARGS=--release VIEWS_THREADS=4``, one after the other. Each runs
   ``signoff run`` with the release bars and then the project's own checks.

F10, base
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  macros       11 of 11 items passed, 94 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  crossings    9 of 9 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  electrical   13 of 13 items passed, 320 s
   PASS  parasitics   3 of 3 items passed, 321 s
   PASS  lvs          7 of 7 items passed, 323 s
   PASS  slack        36 of 36 items passed, 328 s
   PASS  corners      11 of 11 items passed, 328 s
   PASS  rtl          7 of 7 items passed, 435 s
   PASS  gatesim      24 of 24 items passed, 563 s
   PASS  drc          3 of 3 items passed, 588 s
   PASS  routing      5 of 5 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 668 s
   PASS  power        4 of 4 items passed, 745 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  exceptions   3 of 3 items passed, 3521 s
   PASS  clocks       16 of 16 items passed, 3521 s
   PASS  constrained  19 of 19 items passed, 3521 s
   PASS  sdc          21 of 21 items passed, 3522 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS egr: 30 passed; not applicable: frozen, antenna, levels, faults

Slacks equal run F8's to the tenth of a picosecond: ``func`` setup +32.2 / +162.1 / +220.2 ps and hold
+25.1 / +15.7 / +8.2 ps at SS / TT / FF, ``shift`` setup +415.6 / +541.1 / +609.5 ps. Every committed
view equals the built one (``rebuilt``), and the recorded figures were met (``record``). The own checks
that followed all passed: utilization 46.18 %, scan shift through 16 chains (890 or 891 flops, and 103),
four-state reset, SLVT share 17.82 % placed and 21.72 % final, the clock tree, and the four view checks
with their bad cases (``make signoff`` ended with status 0).

F11, pfc
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 6 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  macros       11 of 11 items passed, 130 s
   PASS  design       14 of 14 items passed, 196 s
   PASS  bench        16 of 16 items passed, 206 s
   PASS  crossings    9 of 9 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  frozen       3 of 3 items passed, 422 s
   PASS  parasitics   3 of 3 items passed, 456 s
   PASS  electrical   13 of 13 items passed, 457 s
   PASS  slack        36 of 36 items passed, 468 s
   PASS  corners      11 of 11 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 479 s
   PASS  lvs          7 of 7 items passed, 605 s
   PASS  rtl          7 of 7 items passed, 700 s
   PASS  gatesim      24 of 24 items passed, 923 s
   PASS  routing      5 of 5 items passed, 966 s
   PASS  drc          3 of 3 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 1105 s
   PASS  power        4 of 4 items passed, 1176 s
   PASS  ir           2 of 2 items passed, 1412 s
   PASS  exceptions   3 of 3 items passed, 3845 s
   PASS  clocks       16 of 16 items passed, 3846 s
   PASS  constrained  19 of 19 items passed, 3846 s
   PASS  sdc          21 of 21 items passed, 3848 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS egr_pfc: 31 passed; not applicable: antenna, levels, faults

Slacks equal run F9's: ``func`` setup +16.6 / +151.1 / +190.0 ps and hold +23.1 / +15.7 / +7.7 ps at
SS / TT / FF, ``shift`` setup +498.6 / +595.1 / +647.1 ps. The frozen pins, pin order and outline of the
base show no change, every committed view equals the built one, and the recorded figures of run F9 were
met. Mutants 27 of 30 and 19 of 20 (the timer-27 phase-bit mutant is caught), coverage 98.9 % of lines and
98.35 % of branches. The own checks that followed: the revision match passed on the two routed DEFs, scan
shift through 16 chains (962 or 963 flops, and 103), four-state reset, SLVT share 21.27 % placed and
23.11 % final, the clock tree and the four view checks with their bad cases passed; the floorplan check
failed on the utilization alone, 51.88 % against 50 % (``signoff/pending``, row ``pfc_utilization``), so
``make REV=pfc signoff`` ended with status 2.
