R2: release run of both revisions from one commit (runs F13 and F14)
====================================================================

Release 1.0 is commit e7d9ffd. Every build input, the views of both revisions and the record of runs F8
and F12 in ``runs/signoff.csv`` were committed first; later commits hold only this record, the README
and documents.

Steps
-----

#. ``git clone`` of the repository, checked out at commit e7d9ffd, into a fresh folder, with ``build`` a
   link to an empty cache folder. The clone was not moved afterwards.
#. ``make finish`` and ``make REV=pfc finish`` side by side, 8 threads each: every stage ran (base 6.5
   minutes, ``pfc`` 16 minutes). The synthesized netlist, final DEF, netlist and GDS of each revision
   were byte for byte those of the working builds that runs F8 and F12 signed off.
#. F13: ``make signoff SIGNOFF_ARGS=--release`` (the base: its views, then ``signoff run`` with the
   release bars, then the project's own checks).
#. F14: ``make REV=pfc signoff SIGNOFF_ARGS=--release VIEWS_THREADS=4`` after F13 had ended, with the
   revision match against the base built in the same clone.

F13, base
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 5 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  bench        16 of 16 items passed, 99 s
   PASS  macros       11 of 11 items passed, 112 s
   PASS  crossings    9 of 9 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  parasitics   3 of 3 items passed, 318 s
   PASS  electrical   13 of 13 items passed, 318 s
   PASS  slack        36 of 36 items passed, 323 s
   PASS  corners      11 of 11 items passed, 323 s
   PASS  lvs          7 of 7 items passed, 339 s
   PASS  rtl          7 of 7 items passed, 425 s
   PASS  drc          3 of 3 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 548 s
   PASS  routing      5 of 5 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 628 s
   PASS  power        4 of 4 items passed, 702 s
   PASS  ir           2 of 2 items passed, 953 s
   PASS  exceptions   3 of 3 items passed, 3505 s
   PASS  clocks       16 of 16 items passed, 3506 s
   PASS  constrained  19 of 19 items passed, 3506 s
   PASS  sdc          21 of 21 items passed, 3507 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS egr: 30 passed; not applicable: frozen, antenna, levels, faults

Slacks equal runs F8 and F10: ``func`` setup +32.2 / +162.1 / +220.2 ps and hold +25.1 / +15.7 / +8.2 ps at
SS / TT / FF, ``shift`` setup +415.6 / +541.1 / +609.5 ps; IR drop 1.26 % / 1.32 %; 132.5 mW. The
committed views equal the built ones (``rebuilt``) and the recorded figures were met (``record``). The own
checks that followed all passed (floorplan at 46.18 %, scan shift through 16 chains, four-state reset,
SLVT share, clock tree, the four view checks with their bad cases): ``make signoff`` ended with status 0.

F14, pfc
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 6 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  macros       11 of 11 items passed, 164 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  crossings    9 of 9 items passed, 228 s
   PASS  design       14 of 14 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  frozen       3 of 3 items passed, 313 s
   PASS  coverage     3 of 3 items passed, 334 s
   PASS  parasitics   3 of 3 items passed, 364 s
   PASS  electrical   13 of 13 items passed, 365 s
   PASS  slack        36 of 36 items passed, 379 s
   PASS  corners      11 of 11 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 444 s
   PASS  rtl          7 of 7 items passed, 533 s
   PASS  gatesim      24 of 24 items passed, 725 s
   PASS  drc          3 of 3 items passed, 730 s
   PASS  routing      5 of 5 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 816 s
   PASS  power        4 of 4 items passed, 879 s
   PASS  ir           2 of 2 items passed, 1171 s
   PASS  exceptions   3 of 3 items passed, 2884 s
   PASS  constrained  19 of 19 items passed, 2884 s
   PASS  clocks       16 of 16 items passed, 2885 s
   PASS  sdc          21 of 21 items passed, 2885 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS egr_pfc: 31 passed; not applicable: antenna, levels, faults

Slacks equal run F12's: ``func`` setup +14.8 / +155.6 / +207.5 ps and hold +23.3 / +14.2 / +6.0 ps at SS /
TT / FF, ``shift`` setup +490.2 / +592.8 / +645.4 ps; IR drop 1.26 % / 1.32 %; 132.6 mW; cell area
10,856 um². The frozen pins, pin order and outline of the base show no change, every committed view
equals the built one, and the recorded figures of run F12 were met.
The own checks that followed: the revision match passed on the two routed DEFs of the clone, scan shift
through 16 chains (964 or 965 flip-flops, and 103), four-state reset, SLVT share 21.34 % placed and
23.77 % final, the clock tree and the four view checks with their bad cases passed; the floorplan check
failed on the utilization alone, 50.70 % against 50 % (``signoff/pending``, row ``pfc_utilization``), so
``make REV=pfc signoff`` ended with status 2. The release run left the clone's files unchanged
(``git status``: no changed files).
