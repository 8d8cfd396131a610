A1: pfc area recovery, the pause unit's microarchitecture
=========================================================

Run record P4's ``pfc`` build filled 51.88 % of the core less the macros (9,397.6 um² of cells with scan
twins, in 18,115.0 um²) against the 50 % that the requirements give after the drop, about 9,057 um². This
record and records A2 and A3 are the three attempts to recover the difference, some 340 um², without
cutting a function of the specification and without touching the base. Utilization is read as the plan
defines it: the synthesized netlist, each flip-flop counted as its scan twin, over the core less the
macros (``scripts/utilization.py``).

Where the drop's area is
------------------------

Cells were given to the unit whose registers or macro pins they feed (a walk back from every register
and macro input through the logic, first come), in the base netlist and in run P4's ``pfc`` netlist,
both as synthesized.

.. list-table::
   :header-rows: 1

   * - Unit
     - base (um²)
     - ``pfc``, P4 (um²)
     - change
   * - scheduler
     - 4,307.5
     - 4,732.0
     - +424.5
   * - pause unit
     - 0
     - 504.0
     - +504.0
   * - register block
     - 257.9
     - 347.5
     - +89.6
   * - group table, descriptor input, the rest
     - 3,801.0
     - 3,814.1
     - +13.1
   * - all cells
     - 8,366.4
     - 9,397.6
     - +1,031.2

The drop adds 1,088 flip-flops (14,547 against 13,459): 680 in the pause unit (32 timers of 16 bits,
32 phase counters of 4 bits, the pair state and its status), 270 in the scheduler (a latched lossless
class of 3 bits in each of 48 contexts, the paused bits, two copies of the pair state, refresh flags,
the paused-context count), 120 in the register block (CLASS_MAP and three 32-bit counters) and 18 in
the class path of the descriptor input and group table. At 0.3645 um² a scan flip-flop, they are about
400 um², two fifths of the drop. In the scheduler, the paused bits with their select (a lossless class
and one of 32 pair state bits for each context) take 160 um², and the head choice with the refresh
51 um² more than the base's.

The change
----------

Each pause timer of run P4 held a 16-bit count of quanta and a 4-bit phase, with a decrementer, a load
multiplexer, a phase incrementer and a compare with 1 for each of 32 pairs. The pause unit now keeps one
free-running 20-bit cycle count, and each pair stores the count at which it resumes, the count plus 12q
at the load, and compares it with the count. That is 20 flip-flops a pair as before, but their data come
straight from one shared adder through the pair's clock gate, with no hold multiplexer and no reset: a
resume time is read only while its pair is paused, and only a load, which writes it, pauses a pair. The
count wraps after 2^20 cycles, above the longest pause (0xFFFF quanta, 786,420 cycles), so a paused pair
meets its resume time once and exactly then. The timing at the pins is unchanged: a pair loaded at
edge C+2 expires at edge C+2+12q, and a load wins over an expiry in the same cycle. The RTL assertions
now check each pause against a plain count of its cycles since the load (kept in simulation only;
synthesis drops what only assertions read).

The other candidates of the brief were weighed on the same netlist and not taken:

* Decrementers shared among the 32 timers within the 12-cycle quantum, or a compare in parts with a
  shared scan: all 32 pairs can expire in one cycle (pairs loaded 12q cycles apart), so a pair's
  expiry cannot wait for a shared unit. A scan of the upper 15 bits over a 32-cycle window, with two
  flags and a 5-bit compare for each pair, was estimated at about 115 um² against the 139 um² of the
  32 compares, and adds 64 flip-flops.
* The paused select: a context's bit depends on 11 stored bits and the 32 pair state bits. As an
  AND-OR over the one-hot port for each class it costs about 3 um² a context, which a one-hot class
  (one more flip-flop a context) or a binary port would not lower.
* The second copy of the pair state in the scheduler (32 flip-flops) could become 8 change flags sent
  from the pause unit, for about 6 um²; the three counters could share an incrementer, for about 4 um².
  Neither changes the outcome, and both touch the pick loop's neighbourhood or the counters' timing.

Results
-------

Both netlists synthesized with the project's settings (trial builds of commit aa84247 with the new
``eco/pfc/rtl.patch`` of commit 68e6c33), placed and globally routed with the project's flow, 3 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - A1
   * - logic cells
     - 53,004
     - 49,919
   * - flip-flops
     - 14,547
     - 14,567
   * - cell area with scan twins
     - 9,397.6 um²
     - 9,185.0 um²
   * - utilization
     - 51.88 %
     - 50.70 %
   * - pause unit, by the walk above
     - 504.0 um²
     - 427.3 um², of which the 32 compares with their pair state logic about 140 um²
   * - placed, SS: pick loop, worst path
     - +38.8 ps, +27.7 ps
     - +33.5 ps, +33.5 ps
   * - SLVT share, placed
     - 21.27 %
     - 21.34 %
   * - global route: overflow in the final table
     - 0
     - 0
   * - tightest area, share of the die above 100 %
     - (68.4, 28.5) um at 128 %, 19.1 %
     - (88.9, 84.4) um at 128 %, 16.1 %
   * - SS setup on global routes, after repair
     - -10.1 ps
     - -17.1 ps

The ``pfc`` bench passed with the new unit (``signoff run signoff/egr_pfc.toml --only
lock,design,bench,mutants,coverage``): 16 of 16 bench items, including every pair paused on its own at
1, 2 and 3 quanta, quanta 0, 1, 2 and 0xFFFF and the P1 to P3 cases; mutants passed (27 of 30 and 19
of 20, as before: the survivors 4, 24 and 28 of the shared logic and 101 of the port ring, none in the
pause unit); coverage passed. The four-state reset check and the equivalence with the RTL ran on the
build of run P5.

The attempt recovers 212.6 um² and 1.18 points, against some 340 um² needed. The 640 flip-flops of the
resume times (233 um²) and the 32 compares (139 um²) stay; 20 bits a pair is the least that times
786,420 cycles to the cycle.
