R4: release run of release 1.2 from a clean clone (run F21)
===========================================================

Release 1.2 is built from commit fda4bed, the last commit that changed a build input. Later commits hold
the Makefile's floorplan check (commit 7796197, which no stage reads), records, the README and documents.

Steps
-----

#. ``git clone`` of the repository at commit fda4bed into a fresh folder beside the working checkout, so
   that sign-off's ``lock`` check finds the specification's locked copies, with ``build`` a link to an
   empty cache folder.
#. ``make REV=ahb finish`` beside ``make REV=pfc_ahb finish``, 8 threads each: every stage of all six
   layouts ran, and their final GDS and netlists are byte for byte those of the working builds of runs X3
   and X4 (SHA-256 in ``views/egr_ahb/checksums.txt`` and ``views/egr_pfc_ahb/checksums.txt``) and, for
   the four start layouts, of release run R3:

   .. code-block:: text

      8db928a6a5e35ffca52eb14750d643a333903530830e021f1f3051c0bdbeb508  build/egr/6_final.gds
      dda6ba9b1c376303c5e879f937d0b421cf3d1841eaa32c50799fc45b4d02ce03  build/egr/6_final.v
      976bee1a91034e8c6bf969b103846a3dbfb02a8e59ff04fad57d0b00c53e51a4  build/egr_pfc/6_final.gds
      132bcec585964b35934502605bfedcac7d459def7544607b722bd96fcaa2804c  build/egr_pfc/6_final.v
      ae21c405e41ce12462eba7d1991752f18013c3d9a95e2eeeac040b5255710fdc  build/egr_share/6_final.gds
      c00e961439d6ef67f8eec82182eaa894c2b92b924308dd694081c8736f6a0bd5  build/egr_share/6_final.v
      c7ba89cbf82cac62dfaa1350ed4976cde602ee3fe7f2191172ddd5c01ea602df  build/egr_pfc_share/6_final.gds
      a9a57ae7d5befa32642b22e99cd7a9f7b542cf3e897ec12293795ad6f978666e  build/egr_pfc_share/6_final.v
      bf8e2728d5ce90668799c9fc17cbac7526f64f6edcf7a784df4d6778a61962cb  build/egr_ahb/6_final.gds
      be8cf42058914bb66986dd46e5c94303ac1ee9f40c4525a8717d8e37a4f650f7  build/egr_ahb/6_final.v
      505db493ae2aa33324dabf1ff54983da301ac1232c7a7b39f509641bc7f4c47c  build/egr_pfc_ahb/6_final.gds
      f6da6cee5daf669624200270d3da3afd31dd935dbdf0bd3ce6b477c2ec74444d  build/egr_pfc_ahb/6_final.v

#. ``make REV=ahb views`` and ``make REV=pfc_ahb views``: every text view equal to the committed one in
   ``views/egr_ahb`` and ``views/egr_pfc_ahb`` (``cmp``).
#. The clone was fast-forwarded to commit 712622c, which adds run F19's figures to ``runs/signoff.csv``
   and changes no build input, and F21 ran there: ``make REV=ahb signoff SIGNOFF_ARGS=--release``.

Runs F19 and F20 are the record runs of the same layouts (run record X3). The ``pfc`` layout was not run
with the release bars, because its open tool row fails them by design, as in run F18.

F21, base
---------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 12 s
   PASS  frozen       5 of 5 items passed, 516 s
   PASS  equiv        6 of 6 items passed, 380 s
   PASS  slack        36 of 36 items passed, 576 s
   PASS  rtl          7 of 7 items passed, 1224 s
   PASS  mutants      2 of 2 items passed, 1249 s
   PASS  exceptions   3 of 3 items passed, 5314 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS egr_ahb: 31 passed; not applicable: antenna, levels, faults

Every check passed with the release bars, with the figures of run F19 (setup +32.2 ps, hold +7.9 ps,
132.5 mW) and the recorded figures met. The project's own checks that ``make signoff`` runs after the
command were not waited for in the clone; they ran on the same layouts, byte for byte, after run F19
(run record X3). The clone's files were unchanged after the run (``git status``: no changed files).
