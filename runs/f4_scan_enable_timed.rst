F4 and F5: sign-off with scan_en timed in shift mode
====================================================

Both modes used to hold ``scan_en`` by case analysis, so its buffer tree to the scan-enable and clock-gate
test-enable pins was timed in neither, and run F2 met a slew miss on it only at sign-off (review finding
L1). The shift constraints now time ``scan_en`` as an input at its 4 ns budget against ``clk`` and
``hclk``. The base was rebuilt from commit 0d07534 with the flow of F2 and signed off with ``make
signoff`` at 8 threads.

F4: the first run
-----------------

Every check before timing passed as in F2, apart from these:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
         fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst (clk) to u_ahb.u_core_rst_sync.meta
         (hclk), rst_n (asynchronous) to u_rst_sync.meta (clk)
   FAIL  slack        30 of 36 items passed
         fail setup/shift/SS: -4.8666 ns (at least 0), scan_en to u_reorder.g_entry[37].u_state_gate.u_icg/SE;
         14879 of 44186 endpoints miss
         fail hold/shift/SS: -0.017863 ns (at least 0), scan_en to u_reorder.g_entry[113].state[3]$_DFF_P_/SE;
         1 of 44137 endpoints miss

The setup misses are paths that start at ``scan_en`` against ``hclk`` and end at ``clk`` registers (and
the reverse). The crossing bounds of the register handshake (``set_max_delay`` of one core period from
``hclk`` to ``clk``) took them in, with the 4 ns input budget. The hold miss is a scan-enable pin fed
straight from the port buffer, 18 ps short at SS and 11 to 12 ps at TT and FF. No repair had seen it,
because the flow times the functional constraints, which hold ``scan_en`` at 0. The two reset crossings
were listed for ``func`` only and now also appear in ``shift``. The run was stopped after timing.

Fixes (commit 4faa8ce):

* In the shift constraints, ``scan_en`` launched against one clock is no path to the other clock's
  registers (two ``set_false_path -through [get_ports scan_en]`` lines with their reason). Each register
  still takes ``scan_en`` against its own clock's 4 ns budget.
* The eco stage reads hold with ``scan_en`` free as well, and repairs it in a second hold pass with
  ``scan_en`` free. Hold does not depend on the period, and these paths' setup at the functional period
  means nothing, so that pass may break setup there.
* The reset crossings are listed for both modes.

F5: the run after the fixes
---------------------------

The eco stage found hold at -20.4 ps with ``scan_en`` free and ended at +10.1 ps (FF, extracted wires),
with 739 hold buffers and 123 resized cells over both passes, and routed them clean in one router call.
Sign-off then passed lock, placement, size, structure, design, grid, bench, macros, equivalence,
crossings (9 of 9), coverage, LVS, parasitics, electrical, corners, rtl and slack (36 of 36, both modes
at all three corners).

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 1016 s
         error final/build: make exited with -15: make[1]: *** Deleting intermediate file
         'Vbench__ALL.verilator_deplist.tmp'

The gate simulation's build of the final netlist ran out of its time while the machine also ran layout
experiments and benches at about 24 threads of load on 15 cores. It is a time-out, not a fault of the
design, and the run was stopped. Whole sign-off runs since then are made with the machine otherwise
idle.
