B1: multicast sharing under paced credits
=========================================

The first whole bench run on the integrated RTL passed eleven of its twelve runs. ``workload`` gave
``reads_per_kcycle`` 1000 and ``cells_out_per_kcycle`` 996, and ``latency`` gave
``return_to_out_cycles`` 5. The ``multicast`` run failed::

    error cycle 5153: multicast took 184 reads per 1,000 cells, the bound is 140

The run sends 30 eight-copy packets of 1 to 24 cells while every MAC drains one cell per 12 cycles. It
needed 588 reads for 3,192 cells. The figure followed the packet length: 4-cell packets gave 420, 1 to 16
cells 229, 64 cells 152 and 255 cells 128.

Diagnosis. Copies stayed in step inside a packet, as the R2 fix intends. At every packet start, though,
every port had just run out of credits and regained one in a different cycle. Unstarted siblings were
never waited for, so each copy started alone and read the first cell by itself, and a copy that fell
behind by more than one credit interval stayed behind for the whole packet.

Fix. A port's candidate (its started context, or its oldest unstarted one) now waits for sibling
candidates at the same cell, unstarted ones included. The change went through the same review as the
plan, whose findings added a per-candidate timer, the sibling's registered candidate bit inside the
one-cycle loop, and, for ``pfc``, paused classes left out of the candidate (review findings R13 to
R13d). The specification's bound became 130 against an ideal 125.

After the change the same bench passed all twelve runs. Figures from the sign-off bench check on the RTL
of the change::

    figures: bench_reads_per_kcycle=1000 bench_cells_out_per_kcycle=996
             bench_return_to_out_cycles=5 bench_multicast_reads_per_kcell=125

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``multicast_reads_per_kcell``
     - 184
     - 125
   * - ``egr_sched`` cells, synthesis at 48 contexts
     - 24,740
     - 27,187
   * - ``egr_sched`` at 700 ps, synthesis estimate
     - met, +8.3 ps
     - met, +5.3 ps

The synthesis figures are estimates before layout; the placed pick loop is in run P1.
