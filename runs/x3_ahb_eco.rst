X3: the change ``ahb`` and the ``shift`` hold of ``scan_en`` (runs X3, X4, F19, F20)
=====================================================================================

Release 1.2 mends two faults of the released block in both revisions: a waiting AHB transfer that a core
reset catches as the slave sees the acknowledge ended with OKAY (review finding L5), and no mode checked
hold from ``scan_en`` to the ``hclk`` registers (finding L6). The first is a change named ``ahb``, made on
the routed layouts that carry the change ``share``; the second is a line of the ``shift`` constraints,
which the flow does not read. ``make REV=ahb`` builds the base into ``build/egr_ahb`` from release 1.1's
layout, and ``make REV=pfc_ahb`` builds ``pfc`` into ``build/egr_pfc_ahb`` from the ``pfc`` layout with the
change ``share`` (run record X1), so both revisions now carry the fix of R13e. Every figure below comes
from one build at 8 threads from an empty build folder, of the sources of commit 25dcc7a (runs X3 and X4),
and from the sign-off runs F19 and F20 on it.

The start
---------

The four start layouts were rebuilt from the frozen sources and the ``share`` patches, and their final GDS
and netlists are byte for byte those of release run R3 (the SHA-256 in ``views/*/checksums.txt``).

The failing case first
----------------------

The slave's state WAIT tested the synchronized acknowledge before the synchronized core reset, and the
read data load followed the acknowledge. With ``rst_n`` falling about 2.5 ns after ``ra_req`` rose, the
core executed the access at A+1, its reset cleared ``ra_ack`` at A+2, and at the second ``hclk`` edge
after A+2 the slave saw both for the first time, on the same edge. It took the acknowledge: OKAY after 5
wait states for an access that the reset undoes.

The bench case ``ahb_reset_wait`` (``eco/ahb/base_tb.patch``, ``pfc_tb.patch``) lets ``rst_n`` fall at 240
points across a STATUS read, a CONFIG write and a GROUP write (*Conway-EGR specification*, section Release
1.2). ``make REV=ahb change-cases`` (``REV=pfc_ahb`` alike) runs it on the release 1.2 sources and on the
sources before the change, where it must fail. Output of the base; ``pfc`` failed on the same 15 points:

.. code-block:: text

   ahb_reset_wait on build/egr_ahb/src_before: bench fail, 3 s
     error cycle 15046: STATUS read with rst_n falling 4.50 ns after its address phase: OKAY after 5 wait states, on an edge at which the slave refuses transfers for the core reset
     error cycle 15926: STATUS read with rst_n falling 4.80 ns after its address phase: OKAY after 5 wait states, on an edge at which the slave refuses transfers for the core reset
     error cycle 16219: CONFIG write with rst_n falling 4.80 ns after its address phase: OKAY after 5 wait states, on an edge at which the slave refuses transfers for the core reset
     error cycle 16512: GROUP write with rst_n falling 4.80 ns after its address phase: OKAY after 5 wait states, on an edge at which the slave refuses transfers for the core reset
   PASS  ahb_reset_wait fails on build/egr_ahb/src_before
   ahb_reset_wait on the sources of design_ahb.json: bench pass, 4 s
   PASS  ahb_reset_wait passes on the sources of design_ahb.json

The 15 failing points lie at 4.35 to 5.70 ns after the address phase, 5 for each kind of transfer. The
case runs in the sign-off bench after the ``core_reset`` test (plusarg ``+ahb_reset_wait``), so the bench
keeps its twelve runs.

The fix
-------

``complete = state == WAIT && ack_sync && !core_rst_sync`` (``eco/ahb/rtl.patch``, one patch for both
revisions). The core reset then wins in WAIT, and no read data is loaded. The patch stage
(``eco/ahb/patch.tcl``) makes the same change on the start layout's database:

.. code-block:: text

   patch: 5 readers of u_ahb.u_ack_sync.q move, 3 stay (_067224_ _067223_ _067222_)
   patch: 0 cells removed, 2 added, 5 nets to route again
   eco place: 2 new cells legalized, 59642 start cells locked
   eco route: global route overflow 0 in the final table
   eco router call 1: 0 violations
   eco repair: setup 24.2 ps at slow, hold 8.6 ps at the worse corner, 0 slew or capacitance violations

One NAND2 of the acknowledge and the inverted core reset, beside the acknowledge register, and one
inverter; the three gates that stay feed only the quiet count, and the launch term already needs the core
reset low. In ``pfc`` 7 readers moved and 2 stayed, with the same two cells, 5 nets, overflow 0 and router
0 violations, and the repair stage had nothing to do there either (setup +5.3 ps at SS, hold +7.5 ps).
``make equiv-final`` proved each final netlist equal to the synthesized netlist of its changed RTL
(EQUIVALENT, exit 0), and each start layout's final netlist not equal to it (NOT-EQUIVALENT, exit 1, the
bad case).

The ``shift`` hold
------------------

Commit af429ac took the ``hclk`` input delays of ``scan_en`` out of the ``shift`` constraints, so its
paths to the ``hclk`` registers became ``clk`` to ``hclk`` paths, and the handshake's hold false path
removed their hold check; ``func`` holds ``scan_en`` at 0, so no mode checked it, and that commit's record
did not say so. Commit dd656de gives ``scan_en`` a minimum input delay of 0 against ``hclk`` in ``shift``.
``make shift-hold`` times those paths on the final layouts with the flow's extraction (109 to 112
endpoints, the scan enables of chain 15 and the test enables of the ``hclk`` clock gates; the revision is
put in front of each line):

.. code-block:: text

   base  shift hold slow: 112 endpoints of hclk registers and clock gates, worst 425.0 ps at u_ahb.ra_wdata[7]$_DFF_P_/SE
   base  shift hold fast: 112 endpoints of hclk registers and clock gates, worst 223.3 ps at u_ahb.ra_wdata[7]$_DFF_P_/SE
   pfc   shift hold slow: 109 endpoints of hclk registers and clock gates, worst 512.3 ps at u_ahb.hrdata[11]$_SDFF_PP0_/SE
   pfc   shift hold fast: 109 endpoints of hclk registers and clock gates, worst 281.5 ps at u_ahb.hrdata[11]$_SDFF_PP0_/SE

The paths hold by far, because the enable's buffer tree is slower than the ``hclk`` tree, so the layouts
did not change for it. The views of both layouts were written again, and their ``shift`` constraints
carry the line.

F19, base
---------

``make REV=ahb signoff SIGNOFF_ARGS=--record``, started from the build above:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 6 s
   PASS  frozen       5 of 5 items passed, 518 s
   PASS  equiv        6 of 6 items passed, 379 s
   PASS  slack        36 of 36 items passed, 670 s
   PASS  rtl          7 of 7 items passed, 1286 s
   PASS  mutants      2 of 2 items passed, 1404 s
   PASS  exceptions   3 of 3 items passed, 5590 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egr_ahb: 30 passed; not applicable: antenna, levels, faults, record

Figures, against release 1.1's run F17: ``func`` setup +32.2 / +162.1 / +219.9 ps (+32.2 / +163.3 /
+220.0) and hold +25.1 / +15.7 / +7.9 ps (+25.1 / +15.7 / +8.0) at SS / TT / FF, ``shift`` setup +415.3 /
+540.7 / +608.9 ps and hold +25.1 / +15.7 / +7.9 ps, the worst ``shift`` hold paths being those of
``func``; IR drop 1.26 % on VDD and 1.32 % on VSS; 132.5 mW; 45,046 logic cells; ``frozen`` counted 2
cells added, 0 removed, 0 resized, 0 moved and 13 nets rerouted. Bench: 1000 reads and 996 cells out per
1,000 cycles, 5 cycles from read return to cell out, 125 reads per 1,000 multicast cells, as in release
1.1. Coverage 99.13 % of lines and 98.49 % of branches (98.70 % and 98.11 % in release 1.1, the new case
reaching the slave's reset paths); mutants 28 of 30 and 19 of 20 caught, as in release 1.1.

The own checks that followed passed: scan shift through 16 chains (889 or 890 flip-flops in the core
chains, 103 in chain 15), four-state reset on the RTL and the final netlist, SLVT share 21.71 %, the clock
tree (SS insertion 257.6 ps mean and 282.8 ps max, skew 61.1 / 42.2 / 33.9 ps), the equivalence of the
final netlist with the synthesized one and its bad case, and the LEF, Liberty, netlist and constraint
views, each with its bad cases. The constraint views agree with sign-off at every corner and mode, TT
included, where the views of release 1.1 missed by 1.1 to 1.4 ps. The floorplan check failed only
because it looked for the bump map in the start folder, which a change on a change's layout does not
have. Commit 7796197 points it at the floorplan's own, and ``make REV=ahb check-floorplan`` then passed
(utilization 46.05 %, every bad case failing as it must).

F20, pfc
--------

``make REV=pfc_ahb signoff SIGNOFF_ARGS=--record``, after F19's sign-off had ended:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   OPEN  equiv        5 of 6 items passed, 647 s
           error registers: 5 of 14559 registers' next states are undecided: u_pause.st_expire[0],
           u_pause.st_expire[1], u_pause.st_expire[2], u_pause.st_expire[3], u_pause.st_expire[4] [open: tool: ...]
   PASS  rtl          7 of 7 items passed, 970 s
           note: not a full proof: 17 of 45774 compare points rest on 20000 random cycles (u_pause.st_expire[0], ...)
   PASS  exceptions   3 of 3 items passed, 5480 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN egr_pfc_ahb (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record

The same five registers stay undecided as on the ``pfc_share`` layout in runs F16 and F18, and in a run
of that layout's ``equiv`` check alone with sign-off 1.6d before the change was made (``signoff run
signoff/egr_pfc_share.toml --only equiv``: 5 of 6 items passed, the same five registers). The pause unit is
untouched by both changes, and the layout keeps its gates from the release 1.0 synthesis while the
synthesized netlist of the new RTL builds the expiry count anew. The item is a tool row in
``signoff/pending`` (``egr_pfc_ahb:equiv:registers``), with ``make REV=pfc_ahb equiv-final`` standing in
(EQUIVALENT, and NOT-EQUIVALENT on the bad case), and the ``pfc`` revision of release 1.2 is released
from this layout without a sign-off pass.

Figures: ``func`` setup +15.3 / +154.8 / +207.1 ps and hold +23.3 / +14.2 / +6.1 ps at SS / TT / FF
(``pfc_share`` in run F16: +15.3 / +154.7 / +207.1 and +23.3 / +14.2 / +6.1), ``shift`` setup +491.2 /
+592.4 / +645.2 ps and hold +23.3 / +14.2 / +6.1 ps; IR drop 1.26 % and 1.32 %; 132.6 mW; ``frozen``
counted 2 cells added, 0 removed, 0 resized, 0 moved and 8 nets rerouted. Bench: 1000 reads and 1000
cells out per 1,000 cycles, 5 cycles, 125 reads per 1,000 multicast cells, pauses of 18 and 30 cycles.
Coverage 99.25 % of lines and 98.66 % of branches; mutants 28 of 30 and 19 of 20.

The own checks: scan shift through 16 chains (963 or 964 flip-flops, and 103), four-state reset, SLVT
share 23.76 %, the clock tree (as the ``pfc_share`` layout), the equivalence of the final netlist with the
synthesized one and its bad case, the revision match against the base of release 1.2, and the LEF,
Liberty and netlist views passed. The constraint views failed at TT, as those of the ``pfc_share`` layout
did in run F16: they count the ``clk`` port budgets from ``u_sched.g_context[47].handle_r[6]``, and 10 of
23 ``func`` and 9 of 23 ``shift`` port slacks lie 1.0 to 1.1 ps from sign-off's (``func TT setup: 155.8
ps against 154.7 ps``); SS and FF passed (``signoff/pending``, row ``share_views_sdc``). The
floorplan check failed on the utilization: it reads 50.84 % (9,210.0 um2) because it counts the cells of
the synthesized netlist, here the new synthesis of the release 1.2 RTL, which the layout does not use.
The layout keeps the cells of the ``pfc_share`` layout (50.65 %, run X2) and adds two of 0.13 um2. Both
figures are over the 50 % of the requirements (``signoff/pending``, row ``pfc_utilization``).
