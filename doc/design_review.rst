=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the
requirements and the plan. Each finding below came with a failing case worked through the plan, and the
plan was then fixed. The last column names the testbench run or the flow step that covers the finding.

R13 came from the first runs of the testbench. Its fix changed the pick rule, so the change was reviewed
in the same way, by a reviewer with no part in the design who got the requirements, the plan and the
change. The review's own findings on the change are R13a to R13c.

.. list-table::
   :header-rows: 1
   :widths: 8 35 8 26 23

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Reference-count forwarding compared whole handles. Handles 0x010 and 0x011 share word 1, and their
       copy-done events one cycle apart made the second read fall on the edge that writes the word, so
       its count and ``rel_valid`` went X.
     - high
     - Forward by word address (``handle[11:4]``) and keep the whole written word.
     - ``refcount_forward`` (h and h+1, h and h+16, a pair on macro 1, with the memory model returning X
       on a collision), and the pipeline model in the specification, section Protocol model check
   * - R2
     - With 8-port multicast and MACs draining at 50 Gb/s, credits came back in different cycles. Each
       pick found one sibling with a credit, and every cell was read 8 times.
     - high
     - Started siblings at one cell stay in step for at most ``SHARE_WAIT`` cycles (64 after reset).
       Unstarted siblings are never waited for.
     - ``multicast``, ``multicast_reads_per_kcell`` at most 130 against an ideal 125 (with R13)
   * - R3
     - In ``pfc``, one paused class blocked every class of its port through the start order. About 32
       descriptors later every context was held, and the slice stopped for the whole pause, up to
       786,000 cycles.
     - high
     - The start order skips paused classes, and the base order is unchanged. Intake stops only with no
       free context. The queue manager's bound on a paused class is in the integration notes.
     - ``pause`` run of the ``pfc`` bench, with 0xFFFF quanta on one port and class, lossy traffic on
       that port and unicast on the others, each port's rate checked
   * - R4
     - Credit counters cleared at core reset could only be refilled by a credit return, and returns are
       dropped while the internal reset lasts. A return in the first cycle after ``rst_n`` rose was lost
       and the port kept 0 credits.
     - high
     - Counters reset to 32, the ring depth. The MAC side, reset with the slice, returns credits only
       for cells it has received.
     - ``core_reset``, in mid-traffic, with credits returned as soon as cells arrive after the reset
   * - R5
     - The pick loop reached credit counters in the east third over about 280 um of wire (130 to 240 ps)
       and the free list in the middle band, inside one cycle.
     - high
     - Credit counters and the free-entry count sit in the scheduler. The east edge keeps the input
       register and decode and sends registered increments.
     - placed timing of the pick loop at the slow corner, and the floorplan check of the counters'
       region
   * - R6
     - Empty-mask and copy-done releases could both push the valid-only release queue in one cycle, two
       pushes against one pop for as long as both kinds arrive.
     - medium
     - An empty-mask descriptor waits in any cycle with a copy-done release or a full queue. The queue
       has four entries.
     - ``empty_mask``, a burst of one-cell unicast followed by back-to-back empty masks, each handle
       released once
   * - R7
     - The group table has no write mask and a word holds four groups. A legal AHB byte write to one
       group wrote the other three with undriven lanes.
     - medium
     - The group table takes 32-bit accesses only, and other sizes end with ERROR.
     - ``group_access``, a byte write to group 5 ending with ERROR and groups 4 to 7 unchanged and still
       expanding correctly
   * - R8
     - The first AHB transfer after ``hresetn`` rose was lost. The slave's synchronized reset lasted two
       more cycles while ``hreadyout`` showed OKAY.
     - medium
     - The slave uses ``hresetn`` directly, as the AHB system deasserts it synchronously, and it is
       timed as an AHB input.
     - ``fabric_reset``, a write in the first ``hclk`` cycle after ``hresetn`` rises, then a read back
   * - R9
     - IR drop fed over the full length of the M9 pins read under 1% and could not fail, although the
       macros alone draw 42 mW.
     - medium
     - The 2% covers bump to cell. Feed points are the VDD and VSS bumps, each net on a 40 um grid,
       offset by 20 um.
     - sign-off ir check with the bumps as ``power.sources``
   * - R10
     - With macros counted, 46% for the base and 50% after an 8% logic drop cannot both hold in one
       outline (46% gives 48.6%).
     - medium
     - Utilization is standard-cell area over the core less the macros. The first estimate becomes
       about 189 x 95 um.
     - utilization script on both revisions' placed databases, against 46% and 50%
   * - R11
     - Raising ``CONTEXTS`` toward 48 to reach a cell count adds about 4,000 cells and lengthens the pick
       loop without adding throughput.
     - medium
     - No change. The context count is the sizing parameter that the requirements name, and more
       contexts hold more copies in flight, which paused classes need. The value must meet setup at the
       slow corner in the pick loop.
     - first-synthesis run record, with ``logic_cells`` and the pick loop's slow-corner slack at the
       chosen value
   * - R12
     - The plan put the macros' pins on a short edge. The LEF has them along the 33.6 um edge at x = 0.
     - low
     - Wording fixed. The face-to-face pairs already assumed the long edge.
     - floorplan check of macro orientation and pin-edge direction
   * - R13
     - With the R2 fix, 8-copy multicast packets of 1 to 24 cells under credits paced at 50 Gb/s read
       184 cells per 1,000 sent (``multicast``, first run), and 4-cell packets 420. Every port has just
       run out of credits when a packet starts, the ports regain a credit in different cycles, and
       unstarted siblings were never waited for, so each copy started alone and could stay apart for
       the whole packet.
     - high
     - A port's candidate (its started context, or its oldest unstarted one when no packet is started)
       waits for sibling candidates at the same cell, unstarted ones included, for at most
       ``SHARE_WAIT`` cycles. Siblings that are not their port's candidate are never waited for.
     - ``multicast``, at most 130 reads per 1,000 cells
   * - R13a
     - ``pfc``: a paused oldest unstarted context, taken as its port's candidate, would block the port's
       lossy classes for the whole pause, as in R3.
     - high
     - The unstarted candidate is the oldest unstarted context whose class is not paused.
     - ``pause`` run of the ``pfc`` bench
   * - R13b
     - A hold timer that starts when a context opens runs out while the copy waits behind an earlier
       packet, so copies of short packets start apart again (199 reads per 1,000 cells in the
       reviewer's cycle model).
     - medium
     - wait(c) counts only cycles in which c is its port's candidate and held, and clears when c issues.
     - ``multicast``
   * - R13c
     - Taking the sibling's candidate bit from the start-order logic of the same cycle puts that logic in
       series with the sibling compare inside the one-cycle pick loop, three to four more gate levels.
     - medium
     - The hold reads the registered candidate bit of the previous cycle. The hold changes only how often
       reads are shared, never which cells a port receives.
     - placed timing of the pick loop at the slow corner
   * - R13d
     - A MAC that stops for longer than ``SHARE_WAIT`` leaves its port one packet behind its siblings.
       Its copies are then never candidates together with theirs, and every cell is read twice (250
       per 1,000 in the reviewer's model) until the port's ring drains.
     - low
     - None. Sharing is required only at one cell, and the specification gives the figure for
       undisturbed traffic.
     - none; listed as a known weakness
   * - R13e
     - Found by the pipeline model after the change. The hold reads the sibling's candidate bit of the
       previous cycle, so in a sibling's first cycle as a candidate it is not waited for. When a packet's
       copies become candidates in the cycle after the previous packet's last read, a port that already
       has a credit reads cell 0 alone (model switch ``SHARE_FROM_FIRST_CYCLE``).
     - medium
     - Closed in release 1.1 by the change ``share`` (section Third review, release 1.1). A head waits
       for a sibling head whose port carries no started packet in the same cycle, from the sibling's first
       cycle as head. Release 1.0 keeps the weakness, and so does the released ``pfc`` revision, whose
       changed layout is not signed off (sign-off's ``equiv`` leaves 5 registers undecided; run record
       X1). The multicast run is not affected, because every port has run out of credits when a packet
       starts there.
     - pipeline model with ``CANDIDATE_NOW``; bench cases ``share_after_last`` and ``share_first_cycle``,
       which fail on the 1.0 RTL and pass on 1.1; run record X1; runs F16, F17 and F18 (release run R3)


Second review of the plan
=========================

A second review read the plan and the requirements again, without runs, and reported the five cases
below. Each was then shown or disproved on the design as built, by a directed bench case, a trial run or
the specification's own rules.

.. list-table::
   :header-rows: 1
   :widths: 8 35 8 26 23

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R14
     - ``pfc``: 31 unstarted class-3 copies for port 0 are accepted before port 0 gets a long class-3
       pause. They keep their contexts, the next descriptor (class 0 for ports 1 and 2) finds too few free,
       and intake stops every port for the whole pause, however fast the queue manager stops class 3,
       because the plan bounds only copies sent after the pause.
     - high
     - The queue manager limits lossless copies in flight whatever is paused: 8 for each port and lossless
       class, ``CONTEXTS`` - 16 in all (integration notes, section Queue manager). The block needs no new
       pin for this. P1 later lowered the first limit to 6.
     - ``pfc`` bench, runs ``limits +pfc=qm_limits`` and ``workload +pfc=one_paused``
   * - R15
     - A read issued before a core reset returns 150 cycles after its request, after intake has reopened
       and the tag has been issued again, so its data is stored as a new packet's cell.
     - high
     - None needed in the design: the interface already requires every read to return within 128 cycles,
       and with a reset of at least 16 cycles and the 128-cycle clear every earlier return arrives before
       ``dsc_ready`` rises. Such returns are dropped and counted as bad tags.
     - ``core_reset``, 104 returns at the interface's latest, 127 cycles after their read, behind a
       16-cycle reset, with every tag issued again; seen to fail with a 32-cycle clear
   * - R16
     - A fabric reset clears the slave's address, write flag and data while the core side samples them
       for a group write, so a partly cleared address overwrites another group's masks.
     - high
     - None needed in the design: the held command registers have no reset, and after a fabric reset the
       slave launches nothing until the acknowledge has been low for seven ``hclk`` cycles.
     - ``fabric_reset``, a fabric reset at every ``hclk`` edge of a GROUP write, checking the target and
       every word that one cleared address bit could reach. Zero-delay simulation can't show bits caught
       while they change, so the case was seen to fail on a variant in which the reset clears some of the
       bits and the core side reads them live (the write landed on word 254).
   * - R17
     - A core reset of two cycles falls between two ``hclk`` edges during a register access. The slave
       never sees it, the core side waits for the request to fall, and the bus hangs.
     - high
     - None needed in the design: the interface gives ``rst_n`` a minimum low time of 16 ``clk`` cycles,
       which the slave's synchronizer always sees, and the slave then ends the access with ERROR and drops
       its request.
     - ``core_reset``, a 16-cycle reset at each of 11 ``hclk`` offsets and 3 phases of a CONFIG write, a
       GROUP write and a counter read, with a bound on wait states; the bench's reset driver fails a
       shorter reset, and with 2-cycle resets the bus was seen to hang
   * - R18
     - ``CONTEXTS`` is raised to the largest value whose base pick loop still meets setup, and the
       ``pfc`` pause mask, which lengthens that loop, then misses setup in the frozen floorplan.
     - medium
     - The value must also meet setup with the ``pfc`` scheduler (specification, section Size). A trial at
       48 contexts placed at +36.9 ps against the base's +46.5 ps, and at +43.5 against +44.6 with the
       resets named in synthesis, which the synthesis script now does.
     - run record C1


Second review of the pfc plan
=============================

The ``pfc`` plan was reviewed again against the landed base, and the five cases below were reported.
Each changed the ``pfc`` design as the specification, section The pfc revision, now gives. The last
column names the bench case or run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 8 35 8 26 23

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The queue manager's lossless limits were 8 for each port and lossless class and 32 in all, counted
       from transfer to handle release. Four pairs paused with 8 copies each, or port 0 paused while four
       8-port lossless multicast descriptors wait for it, fill the 32, and every other lossless pair stops
       for the whole pause (786,000 cycles at 0xFFFF). With nothing paused, 32 copies counted for about
       L + 16 cycles each carry 0.44 one-cell copies a cycle at a read latency L of 56, against 0.667 for
       line rate.
     - high
     - 6 for each pair and 32 in all, so four paused pairs hold at most 24 and any other pair keeps its
       own 6. The integration notes give the rate against read latency, and the count of a multicast
       descriptor on all its ports as a stated limit, with the queue manager holding lossless multicast
       for a pair that it knows to be paused.
     - ``pfc`` bench, case P1: a queue manager model enforcing the limits, the rate of one-cell lossless
       unicast with nothing paused, and a fifth pair's rate with four pairs paused at 0xFFFF
   * - P2
     - A class map write with copies in flight left held contexts that no event of their new class would
       free, or held contexts that the queue manager did not count.
     - high
     - Each context latches its lossless class when it opens, and a map write applies to descriptors
       accepted after it. The integration notes give the change sequence, which counts the class before
       the write and keeps the order.
     - ``pfc`` bench, case P2: map writes in both directions during a 0xFFFF pause with copies held;
       protocol model, ``pfc`` switches ``MAP_SEQUENCE`` and ``MAP_WRITE_WAITS``
   * - P3
     - Expiry and refresh had no defined path into the registered paused bits, and a 12-cycle tick shared
       by all timers cut a one-quantum pause to anything from 1 to 12 cycles.
     - high
     - Each context's paused bit is recomputed in every cycle and registered, off the pick loop, from the
       32-bit pair state and the latched class. A load wins over an expiry, and each timer has its own
       phase, so its first quantum counts from the event.
     - ``pfc`` bench, case P3: four classes of one port paused in consecutive cycles, a refresh in the
       expiry cycle, and pauses of 1 and 2 quanta measured; the RTL assertion on the timers
   * - P4
     - The scheduler trial of run C1 wired the ``crd_*`` pins from the east edge straight into the west
       scheduler.
     - medium
     - Pause events are decoded and registered at the east edge beside the credit decode, and the
       registered 32-bit pair state goes west.
     - run records P3 and P4: the ``pfc`` layout routed and signed off (runs F9 and F11), setup +16.6 ps
       at the slow corner; with the pause unit of run record A1, run F12, +14.8 ps
   * - P5
     - The kept credit region at the east edge, about 8.3 x 20.5 um, cannot hold 32 timers of 16 bits,
       about 184 um² of flip-flops.
     - medium
     - The pause unit has a kept region of its own beside the credit region, at least 620 um², derived from
       its contents in the specification, section Pause unit region.
     - floorplan check of the ``pfc`` placement: all 712 cells of the pause unit inside its region, which
       they fill to 55.0%; with the resume times of run record A1 (run P5), all 732 inside, at 57.2%

Findings on the landed base
===========================

These findings came from reading the signed-off base and ``pfc`` revisions and from running cases on them.

.. list-table::
   :header-rows: 1
   :widths: 8 35 8 26 23

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - ``scan_en`` was timed in no mode, since both modes held it by case analysis. A slew miss on its
       buffer tree was found only by sign-off.
     - medium
     - Done. The ``shift`` mode times ``scan_en`` as an input at its 4 ns budget at 100 MHz, and ``func``
       keeps its case analysis. The flow's repairs read the limits with ``scan_en`` free.
     - run records F4 and F5: the first run with ``scan_en`` timed found a cross-clock bound that took it
       in and an 18 ps hold miss, both fixed; slack and electrical checks pass in both modes since
   * - L3
     - At ``CONTEXTS`` = 48 the base has 45,353 ``logic_cells`` against the specification's estimate of
       49,000, and the planned ``pfc`` size rested on the same estimate.
     - low
     - The specification, section Size, gives the planned size as measured: the base at 45,353, and
       ``pfc`` as the base plus its measured drop. The context count is at the top of its accepted range,
       and the size is neither padded nor the function cut. The ``pfc`` utilization is measured in the
       frozen outline against 50%.
     - run F2 for the base; run record S2 for the ``pfc`` synthesis (52,914 logic cells); the placed
       ``pfc`` utilization is 51.9% against 50%, listed as open
   * - L4
     - The signed-off ``pfc`` revision (run F9) filled 51.88% of the core less the macros in the frozen
       outline, against the 50% that the requirements give after the drop: its drop added 1,031 um² (12.3%)
       to the base's cells with scan twins, where 50% allows 691 um² (8.3%).
     - medium
     - Three attempts to recover area without cutting a function or touching the base. The pause unit
       stores a resume time for each pair and compares it with one cycle count (taken). A longer
       synthesis search and inferred clock gates recovered more at synthesis but left global-route
       overflow (not taken); the kit's smallest cell sizes cost the pick loop 27 ps (not taken). The
       revision now fills 50.70%: still over 50%, listed as open.
     - run records A1, A2 and A3 (synthesis, placement and global route of each attempt), P5 (the
       build) and F12 (its sign-off)
   * - L5
     - STATUS read at ``hclk`` edge H0, ``ra_req`` at H1, ``rst_n`` falling about 2.5 ns after H1. The
       core executes the access at A+1 and its reset clears ``ra_ack`` at A+2, and at H5 the slave sees
       the acknowledge and the core reset on the same edge. It took the acknowledge and ended the
       transfer with OKAY after 5 wait states, although a transfer at H6 already got ERROR. A CONFIG write
       that ended so read 64 after the reset.
     - medium
     - Release 1.2: the slave completes on the acknowledge only while it does not see the core reset,
       so such a transfer ends with ERROR (*Conway-EGR specification*, section Release 1.2).
     - bench case ``ahb_reset_wait``, failing on the release 1.1 sources and passing on 1.2 in each
       revision (``make REV=ahb change-cases``, in CI and in the sign-off bench)
   * - L6
     - In ``shift``, ``scan_en`` had input delays against ``clk`` only, and the handshake's hold false
       path from ``clk`` to ``hclk`` removed the hold check of its paths to the scan enables of chain 15
       and the test enables of the ``hclk`` clock gates. ``func`` holds ``scan_en`` at 0, so no mode
       checked that hold, in the constraints or in the views.
     - medium
     - A minimum input delay of 0 against ``hclk`` on ``scan_en`` in ``shift``, so those paths are held
       from the ``hclk`` edge.
     - ``shift`` hold at SS, TT and FF in the sign-off of release 1.2 and in its views


Third review, release 1.1
=========================

Release 1.1 closes R13e by a change named ``share``, made on the routed 1.0 layouts of both revisions. One
reviewer, reading only, took the requirements, the plan of the change, review rows R13 to R13e, the
specification, the scheduler's RTL, the layout and scan stages and both sign-off configurations, and
reported the five cases below. Each was checked against the RTL before the change was made, and the plan
was fixed. The last column names the bench case or run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 8 35 8 26 23

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A candidate bit registered from the pick's next-state values depends on ``taken`` and the last-cell
       flag, so its fan-in is the whole 8-way select. Copied as new cells beside the locked 1.0 select, it
       doubles the load on every register of the loop, against +14.8 ps of setup at SS in ``pfc``, and
       adds area to ``pfc``.
     - high
     - The hold reads each sibling port's started-context register (``run_q``), which the loop already
       has. The change removes the eight candidate registers and their gates, and the patch moves their
       loads to one new inverter of ``run_q`` for each port, placed beside that register. Moving the loads
       onto the register's own inverters instead cost the ``pfc`` pick loop 6 ps at SS.
     - run record X1: cells added and removed, pick loop and worst setup at SS beside 1.0's, ``pfc``
       utilization; the patched netlist proved equal to the synthesized netlist of the changed RTL, and
       sign-off's ``equiv`` against it
   * - E2
     - The sweep removes 1.0 gates, and a resized cell in rows at a density of 0.85 is moved by the
       legalizer. ``[frozen]`` placement fails on each.
     - medium
     - Every start cell stays locked. A resized start cell keeps its size only where the larger cell fits
       where it stands, and otherwise gets its old master back. Each removed start cell and the eight
       removed clock sinks are listed under ``except`` by name.
     - ``[frozen]`` placement and clock_tree in runs F16, F17 and F18 (0 cells moved in both revisions)
   * - E3
     - A bit from next-state values misses the copy allocator's open. Mask {1, 6} on idle ports, port 1
       with credits and port 6 without, copies opened in T-1 and T: in T+1, port 6's first cycle as a
       candidate, port 1 reads cell 0 alone. A case after the previous packet's last read passes
       regardless.
     - medium
     - The hold covers the first cycle as head, which is also the cycle in which the copies are armed. A
       second bench case builds this one, and the pipeline model runs with ``CANDIDATE_NOW``, which also
       sets ``SHARE_FROM_FIRST_CYCLE``.
     - bench cases ``share_after_last`` and ``share_first_cycle``, both failing on the 1.0 RTL and
       passing on 1.1 in each revision (``make REV=share change-cases``, in CI); pipeline model run
   * - E4
     - One ``share`` patch applied after the ``pfc`` patch is rejected, because the ``pfc`` patch rewrote
       the candidate register's line and renamed the second-head terms.
     - medium
     - One patch for each revision.
     - ``make REV=pfc_share src`` in CI applies the ``pfc`` and ``share`` patches
   * - E5
     - New flip-flops stitched next to their neighbours leave one chain four over the others, and the
       floorplan check's balance item fails.
     - low
     - The change adds no flip-flop. It removes eight from one chain, so runs of flip-flops move between
       neighbouring chains at their south ends until the chains differ by one at most.
     - floorplan check and scan shift check on both ECO layouts (run record X1)

