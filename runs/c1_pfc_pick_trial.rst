C1: trial of the pfc pick at 48 contexts
========================================

``CONTEXTS`` = 48 was chosen on the base pick loop alone (run S1). The ``pfc`` revision adds the class
pause to the start condition and the start order, so the scheduler was written in its ``pfc`` form as a
trial and taken through synthesis, floorplan and placement with the project's Makefile, beside the base,
both at 4 threads. The trial is the patch ``eco/pfc/sched_trial.patch``. It has the pause state as a
32-bit register set and cleared by credit codes 8 to 11, a registered paused bit in each context, and the
``pfc`` start rule. It has no pause timers, class map or status counters.

The head of a port becomes its oldest unstarted context with an unpaused class. The next head is chosen
from registered state only (unstarted and paused bits, the age matrix and a refresh flag). When a pause
change reaches an unstarted context of a port, that port takes one cycle to choose its head again and
starts nothing new in it. Inside the loop only the existing select of the next head remains, with one
more registered input. With nothing paused the trial picks exactly as the base.

Results after placement, SS, ``func``, placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - ``pfc`` trial
   * - logic cells
     - 45,201
     - 47,065
   * - worst setup slack, TNS
     - +46.5 ps, 0
     - +36.9 ps, 0
   * - head handle to sibling register (the pick loop), 28 stages
     - +59.9 ps
     - +36.9 ps
   * - reference-count loop
     - +155.2 ps
     - +62.1 ps

Most of the 10 ps lost came from synthesis, not from the pause. Synthesis printed that no reset was named
for the trial and found synchronous resets by behaviour, so it mapped about 1,400 registers with a
synchronous reset against 43 in the base. With ``rst_n`` named in a copy of the synthesis script, the base
placed at +44.6 ps and the trial at +43.5 ps, both on the same 28-stage loop path. The pause costs about
1 ps of the loop. Paths that start at the pause state have +49.6 ps (refresh flag) and more.

Decision: ``CONTEXTS`` stays at 48, and the synthesis script names both resets (``rst_n`` and
``hresetn``) from this run on, so that both revisions map their registers alike.

The base bench passed on the trial for 11 of 12 runs, with the same figures for the workload and
multicast runs. ``random`` failed with 21 errors, because it sends reserved codes with random arguments,
which pause classes in the trial, and without timers a pause lasts until a resume. It passed with pause
events turned off. A separate lockstep simulation of the base and trial schedulers found no difference
in any cycle over 3,000 descriptors with nothing paused, and kept per-class order over 3,000 descriptors
with random pauses and resumes. These simulations are not part of the bench.
