S2: first synthesis of the pfc revision
=======================================

The ``pfc`` RTL (``eco/pfc/rtl.patch`` on a copy of the frozen base RTL, commit 5f7a5b4) was synthesized
with the project's synthesis step and settings, beside the base from the same commit, at 3 threads. The
figures are the synthesis report's. ``logic_cells`` leaves out buffers and ties, as sign-off counts it.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - ``pfc``
     - change
   * - logic cells
     - 45,353
     - 52,914
     - +7,561 (+16.7%)
   * - flip-flops
     - 13,459
     - 14,515
     - +1,056
   * - cell area (synthesis)
     - 10,481 um²
     - 11,446 um²
     - +965 um² (+9.2%)
   * - slack by the synthesis estimate, SS
     - +1 ps
     - +18 ps
     -

The pause unit alone, synthesized as its own top, is about 445 um² with 680 flip-flops, 32 clock gates
and about 2,400 gates, of which the 32 timers with their decrement, phase and load logic are most. The
rest of the drop is in the scheduler (latched class, paused bit and its select for each of 48 contexts,
refresh, the PAUSED_CONTEXTS count) and the register block (CLASS_MAP and three counters).

The drop is 9.2% by area against the plan's "about 8%", and the ``pfc`` size of 52,914 logic cells
meets the planned 53,000. With the scan flip-flops mapped and the netlist placed, the cells take
9,408 um², 51.9% of the core less the macros (the base: 8,366 um², 46.2%), which is over the 50% that
the requirements give for the revision in the frozen outline.

The equivalence check of the ``pfc`` netlist with the ``pfc`` RTL passed (``make REV=pfc equiv-synth``).
