M1: mutants
===========

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic. On the first
draw that ran with every bench run passing, 26 of 30 and 16 of 20 were caught (one more was proved
equivalent), which passed the bars. Each survivor then got a better test or a reason:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 21
     - one bit of a port's started handle inverted in the pick's handle compare
     - caught: ``limits`` now starts packets whose handles are one bit apart beside a stopped port
   * - 90
     - the lockstep wait limit compare stuck at 0
     - caught: ``limits`` runs the lockstep case with every port as the waiting one
   * - 109
     - an arm of the AHB slave's response state never taken
     - caught: ``core_reset`` sweeps core resets across a register access and checks its response
   * - 110
     - a clock-gate enable stuck at 1 on one age-matrix bit
     - caught: ``limits`` reuses contexts 35 and 39 (and 4 and 46) behind older ones
   * - 4
     - release-queue slot 2 loaded on the wrong condition
     - not visible at the pins: the queue takes at most one push a cycle and pops whenever it holds an
       entry, so it never holds more than one, and slot 2 reaches ``rel_handle`` only while ``rel_valid``
       is low
   * - 22
     - the reorder store's read-valid term stuck at 1 for entry 89
     - not visible: ``rd_entry`` is 0 whenever no read is made, so the extra decrement falls only in
       the first reset cycle and is overwritten at the entry's next allocation
   * - 26
     - the reset of the registered candidate bits stuck inactive
     - not visible: from the second reset cycle the bits' next value is 0 anyway, and the reset lasts at
       least 16 cycles
   * - 98
     - bit 5 of a ring's count after a pop stuck at 0
     - not visible: a ring holds 1 to 32 entries when it pops, so the bit is always 0; 33 would need a
       MAC that returns credits for cells it has not received

The four reasons were probed: assertions bound into the real RTL held each stated condition over all
twelve runs. After the new tests the same draw scores 27 of 30 and 19 of 20 (plus one equivalent).
Figures from ``signoff run signoff/egr.toml --only mutants -j 4``.
