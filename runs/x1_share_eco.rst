X1: the change ``share`` on the routed release 1.0 layouts (runs X1, X2, F15, F16)
===================================================================================

Release 1.1 closes review finding R13e (*Conway-EGR design review*, rows R13e and E1 to E5) by a change
named ``share``, made on the routed release 1.0 layouts of both revisions. The sources are patches in
``eco/share``; ``make REV=share`` and ``make REV=pfc_share`` build the change into ``build/egr_share`` and
``build/egr_pfc_share``. Every figure below comes from the builds of commit 843ed54 (the stages of commit
5e921b0 and the timing report of commit 843ed54), made at 8 threads from an empty build folder: run X1
for the base, run X2 for ``pfc``.

The start
---------

``make finish`` and ``make REV=pfc finish`` rebuilt both release 1.0 layouts from the frozen sources.
Their final GDS and netlist are byte for byte those of release run R2 (the SHA-256 of
``views/egr/checksums.txt`` and ``views/egr_pfc/checksums.txt``):

.. code-block:: text

   8db928a6a5e35ffca52eb14750d643a333903530830e021f1f3051c0bdbeb508  build/egr/6_final.gds
   dda6ba9b1c376303c5e879f937d0b421cf3d1841eaa32c50799fc45b4d02ce03  build/egr/6_final.v
   976bee1a91034e8c6bf969b103846a3dbfb02a8e59ff04fad57d0b00c53e51a4  build/egr_pfc/6_final.gds
   132bcec585964b35934502605bfedcac7d459def7544607b722bd96fcaa2804c  build/egr_pfc/6_final.v

The failing cases first
-----------------------

