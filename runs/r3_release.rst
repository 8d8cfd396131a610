R3: release run of release 1.1 from one commit (runs F17 and F18)
==================================================================

Release 1.1 is commit e3a2e32. Every build input, the views of both changed layouts and the record of runs
F15 and F16 in ``runs/signoff.csv`` were committed first; later commits hold only this record, the
README, documents and the project's own pending rows.

Steps
-----

#. ``git clone`` of the repository, checked out at commit e3a2e32, into a fresh folder under the cache,
   with ``build`` a link to an empty cache folder. The clone was not moved afterwards.
#. ``make finish`` then ``make REV=share finish``, beside ``make REV=pfc finish`` then ``make
   REV=pfc_share finish``, 8 threads each: every stage ran, in 17 minutes for both pairs. The final GDS
   and netlist of all four layouts are byte for byte those of the SHA-256 in ``views/*/checksums.txt``,
   which release run R2 gave for release 1.0:

   .. code-block:: text

      8db928a6a5e35ffca52eb14750d643a333903530830e021f1f3051c0bdbeb508  build/egr/6_final.gds
      dda6ba9b1c376303c5e879f937d0b421cf3d1841eaa32c50799fc45b4d02ce03  build/egr/6_final.v
      976bee1a91034e8c6bf969b103846a3dbfb02a8e59ff04fad57d0b00c53e51a4  build/egr_pfc/6_final.gds
      132bcec585964b35934502605bfedcac7d459def7544607b722bd96fcaa2804c  build/egr_pfc/6_final.v
      ae21c405e41ce12462eba7d1991752f18013c3d9a95e2eeeac040b5255710fdc  build/egr_share/6_final.gds
      c00e961439d6ef67f8eec82182eaa894c2b92b924308dd694081c8736f6a0bd5  build/egr_share/6_final.v
      c7ba89cbf82cac62dfaa1350ed4976cde602ee3fe7f2191172ddd5c01ea602df  build/egr_pfc_share/6_final.gds
      a9a57ae7d5befa32642b22e99cd7a9f7b542cf3e897ec12293795ad6f978666e  build/egr_pfc_share/6_final.v

#. F17: ``make REV=share signoff SIGNOFF_ARGS=--release`` (the views, then ``signoff run`` with the
   release bars, then the project's own checks).
#. F18: ``make REV=pfc_share signoff SIGNOFF_ARGS=--release`` after F17 had ended, with the revision
   match against the base's changed layout built in the same clone.

The clone stood outside the folder that holds the specification's locked copies, so sign-off's ``lock``
check found nothing to compare and was not applicable in both runs. ``signoff lock`` in the working
checkout, whose ``signoff/egr.limits.toml`` equals the commit's, passed (``LOCK PASS``). A continuous
integration run, ``.ci/run`` on another clean clone of commit e3a2e32 with an empty home folder, ran beside
F17: 16 passed, 0 failed, in 9.6 minutes.

F17, base
---------

.. code-block:: text

   (lock: not applicable, see above)
   PASS  rebuilt      13 of 13 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  bench        16 of 16 items passed, 142 s
   PASS  macros       11 of 11 items passed, 153 s
   PASS  design       14 of 14 items passed, 226 s
   PASS  crossings    9 of 9 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  frozen       6 of 6 items passed, 346 s
           note: placement: frozen.except allows 17 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  parasitics   3 of 3 items passed, 366 s
   PASS  electrical   13 of 13 items passed, 366 s
   PASS  corners      11 of 11 items passed, 369 s
   PASS  slack        36 of 36 items passed, 370 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  lvs          7 of 7 items passed, 460 s
   PASS  rtl          7 of 7 items passed, 544 s
   PASS  routing      5 of 5 items passed, 604 s
   PASS  gatesim      24 of 24 items passed, 640 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 743 s
   PASS  power        4 of 4 items passed, 841 s
   PASS  ir           2 of 2 items passed, 1064 s
   PASS  exceptions   3 of 3 items passed, 3748 s
   PASS  clocks       16 of 16 items passed, 3749 s
   PASS  constrained  19 of 19 items passed, 3749 s
   PASS  sdc          21 of 21 items passed, 3751 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS egr_share: 30 passed; not applicable: lock, antenna, levels, faults

Figures, against release 1.0's run F13: ``func`` setup +32.2 / +163.3 / +220.0 ps (+32.2 / +162.1 /
+220.2) and hold +25.1 / +15.7 / +8.0 ps (+25.1 / +15.7 / +8.2) at SS / TT / FF, ``shift`` setup +415.2 /
+540.7 / +608.9 ps; IR drop 1.32 %; 132.5 mW; 45,055 logic cells; ``frozen`` counted 26 cells added, 17
removed, 1 resized, 0 moved and 612 nets rerouted. Bench: 1000 reads and 996 cells out per 1,000
cycles, 5 cycles from read return to cell out, 125 reads per 1,000 multicast cells, as in release 1.0.
Coverage 98.70 % of lines and 98.11 % of branches; mutants 28 of 30 and 19 of 20 caught (release 1.0:
27 of 30 and 19 of 20). The recorded figures of run F15 were met (``record``).

The own checks that followed: the floorplan check (utilization 46.04 %, 15 core chains of 889 or 890
flip-flops), scan shift through 16 chains, four-state reset on the RTL and the final netlist, SLVT share
21.71 %, the clock tree, the equivalence of the final netlist with the synthesized one and its bad case,
and the LEF, Liberty and netlist view checks passed, each with its bad cases. The constraint view check
failed at TT: the views count the ``clk`` port budgets from ``u_sched.g_context[24].port_r[1]``, sign-off
from ``u_reorder.outstanding[1]``, and 19 of 23 ``func`` and 18 of 23 ``shift`` port slacks at TT lie
1.2 to 1.4 ps from sign-off's, over the check's 1.0 ps (``func TT setup: 161.9 ps against 163.3 ps``).
SS and FF passed. ``make REV=share signoff`` therefore ended with status 2. The item is open
(``signoff/pending``, row ``share_views_sdc``).

F18, pfc
--------

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 5 s
   PASS  frozen       6 of 6 items passed, 377 s
   ERROR equiv        5 of 6 items passed, 452 s
           error registers: 5 of 14559 registers' next states are undecided: u_pause.st_expire[0],
           u_pause.st_expire[1], u_pause.st_expire[2], u_pause.st_expire[3], u_pause.st_expire[4]
           [open: tool: ...]
   PASS  slack        36 of 36 items passed, 453 s
   PASS  exceptions   3 of 3 items passed, 3691 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL egr_pfc_share (not signed off): 29 passed; failed: equiv; not applicable: lock,
   antenna, levels, faults

Every check but ``equiv`` passed, as in run F16, with the same figures: ``func`` setup +15.3 / +154.7 /
+207.1 ps and hold +23.3 / +14.2 / +6.1 ps at SS / TT / FF; IR drop 1.32 %; 132.6 mW; 49,923 logic cells;
``frozen`` 36 cells added, 28 removed, 6 resized, 0 moved, 1,118 nets rerouted; the recorded figures of
run F16 were met. The ``equiv`` item is on the pending list as a tool row, and the release bars admit
no open item, so the verdict is FAIL: the ``pfc`` layout with the change is not released, and the
``pfc`` revision's release stays 1.0.

The own checks that followed: the floorplan check failed on the utilization alone (50.65 %, pending);
scan shift through 16 chains (963 or 964 flip-flops, and 103), four-state reset, SLVT share 23.76 % and
the clock tree passed, each with its bad case; the equivalence of the final netlist with the synthesized
one passed (EQUIVALENT, exit 0), and its bad case on the release 1.0 netlist ended INCONCLUSIVE (exit 2)
as it must; the revision match against the base's changed layout in the same clone passed (units, die,
core and 1,294 pins with their edge order); the LEF, Liberty and netlist view checks passed. The
constraint view check failed at TT, as in run F16 (``func TT setup: 155.8 ps against 154.7 ps``; 10 of 23
``func`` and 9 of 23 ``shift`` port slacks 1.1 ps apart), and passed at SS and FF. ``make REV=pfc_share
signoff`` ended with status 2. The release run left the clone's files unchanged (``git status``: no
changed files).
