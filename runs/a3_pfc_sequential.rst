A3: pfc area recovery, sequential cells
=======================================

The third attempt of three (run record A1 gives the target). Flip-flops are 58 % of the ``pfc`` cell area
(14,547 scan flip-flops, 5,302 um² of 9,397.6 um² in run P4), so the sequential cells were looked at in
three ways.

Scan twin and drive
-------------------

Every flip-flop becomes the kit's scan flip-flop after the floorplan, and synthesis already maps all but
43 of them to the smallest, DFFHQNx1, whose twin SDFHx1 (0.3645 um²) is the smallest scan flip-flop of
the kit. The 43 of x2 and x3 drive sit on the loops; taking them to x1 would save 0.6 um². Nothing to
recover.

Clock gates in place of hold multiplexers
-----------------------------------------

The RTL already gates the wide banks with its own clock gates (813 of them). Synthesis was asked to turn
the remaining enables into clock gates as well (ICGx1, with the scan enable joined afterwards, as the
inferred gates tie it low):

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - Synthesis of the ``pfc`` RTL
     - clock gates
     - area (um²)
     - util.
     - change
   * - project settings, P4 RTL
     - 813
     - 9,397.6
     - 51.88 %
     -
   * - enables gated, P4 RTL
     - 991
     - 9,273.7
     - 51.19 %
     - -123.9
   * - enables of 8 bits and more gated, P4 RTL
     -
     - 9,270.9
     - 51.18 %
     - -126.7
   * - enables gated, high effort, P4 RTL
     -
     - 9,239.3
     - 51.00 %
     - +50.8 against high effort alone
   * - enables of 16 bits and more gated, high effort, A1 RTL
     -
     - 9,135.7
     - 50.43 %
     - +44.9 against high effort alone
   * - enables gated, gate trees counted free, high effort, A1 RTL
     -
     - 9,177.7
     - 50.66 %
     - +86.9 against high effort alone

The hold multiplexers that remain are mostly not enables. Of the 3,364 AO32 cells that drive a
flip-flop's data pin, 2,169 are the scheduler's age matrix (a bit loads when its own context opens and
clears when the other opens, which is a function, not a hold), and the reorder store's share counts,
which choose between a new share and the count less one, are already behind their clock gates. The
registers are kept by name with their enable cells for the sign-off checks, and synthesis leaves the
multiplexer of such a register. So inferred gating saved 124 um² on the P4 RTL, and added area beside
high effort. Laid out on the P4 RTL (trial build of commit aa84247), the gated netlist placed with the
pick loop at +38.7 ps and an SLVT share of 18.02 %, and the global route kept 13 tracks of overflow
(tightest area (86.6, 20.5) um at 135 %), after a clock tree with 178 more gates. It is not in the
build.

Registers without a reset
-------------------------

The specification's rule is that registers that hold only data have no reset. Of the drop's registers,
the 640 resume-time flip-flops of run record A1 need none and have none; they are in that attempt. The
others carry state that a core reset must clear (pair state, paused bits, refresh flags, CLASS_MAP,
counters and their status). The scheduler's second copy of the pair state already has none. In the
shared logic, the credit increments and the AHB read data could lose theirs, for about 7 um², which
moves nothing.

The attempt recovers nothing that the build can keep beyond A1's resume times.