``make REV=share share-cases`` (``REV=pfc_share`` alike) runs the two bench cases that count the reads of
cell 0 on the changed sources, where they must pass, and on the release 1.0 sources with only the bench
patch applied (``build/*/src_before``), where they must fail. Each port without a credit gets it back
within ``SHARE_WAIT``, so cell 0 of each packet must be read once. Output of the base; ``pfc`` printed the
same lines, cycle for cycle:

.. code-block:: text

   share_after_last on build/egr_share/src_before: bench fail, 1 s
     error cycle 495: share after the last read, port 6 without credit: cell 0 of 0x002 read alone within the share wait
     error cycle 590: share after the last read, port 6 without credit: cell 0 of 0x002 read 2 times, once expected
     error cycle 763: share after the last read, port 1 without credit: cell 0 of 0x005 read alone within the share wait
     error cycle 852: share after the last read, port 1 without credit: cell 0 of 0x005 read 2 times, once expected
   PASS  share_after_last fails on build/egr_share/src_before
   share_first_cycle on build/egr_share/src_before: bench fail, 1 s
     error cycle 491: share in port 6's first cycle, one cell: cell 0 of 0x001 read alone within the share wait
     error cycle 569: share in port 6's first cycle, one cell: cell 0 of 0x001 read 2 times, once expected
     error cycle 737: share in port 6's first cycle, three cells: cell 0 of 0x003 read alone within the share wait
     error cycle 830: share in port 6's first cycle, three cells: cell 0 of 0x003 read 2 times, once expected
   PASS  share_first_cycle fails on build/egr_share/src_before

   share_after_last on the sources of design_share.json: bench pass, 1 s
   PASS  share_after_last passes on the sources of design_share.json
   share_first_cycle on the sources of design_share.json: bench pass, 1 s
   PASS  share_first_cycle passes on the sources of design_share.json

``share_after_last`` is R13e: the copies become candidates in the cycle after the previous packet's last
read, with one port still holding a credit. ``share_first_cycle`` is E3: copies opened one cycle apart on
idle ports, one port with credits and one without. In the bench both cases run after the ``empty_mask``
run's own test (plusarg ``+share=``), so each revision keeps the twelve bench runs that sign-off allows.

The protocol model of the changed sources (``make REV=share model``; figures in *Conway-EGR protocol
model*, section Release 1.1) found no error and no deadlock in the message model, the pipeline model with
``CANDIDATE_NOW`` and ``SHARE_FROM_FIRST_CYCLE``, and the ``pfc`` model, and the release 1.0 rule under
``SHARE_FROM_FIRST_CYCLE`` fails with the counterexample of R13e.

The fix
-------

In release 1.0, a head waited for a sibling head only if the sibling had been its port's candidate in the
previous cycle (register ``head_candidate_q``, one for each port), so the sibling's first cycle as a
candidate was not covered. A sibling head is its port's candidate whenever that port carries no started
packet, which the started-context register ``run_q`` already tells in the same cycle. The hold term
becomes ``head_pair[q][r] & ~run_q[r]``, and the eight ``head_candidate_q`` registers go. No flip-flop and
no second select are added (E1): the term reads a register that the loop already has, and the patch moves
each removed register's loads to one new inverter of that port's ``run_q``, placed beside it. Moving the
loads onto the register's existing inverters instead was tried on ``pfc``: one of them (an INVx1 that then
drove 10 loads, 117 ps of slew) cost the pick loop 6 ps at SS, and it was not taken.

The stages
----------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Stage
     - base (X1)
     - ``pfc`` (X2)
   * - patch
     - 8 registers and 9 gates that fed only them removed, 8 inverters added; 81 nets to route again
     - 8 registers and 20 gates removed, 8 inverters added; 85 nets to route again
   * - patch, scan
     - chains 890 or 891 before; 23 flip-flops moved across chain boundaries at the south ends; 889 or
       890 after
     - chains 964 or 965 before; 19 flip-flops moved; 963 or 964 after
   * - eco-place
     - 8 new cells legalized, 59,616 start cells locked
     - 8 new cells legalized, 65,175 start cells locked
   * - eco-route
     - 81 nets; overflow 0 in the final table; router 1 call, 0 violations
     - 85 nets; overflow 0; router 1 call, 0 violations
   * - eco (repair)
     - 18 hold buffers, 1 start cell resized in place, 0 start cells moved; 38 nets routed again,
       overflow 0, router 1 call, 0 violations
     - 28 new cells, 6 start cells resized in place (2 Vt swaps, 4 hold buffers upsized), 2 drivers upsized
       for slew, 0 moved; 67 nets routed again, overflow 0, router 1 call, 0 violations
   * - finish
     - fillers, GDS, final netlist and parasitics (the 1.0 finish stage)
     - the same

``make REV=share equiv-patch`` proved the patched netlist (scan chains held in functional mode) equal to
the synthesized netlist of the changed RTL, in both revisions (EQUIVALENT, exit 0); ``make REV=share
equiv-synth`` proves that netlist equal to the changed RTL. Against the release 1.0 final netlist, the
same comparison ended INCONCLUSIVE with exit 2 (721 registers without a partner), so the check fails on
that bad input.

Timing
------

``make REV=share eco-timing`` (``REV=pfc_share`` alike) times the release 1.0 final layout and the changed
final layout with the same script and extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - base 1.0
     - base 1.1
     - ``pfc`` 1.0
     - ``pfc`` 1.1
   * - pick loop, SS setup
     - +24.3 ps
     - +24.2 ps
     - +8.3 ps
     - +8.4 ps
   * - worst SS setup
     - +24.3 ps
     - +24.2 ps
     - +8.3 ps
     - +5.3 ps
   * - worst FF hold
     - +8.9 ps
     - +8.6 ps
     - +7.0 ps
     - +7.5 ps

The worst ``pfc`` setup path after the change runs from the group table to ``head_index_q``; it kept +5.3
ps. The flow's timing is on its own extraction, which reads more capacitance than sign-off's (section
Sign-off below gives sign-off's figures).

Utilization
-----------

The project's floorplan check on the final layouts, against the synthesized netlist of the changed RTL:
base 46.04 % (8,340.6 um² of cells with scan twins; 46.18 % in release 1.0); ``pfc`` 50.65 % (9,174.9 um²;
50.70 % in release 1.0), still over 50 % and still in ``signoff/pending``.

Sign-off
--------

Both configurations (``signoff/egr_share.toml``, ``signoff/egr_pfc_share.toml``) include the same locked
limits, freeze pins, pin order, outline, placement and clock tree on the release 1.0 final DEF of their
revision, list each removed start cell under ``except`` by name, and compare ``equiv`` with the
synthesized netlist of the changed RTL.

F15, base. ``make REV=share signoff SIGNOFF_ARGS=--record`` on the X1 layout (built at commit 88ac33c;
the build of commit 843ed54 has the same final GDS and netlist, byte for byte). Sign-off ran to its end and
wrote its figures to ``runs/signoff.csv`` (setup +32.2 ps and hold +8.0 ps, 132.5 mW). The machine then
stopped during the project's own checks, and the build folder, with the report that held the verdict,
was lost; F15's verdict is therefore not known. ``signoff run signoff/egr_share.toml --only equiv`` on
the X1 layout passed (6 of 6 items). Release run R3 signed the same layout off again (run F17, SIGNOFF
PASS egr_share with the release bars).

F16, ``pfc``. ``make REV=pfc_share signoff SIGNOFF_ARGS=--record`` on the X2 layout, commit 843ed54:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 385 s
           note: placement: frozen.except allows 28 changes
           note: clock_tree: frozen.except allows 8 changes
   PASS  slack        36 of 36 items passed, 411 s
   ERROR equiv        5 of 6 items passed, 429 s
           error registers: 5 of 14559 registers' next states are undecided: u_pause.st_expire[0],
           u_pause.st_expire[1], u_pause.st_expire[2], u_pause.st_expire[3], u_pause.st_expire[4]
   PASS  rtl          7 of 7 items passed, 616 s
           note: not a full proof: 17 of 45774 compare points rest on 20000 random cycles
           (u_pause.st_expire[0], u_pause.st_expire[1], u_pause.st_expire[2] and 14 more)
   PASS  mutants      2 of 2 items passed, 960 s
   SIGNOFF FAIL egr_pfc_share (not signed off): 29 passed; failed: equiv; not applicable: antenna,
   levels, faults, record

Every other check passed: bench (workload 1000 / 1000, latency 5, multicast 125, pause 18 and 30
cycles), coverage, mutants (the three survivors of run record M1), gate simulation, DRC, LVS, routing,
grid, IR drop 1.32 %, power 132.6 mW, crossings, exceptions, clocks, constraints, and slack: ``func``
setup +15.3 / +154.7 / +207.1 ps and hold +23.3 / +14.2 / +6.1 ps at SS / TT / FF (release 1.0: +14.8 /
+155.6 / +207.5 and +23.3 / +14.2 / +6.0), ``shift`` setup +491.2 / +592.4 / +645.2 ps. ``frozen`` counted
36 cells added, 28 removed, 6 resized, 0 moved and 1,118 nets rerouted, with 49,923 logic cells.

The ``equiv`` failure: the five undecided points are the count of the 32 pause expiries of a cycle. The
layout keeps the pause unit's gates from the release 1.0 synthesis, and the resynthesized netlist builds
that count anew; in release 1.0, where both netlists come from one synthesis, the same points are
decided. ``signoff run --only equiv`` with patience 12 in place of 3 ended the same. The project's own
check stands in: ``make REV=pfc_share equiv-final`` proves the final netlist (scan held at 0) equal to the
synthesized netlist of the changed RTL (EQUIVALENT, exit 0), and on the release 1.0 final netlist it ends
INCONCLUSIVE with exit 2, as its bad case requires. The item is open in ``signoff/pending`` as a tool row,
and the ``pfc`` revision's release stays 1.0.

The own checks after F16: revision match with the base's X1 layout passed (die, core and 1,294 pins with
their edge order); scan shift through 16 chains (963 or 964 flip-flops, and 103); four-state reset on the
RTL and the final netlist; SLVT share 23.76 %; clock tree (SS insertion 256.2 / 284.5 ps, skew 56.0 ps;
TT clock-pin slew 45.4 ps); the LEF, Liberty and netlist view checks; each with its bad case. Two failed:
the floorplan check on the utilization (50.65 %, as in release 1.0, pending) and the constraint views at
TT, where the views count the ``clk`` port budgets from another register than sign-off's and lie 1.1 ps
from its slacks, over the check's 1.0 ps (``signoff/pending``, row ``share_views_sdc``, which the base shares: release run R3).
