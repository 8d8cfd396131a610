========================
Conway-EGR specification
========================

Conway-EGR (``egr``) is the multicast egress read and reorder engine of one slice of a 12.8 Tb/s switch. A
slice serves eight 50GbE ports. The block takes packet descriptors from the queue manager, expands each
into one copy for every destination port of its group, reads the packet's 64-byte cells from the packet
buffer with tagged requests, restores the order of the returned cells for each port and sends them to the
MAC side. When the last local copy of a packet has left, its handle goes back to the buffer manager.

The sustained rate is one cell read and one cell out per core cycle. That is 512 bits at 1.172 GHz, or
600 Gb/s, a speedup of 1.5 over the 400 Gb/s of the eight ports. The block is one flat level in ASAP7
with 11 SRAM macros, and it has two revisions in one outline with identical pins. These are ``base`` and
``pfc``, which adds priority flow control. Ports and registers are specified in *Conway-EGR interface*, and
the duties of the neighboring blocks in *Conway-EGR integration notes*.

Data flow
=========

A descriptor carries a packet handle, the packet's length in cells (1 to 255), a group and a class. The
group table maps the group to an 8-bit port mask, and the copy allocator opens one read context for each
set bit of the mask. The scheduler picks one context a cycle and issues a read of that context's next
cell. Other contexts of the same packet that stand at the same cell are served by the same read, and the
returned cell is written once into the reorder store. The entry index is pushed into the ring of every
port that shares the read. A port sends the cell at its ring head once that cell has returned, and the
entry is freed after the last port sharing it has sent it. When the end cell of a copy leaves, the
handle's reference count is decremented, and the handle is released when no copy is left.

Two resources bound the traffic in flight. Every port has 32 credits, the depth of its ring, and a read
takes one credit from each port that shares it. The MAC side returns credits as it takes cells. The
reorder store has 128 entries, and every read in flight holds one, so at most 128 reads are outstanding at
the packet buffer.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit (module)
     - Function
   * - descriptor intake (``egr_dsc_in``)
     - Two-entry skid buffer with a registered ``dsc_ready``, field decode, ``ncells`` = 0 check. It holds
       while the group table port is taken by a register access.
   * - group table (``egr_group_table``)
     - 256 x 32 single-port SRAM with four 8-bit port masks a word, one lookup a cycle. A register access
       takes the macro port for one cycle.
   * - copy allocator (``egr_copy_alloc``)
     - Opens one copy a cycle, lowest port first, into the lowest-numbered free context. Pushes the handle
       of an empty mask straight into the release queue.
   * - scheduler (``egr_sched``)
     - ``CONTEXTS`` read contexts, the one-cycle pick with share set and lockstep, per-port credit
       counters, the free-entry count and free list, read requests.
   * - reorder store (``egr_reorder``)
     - Eight 128 x 64 two-clock 1R1W SRAMs holding 128 cells, one 64-bit slice per macro at one address.
       Outstanding and filled flags, share counts and entry state.
   * - port rings and output (``egr_port_out``, ``egr_port_ring``)
     - Eight rings of 32 entry indices, the 8-way output pick, read data and output registers, copy-done
       events.
   * - credit return (``egr_credit``)
     - Input register and code decode at the east edge. Sends registered per-port increments to the
       scheduler, and in ``pfc`` registered pause events to the pause unit.
   * - pause unit (``egr_pause``, ``pfc`` only)
     - A cycle count, a resume time for each of the 32 pairs and the pair state, beside the credit
       decode.
   * - reference count (``egr_refcount``)
     - Two 128 x 64 1R1W SRAMs with write mask holding 4,096 counts of 4 bits. One-cycle
       read-modify-write with word forwarding, memory clear after reset, four-entry release queue.
   * - registers (``egr_regs``) and AHB slave (``egr_ahb``)
     - Configuration and status in the core domain, AHB-Lite in the fabric domain, joined by a four-phase
       handshake.
   * - wrappers
     - ``egr_rf_128x64``, ``egr_sp_256x32``, ``egr_clock_gate``, ``egr_sync``.

Pipeline
========

Read return to cell out
-----------------------

A cell that is next in order on its port, with no other traffic, reaches the cell-out pins 5 cycles after
it is sampled at the read-return pins. The requirement allows 6. Cycle 0 is the cycle that ends with the
edge sampling ``rdret_valid``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Return captured in the input register. The data register of each slice sits beside its macros.
   * - 1
     - Tag checked against the outstanding flags. The eight macros are written at address = tag, and the
       entry's filled flag is set.
   * - 2
     - The port's ring head is ready. Output pick, read address to the macros.
   * - 3
     - Macro read into the read data register. The share count is decremented.
   * - 4
     - Output register, beside the east pins.
   * - 5
     - ``cout_*`` valid at the pins.

The input delay of 425 ps leaves about 400 ps for the wire from the west pins to
the macro channels, so the return cannot also pass the tag check in cycle 0. The macro read takes a whole
cycle (section `Memories`_), and the output delay of 340 ps needs the output register beside the east
pins. One cycle of the allowed six is spare.

Other timing
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Timing
   * - pick in cycle P
     - ``rdreq_*`` at the pins and the allocation to the store and rings in cycle P+1
   * - credit return at the pins in cycle C
     - decoded in C+1, increment in C+2, counter holds the new value from C+3, so a pick in C+3 can use it
   * - end cell of a copy at the pins in cycle T
     - reference count read at the end of T, written at the end of T+1, ``rel_valid`` in T+2 when the
       count reaches zero
   * - last read of an entry in cycle 3
     - entry freed in cycle 4, allocatable from cycle 5
   * - read sampled at edge E, return sampled at edge E+L
     - the entry is held for about L + 6 cycles, so one read a cycle needs L below about 122 cycles

The release queue pops its head in every cycle in which it holds an entry, and it takes at most one push
a cycle. It therefore never holds more than one entry, and a copy-done release is at the pins exactly
two cycles after the end cell.

Performance figures
-------------------

The testbench prints these figures, and the sign-off limits hold the first three.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Run
     - Required
   * - ``reads_per_kcycle``
     - unicast on all ports, credits returned as each cell arrives, read latency 16 to 96 cycles out of
       order, 4,000 cycles after warm-up
     - at least 990
   * - ``cells_out_per_kcycle``
     - the same run
     - at least 990
   * - ``return_to_out_cycles``
     - one cell, next in order, no contention
     - at most 6
   * - ``multicast_reads_per_kcell``
     - 8-copy multicast, each MAC draining one cell per 12 cycles (50 Gb/s) and returning a credit per
       drained cell
     - at most 130

The pipeline gives ``return_to_out_cycles`` exactly 5 cycles (section `Read return to cell out`_), against
the limit of 6.

One read serves all eight copies of a cell when the copies stay in step, which gives 125 reads per 1,000
cells out (section Lockstep of sibling copies). The bound of 130 leaves 5 reads per 1,000 cells for the
first and last packets of the run.

Copy scheduler
==============

Contexts
--------

A context holds one copy of one packet. Its state is open, armed, started, port, handle, ``ncells``, next
cell, class, copy count, a sibling vector (the contexts opened for the same descriptor), an age (open
order) and a lockstep wait counter. The copy allocator opens one copy a cycle, lowest port first, into the
lowest-numbered free context, and waits while no context is free. All copies of one descriptor are armed
together in the cycle after the last one is opened, so no copy can start before its siblings exist.

Start order
-----------

A context c is eligible when every condition below holds:

* it is open and armed,
* its port has at least one credit,
* at least one reorder entry is free,
* lockstep does not hold it (below),
* it has started, or else its port carries no started open context and no older open unstarted context
  of the same port waits.

The last condition makes the packets of one port leave whole and in descriptor order. A copy starts only
when its port is idle and it is the oldest waiting copy for that port. Copies of one descriptor on
different ports therefore start at different times when the ports are busy to different degrees.

Pick and share set
------------------

The pick is a round robin over the eligible contexts, and after context p the search starts at p+1. The
share set S is p together with every eligible sibling of p at the same next cell. One read is issued with
tag = the head of the free list. The entry's share count becomes \|S\| (1 to 8), every member advances one
cell and takes one credit of its port, and every member's port ring receives the entry with its start
and end flags. A member that has issued its last cell closes, and its context is free in the next cycle.
Siblings are copies of one descriptor on different ports, so a port's counter falls by at most one a
cycle.

Lockstep of sibling copies
--------------------------

A port's candidate is its started context, or, when the port carries no started packet, its oldest
unstarted context. Only a candidate can be eligible. Candidate c is held while a sibling s stands at the
same next cell, s is its own port's candidate in the same cycle, s's port has no credit, and
wait(c) < ``SHARE_WAIT``. The counter wait(c) is 8 bits wide and saturates. It counts the cycles in which
c is its port's candidate, is armed, has a credit and a free reorder entry, and this rule holds it. It
clears when c issues a cell. ``SHARE_WAIT`` is the register field CONFIG[7:0], 64 after reset, and 0
turns every wait off. A sibling that is not its port's candidate (its port still carries an earlier
packet, or an older unstarted context waits there) is never waited for.

Without lockstep, shared reads end as soon as the ports run on credits, which is the steady state at a
speedup of 1.5. Credits then come back to the eight ports in different cycles, each pick finds one
sibling with a credit, and every cell is read eight times. The wait covers the first cell too. When the
last shared read of a packet closes its copies together, the next packet's copies become candidates in
the next cycle on every port, wait at cell 0 for the last port's credit and start together. At 50 Gb/s a
port regains a credit every 12 cycles, and the output pick spreads one shared entry over at most eight
cycles, so a copy waits at most about 20 cycles. 64 leaves a threefold margin. Every read then serves
all eight copies, 125 reads per 1,000 cells whatever the packet length. A copy whose wait runs out
issues alone and moves ahead. A port whose MAC stops for longer than ``SHARE_WAIT`` stays one packet
behind its siblings until its ring drains, and its cells are read twice meanwhile. The figure holds only
for undisturbed traffic.

A sibling head is its port's candidate whenever that port carries no started packet, so the hold term of
a head reads the sibling port's started-context register, which the loop already has, and not the start
order. That logic does not sit in series with the sibling compare inside the one-cycle loop. The hold
affects only how often reads are shared, never which cells a port receives or their order.

Release 1.0 read a registered candidate bit of the previous cycle instead (review finding R13e). A sibling
in its first cycle as a candidate was then not waited for, so a packet whose copies became candidates in
the cycle after the previous packet's last read, or whose last copy was opened one cycle after the others,
could read cell 0 alone on a port that already had a credit and again on the others. Release 1.1 changes
the term (section Release 1.1).

Lockstep cannot deadlock. The wait is bounded by ``SHARE_WAIT``, and it counts only cycles in which
nothing but this rule holds c, so c goes on alone after at most 255 such cycles. Apart from that bound,
the credit that the sibling lacks comes back from cells already issued to the sibling's port. Those
cells are in that port's ring or at the MAC. Ring heads are filled by read returns, which have no
backpressure, and are sent by the output pick, which does not depend on the scheduler. Copies at one
next cell are either all started or all unstarted, and descriptor order is the same on every port, so
candidates of different packets cannot wait on each other. Two siblings cannot hold each other, because
a held copy has a credit of its own while the copy it waits for has none.

Pick loop timing
----------------

The pick is one of the two loops closed in one cycle. The context registers, the round-robin pointer,
the eight credit counters (6 bits, reset 32) and the free-entry count (0 to 128, reset 128) sit together
in the scheduler's region, and the loop contains the eligibility terms, the 32-way round-robin select,
the share compare and the updates. The east edge keeps only the credit input register and decode and
sends registered increments (``crd_inc``), because using a credit a cycle late is safe. The loop has the
853 ps period less 26 ps of setup uncertainty, 827 ps, for register to register. Counter update is
new = min(32, old - taken + increment). The free list is a 128 x 7-bit FIFO that holds 0 to 127 after
reset, and a pop and a push can fall in one cycle.

Reorder store and output
========================

An accepted return writes the eight macros at address = tag, slice s taking data bits [64s+63:64s]. A
return whose tag is not outstanding is dropped and counted as a bad tag. The outstanding flag is set by
the allocation and cleared when the return is accepted, so a tag is written once per read. An entry is
read only after it is filled, and it is written only once while outstanding. A read and a write of one
macro address therefore never fall in one cycle.

A port is ready when its ring holds an entry and the head entry is filled. The output pick is a round
robin over the ready ports, one a cycle, and after port q the search starts at q+1. Every read decrements
the entry's share count, and at zero the filled flag clears and the entry returns to the free list. When
a copy's end cell leaves, a copy-done event carries its handle and copy count (kept with the end entry)
to the reference count. A ring never overflows, because every push takes one of the port's 32 credits
and a credit comes back only after the cell has left.

Reference count
===============

The two reference-count macros hold 4,096 counts of 4 bits. Handle bit 11 selects the macro, bits 10:4
the word and bits 3:0 the nibble at bits [4n+3:4n]. A stored 0 means that no copy of the handle has
finished yet, so accepting a descriptor needs no write.

A copy-done event in cycle T reads the word at the end of T. In T+1 the nibble v gives new = k - 1 if
v = 0 and v - 1 otherwise, where k is the copy count. The nibble is written back under its mask at the
end of T+1, and the handle is pushed into the release queue when new = 0. This read-modify-write is the
second loop closed in one cycle.

An event in cycle T+1 reads its word at the end of T+1, the edge at which the event of cycle T writes.
On the same word the macro returns an undefined word. The whole merged word is therefore kept in a
forwarding register, and an event in the next cycle for the same word address (``handle[11:4]``, any
nibble) uses the forwarding register and leaves the macro unread. Comparing whole handles is not enough,
because handles 0x010 and 0x011 share word 1.

Releases from copy-done events (at most one a cycle) and from empty masks share the four-entry release
queue to ``rel_*``. Copy-done releases always have the write port. An empty-mask descriptor waits in the
copy allocator in any cycle in which a copy-done event is in its update cycle or the queue is full, so
the queue takes at most one push a cycle. After a core reset the block writes zero to all 128 words of
both macros, word i in the i-th cycle, before ``dsc_ready`` can rise.

.. include:: protocol_model.rst

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 18 38

   * - Clock
     - Functional
     - Scan shift
     - Uncertainty (setup, hold)
     - Contents
   * - ``clk``
     - 853 ps (1.172 GHz)
     - 10 ns
     - 26 ps, 8 ps
     - everything but the AHB slave
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps, 8 ps
     - AHB-Lite slave and its half of the handshake

The clocks are asynchronous to each other, and they run during reset. Two things cross between them.
The register-access handshake is a four-phase request and acknowledge, each synchronized by two
flip-flops (``egr_sync``), with the address, write data and read data held stable while the synchronized
handshake qualifies them. The core reset is synchronized into ``hclk`` so that the AHB slave can end
accesses with ERROR. The pin ``rst_n`` is asynchronous and is synchronized into ``clk``. Each path that crosses carries a
maximum delay of 853 ps with no hold check, which the two synchronizer stages cover with more than a
cycle to spare.

No flip-flop has an asynchronous set or reset, because ASAP7 scan flip-flops have none. ``rst_n`` is
asserted asynchronously at the pin, passes the two synchronizer stages and one more flip-flop, and becomes
``rst``, the synchronous active-high reset of every core unit. ``hresetn`` is deasserted synchronously to
``hclk`` by the AHB system, as AHB-Lite requires, so the slave uses it directly as a synchronous reset and
leaves reset on the same edge as its master. It is timed as an AHB input. Registers that hold only data
have no reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is high, both clocks run at 10 ns and
every clock gate is held open through its test enable. In ``func``, ``scan_en`` is held at 0. Section
`Scan`_ gives how each mode's constraints treat it.

Reset of one clock domain
-------------------------

A reset of either domain alone leaves the other running. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Item
     - Core reset (``rst_n``)
     - Fabric reset (``hresetn``)
   * - contexts, free list, entry state, rings, output and reference-count pipelines, release queue
     - cleared, so packets in flight are dropped and their handles are not released
     - running
   * - credit counters
     - set to 32
     - running
   * - reference-count memories
     - cleared in 128 cycles after ``rst`` falls, then ``dsc_ready`` may rise
     - running
   * - group table contents
     - kept
     - kept
   * - CONFIG, ERRORS, counters
     - cleared, ``SHARE_WAIT`` back to 64
     - kept
   * - ``dsc_ready``
     - low while ``rst`` is high and until the clear ends
     - unaffected
   * - read and credit returns
     - ignored while ``rst`` is high
     - unaffected
   * - AHB transfers
     - end with ERROR
     - no transfers, ``hreadyout`` = 1, ``hresp`` = 0
   * - register handshake
     - after reset, the core side acts on a request only after it has seen the request low
     - the request drops, and the core side finishes an access it has started

The core side's wait for a low request means that an access left pending across a core reset is never
executed twice. A return that belongs to a read issued before a core reset is dropped as a bad tag,
because its tag is no longer outstanding. The packet buffer's read latency must stay below 128 cycles, so
that every such return arrives during the clear, before any new read can take its tag.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Count
     - Macro (size)
     - Organization
     - Use
   * - 1
     - ``fakeram7_256x32`` (8.36 x 42 um)
     - 256 x 32, single port, no write mask
     - group table, 1,024 masks of 8 bits
   * - 8
     - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 128 x 64, 1R1W, ``rclk`` and ``wclk`` on ``clk``
     - reorder store, 128 cells of 512 bits
   * - 2
     - ``fakeregfile_128x64``
     - 128 x 64, 1R1W, 64-bit write mask
     - reference counts

Every signal pin of these macros is on the long edge at x = 0 on M4, and M1 to M4 are blocked over the
macro. The supply pins are M4 stripes across the full width. The group table has no write mask and a
word holds four groups, so it accepts 32-bit register accesses only. The project's behavioral models
return an all-X word for a read and a write of one address at one edge, and the testbench relies on this
to catch a missed forwarding case.

The macros have only a typical view. Clock to read data is 218 ps and setup and hold are 50 ps there,
which becomes about 240 ps and 55 ps under the 10% derate that sign-off puts on typical-only instances.
The reorder read then leaves about 560 ps for the wire to the read data register and its setup. The
reference-count loop (read, forwarding select, nibble select, decrement, masked write) has about 530 ps
for its logic and wires. These figures rest on the typical-only views and are estimates. The macro
inputs need about 50 ps of hold at every corner.

Size
====

The planned size is the measured one. ``base`` is 45,353 cells (sign-off's ``logic_cells``, with the
sign-off synthesis settings) at ``CONTEXTS`` = 48, with 11 macros, and ``pfc`` is ``base`` plus its own
measured drop, which run records S2 and A1 give (49,919 cells with the pause unit of run record A1). ``CONTEXTS``, the number of read contexts, moves the size
most, because the pick, the share compare and the start order all grow with it. It may lie between 24
and 48.

``CONTEXTS`` was set at the first synthesis to the value that brings ``base`` nearest the 49,000 cells of
the first estimate, provided that the pick loop still meets setup at the slow corner at that value (run
record S1). Throughput does not depend on it, and more contexts carry more copies in flight, which the
``pfc`` revision needs while classes are paused. The value is at the top of its range, and the netlist
stays 3,647 cells under the estimate. The design is neither padded to reach the estimate nor cut below
its function. The ``pfc`` utilization is measured in the frozen outline against its 50% (section `Size
derivation`_).

Because the ``pfc`` revision lengthens the same loop in the frozen floorplan, the value must also meet
setup at the slow corner after placement with the ``pfc`` scheduler: the pause state, the registered
paused bit of each context and the ``pfc`` start rule. Run record C1 gives that trial at 48 contexts,
+36.9 ps against +46.5 ps for the base, and about 1 ps once both netlists were synthesized with the
resets named.

Floorplan
=========

Size derivation
---------------

Utilization is the standard-cell area of the synthesized netlist, with scan flip-flops and clock gates
mapped, over the core area less the macros. It is the only reading under which 46% for ``base`` and 50%
after an 8% logic drop agree in one outline. The first estimate is as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (um²)
   * - scan flip-flops at 0.36 um²
     - 9,500
     - 3,420
   * - other cells at about 0.085 um²
     - 39,500
     - 3,360
   * - standard cells
     - 49,000
     - 6,800
   * - 10 register files at 8.36 x 33.6 um
     - 10
     - 2,810
   * - group table at 8.36 x 42 um
     - 1
     - 350
   * - core at 46%, 6,800 / 0.46 + 3,160
     -
     - 17,900

At 2:1 this gives a core of about 189 x 95 um. The ``pfc`` drop adds about 550 um² of cells, which gives
7,350 / 14,800 = 49.7% in the same outline, 0.3 points under its 50%. Sign-off's ``utilisation_pct`` figure
counts the macros and reads about 55% for the same layout. It is not the target figure.

The estimate was recomputed from the first synthesis (run records S1 and P1). With 48 contexts the
synthesized cells take 10,481 um², and 8,366 um² once the flip-flops are counted as their scan twins and
the netlist is mapped for placement, against 6,800 in the estimate (netlist of commit 8eae5fd, which names
the resets in synthesis). The outline that the floorplan scripts and the floorplan check take is below.
It was frozen with the base RTL (section RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - die width and height
     - 209.52 x 104.76 um (2:1)
   * - core width and height
     - 207.36 x 102.60 um, 1.08 um inside the die
   * - core less the macros
     - 21,275 - 3,160 = 18,115 um²
   * - ``base`` utilization at that outline
     - 8,366 / 18,115 = 46.2%
   * - ``pfc`` at 8% more logic
     - about 9,000 / 18,115 = 49.7%

Regions
-------

The long side runs west to east, as the data does.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - middle, north and south edges
     - Reorder store as four face-to-face macro pairs, flush with the core edge. Slices 0-1 and 2-3 are on
       the north edge, 4-5 and 6-7 on the south. The west macro of each pair is in MY and the east one in
       R0, so their pin edges face a channel of about 10 um that holds the slice's input and read data
       registers. A central channel of about 20 um separates west and east pairs.
   * - middle band
     - The west-to-east data bus on M2, M4 and M6 (M6 also crosses the macros), entry state, filled and
       outstanding flags.
   * - west
     - Read request and return control registers, context table, scheduler with its credit counters and
       free-entry count, copy allocator, descriptor intake. The group table macro is on the north edge.
   * - east
     - Port rings, output pick, output register bank beside the east pins, credit input register. The
       reference-count pair is on the north edge with the release logic.
   * - east, ``pfc`` only
     - Pause unit in a region of its own beside the credit region (section `Pause unit region`_).
   * - south
     - AHB slave and register block to the west, reset synchronizers, scan ports to the east.

The reorder block is 2 x (8.36 + 10 + 8.36) + 20 = 73.4 um wide and starts 67 um from the core's west
edge, which leaves about 67 um on each side for the west and east logic. Each macro row is 33.6 um high,
so the middle band between the north and south rows is 102.6 - 2 x 33.6 = 35.4 um. Macros are placed
only in R0 or MY, on the placement grid, with a keep-out halo, and with their pins on the M4 tracks. That
moves each macro row up to 1.2 um in from the core edge and each R0 macro up to two sites east. Rows in
the 10 um channels are too short for automatic tap insertion, so the floorplan script places the taps
there itself.

Pins
----

West and east pins are on M4 and M6, north and south pins on M5 and M7. ``rdret_data`` and
``cout_data`` are in slice order from north to south, with the control pins at mid-height level with the
middle band. ``clk`` and ``rst_n`` enter at the centre of the south edge through the central channel.
North and south pins keep clear of the macros that touch those edges.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 58

   * - Edge
     - Pins
     - Contents
     - Pitch on the estimate
   * - west
     - 548
     - read request 28, read return 520
     - 95 / 548 = 0.173 um, 0.35 um on each layer, about 7 M4 tracks or 5 M6 tracks
   * - east
     - 542
     - cells out 518, credit return 24
     - 95 / 542 = 0.175 um, 0.35 um on each layer
   * - north
     - 79
     - descriptors 66, release 13
     - 2.4 um on average over 189 um
   * - south
     - 123
     - AHB-Lite 88, scan 33, ``clk``, ``rst_n``
     - 1.5 um on average over 189 um

The west and east edges are the densest. With pins alternating between the two layers, each layer uses
about one track in seven, and the pins on M6 keep off the M6 supply straps.

Power grid and IR drop
======================

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that are the block's supply pins.
M5 straps cross every macro to reach its M4 supply stripes. Signals use M1 to M7.

The static drop is at most 2% of the supply on each rail at the workload's power. At the typical corner
(0.70 V) that is 14 mV. The macros are taken at 4 mW for each 128 x 64 register file and 2 mW for the
group table, 42 mW together. The block is the only level, so the 2% covers the whole path from the
chip's bumps to the cells.

The bumps are taken as VDD and VSS each on a 40 um grid, with VSS moved 20 um in x and in y from VDD and
the columns symmetric about the die's centre, which gives 18 VDD and 15 VSS bumps over the die. Each bump
is a 16 um pad over the M9 straps, and its net is fed at points 2 um apart along every M9 strap of that net
under the pad: 1,218 points for VDD and 1,113 for VSS. The floorplan stage writes them, and the sign-off
configuration takes them as ``power.sources`` from ``signoff/egr.bumps.toml``, which the floorplan check
compares with the stage's output. With one point for each bump, run F1 read about 17% of drop, and the
points over the pads read 1.3% on a later trial layout of the same netlist. Fed over the full length of
its M9 pins, the grid would show almost no drop and the check could not fail.

Clock tree
==========

``clk`` has one tree from a root at the die centre, with the clock gates at its leaves. Clock wires use a
non-default rule on M5 to M7. The macros' clock pins hang on the register tree, about 30 ps early, which
cuts the hold buffering at their inputs and is paid for by the short write paths. Insertion delay is at
most 350 ps and skew at most 80 ps over every register and macro clock pin of ``clk``, at every corner.
This matches the packet buffer and MAC neighbors, whose buses cross unretimed. ``hclk`` has its own small
tree in the south-west.

Scan
====

There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the core clock's
flip-flops, balanced and stitched by location after the first global placement: each chain takes a
vertical strip of the die, runs up its west half and down its east half, and crosses each band of eight
rows in turn, so that its hops stay short. Chain 15 holds the fabric
clock's flip-flops, so no chain mixes clocks, and no chain ends on a synchronizer's first stage. The
base has 13,459 scan flip-flops: its core chains hold 890 or 891 each and chain 15 holds 103, so a shift
at 100 MHz takes 8.9 us (chains traced by ``make check-scan`` on the placed netlist).
The scan ports are timed at 40% of the 10 ns shift period. ``scan_en`` drives every clock gate's test
enable and gets its own buffer tree.

The ``shift`` constraints time ``scan_en`` as an input against ``clk`` at that 4 ns budget, so its tree
is timed at 100 MHz, and both the scan and the data input of every flip-flop are timed in that mode. Its
paths to the ``hclk`` registers (the scan enables of chain 15 and the test enables of the ``hclk`` clock
gates) are a crossing, which one shift period bounds, because the crossing bound of the register
handshake (one core period) would leave nothing of the 4 ns budget. The handshake's hold false path
from ``clk`` to ``hclk`` also removes their hold check, so ``scan_en`` has a minimum input delay of 0
against ``hclk`` as well, and their hold is checked from the ``hclk`` edge. The
``func`` constraints hold ``scan_en`` at 0 by case analysis. Holding it in both modes had left the tree
untimed, and a slew miss on it was first seen at sign-off. The flow's electrical repairs therefore read
the slew and capacitance limits with ``scan_en`` free, and sign-off checks setup, hold and slew of
``shift`` with the enable timed.

RTL freeze
==========

The base RTL is frozen as of commit 254bce5, the last change to ``rtl/``, and is synthesized with the
settings of commit 8eae5fd, which name both resets. The outline of section Size derivation is frozen with
it: die 209.52 x 104.76 um, core 207.36 x 102.60 um, long side west to east. A later change to the base
RTL needs a reason from a report, a review finding or a failing test, and enters the design review table.

Review finding R13e is a known weakness of the frozen RTL and of release 1.0, and finding L5 (an AHB
transfer caught by a core reset as it is acknowledged) of releases 1.0 and 1.1. Releases 1.1 and 1.2 fix
them by changes made on the routed layouts, with the frozen RTL and scripts kept as they are (sections
Release 1.1 and Release 1.2).

The pfc revision
================

The ``pfc`` revision adds priority flow control. The MAC side can pause each of four lossless classes on
each port, and a paused class starts no new copy on that port while every other class and port goes on.
The revision is a patch to a copy of the base RTL and tests, implemented in the frozen base floorplan
with the outline, pins, macros and grid kept. No port is added, and the ID register's low byte reads 1.
It adds these parts:

* a class map register, which gives each of the eight traffic classes a lossless class or none,
* pause events on credit codes 8 to 11, decoded at the east edge beside the credit decode,
* a pause unit (``egr_pause``) with a timer for each port and lossless class,
* a latched lossless class and a registered paused bit in each context, and the ``pfc`` start rule,
* status registers, which *Conway-EGR interface* lists.

A pair is one port and one lossless class. There are 32 pairs, and pair 4p + l is port p with lossless
class l.

Class map
---------

The descriptor's class (bits 32:30) selects one field of CLASS_MAP, which marks the class lossless and
gives its lossless class (0 to 3). CLASS_MAP resets to 0, which makes every class lossy, so after a core
reset the revision behaves as ``base``.

The map is applied once to each descriptor, at the group lookup, before the contexts of its copies open.
Each context latches the result when it opens, as a valid bit and a 2-bit lossless class. Pause events,
timers and paused bits act only through the latched value, so a map write never changes an open context,
and a copy held under its old lossless class is freed by that class's resume or expiry. A write applies
to descriptors accepted after it, by the rule that holds for a GROUP write.

Pause events and timers
-----------------------

Credit codes 8, 9, 10 and 11 are pause events for lossless class 0, 1, 2 and 3 of ``crd_port``, with
``crd_arg`` the pause time q in quanta. The credit unit decodes them in the stage that decodes credit
returns and registers the event (pair and q) beside its input register, so no ``crd_*`` pin reaches
beyond the east edge.

The pause unit holds a 20-bit resume time for each pair and one free-running 20-bit cycle count. A
quantum is 512 bit times at 50 Gb/s (IEEE Std 802.3, Annex 31D), 10.24 ns, which is taken as 12 core
cycles.

* An event with q > 0 sets the pair's state bit and stores the count plus 12q as its resume time. An
  event for a paused pair does the same (a refresh), so a smaller q shortens the pause.
* An event with q = 0 clears the state bit (a resume).
* A paused pair whose resume time equals the count expires: its state bit clears. An event for the pair
  (a load or a resume) wins over an expiry in the same cycle, and the expiry is not counted.

A pause therefore lasts exactly 12q cycles from the load: 12 for q = 1, 24 for q = 2 and 786,420 for
0xFFFF. The count wraps after 2^20 = 1,048,576 cycles, more than the longest pause, so a paused pair
meets its resume time once, and exactly then. Each pair counts its first quantum from its own event. A
tick shared by all pairs would cut a one-quantum pause to anything from 1 to 12 cycles.

The resume times have no reset: each is read only while its pair is paused, and only a load, which
writes it, pauses a pair. They are loaded through a clock gate of their own for each pair, so they need
no hold multiplexer, and each pair needs only an equality compare with the count. Run record A1 gives
the area against the first form of the unit, a 16-bit timer and a 4-bit phase counter for each pair.

Paused bits
-----------

The pair state is a 32-bit register in the pause unit with one bit for each paused pair. It goes west
registered, and a second register at the scheduler covers the distance. Each context's paused bit is
recomputed in every cycle and registered. It is set when the context's latched class is lossless and
the pair state bit of its port and latched class is set, and every use of it is masked with the open
bit, so a free context's bit means nothing. A context that opens takes the
bit from the incoming port and lossless class, so a new copy of a paused pair never starts. Pause,
refresh, resume and expiry all reach the paused bits by this one path, and the pick loop sees only the
registered bits.

Start rule
----------

An unstarted context starts only if its paused bit is clear and no older unstarted context of the same
port with a clear paused bit waits. A port's head is therefore its oldest unstarted context with a clear
paused bit, and it is chosen from registered state, as in the trial of run record C1. When any of the
four pair state bits of port q changes, the cycle in which the paused bits take the new state is a
refresh cycle for q. The head of q is chosen again in it, and q starts no new copy in that cycle. The
scheduler keeps the previous pair state for this, which costs 32 flip-flops where a test of each
context's paused bit took an exclusive-or for each context and a 48-input OR for each port. A port is
therefore also refreshed when none of its unstarted contexts was affected, which costs it one cycle
without a new start for each pause event, resume or expiry on it. The mask enters the start condition only, so
a started copy always finishes. A paused copy is never its port's candidate, so lockstep never waits for
it. With nothing paused this is the base order.

On each port, a copy starts ahead of an older unstarted copy only while that older copy is paused. The
copies of one pair leave in descriptor order, and copies that are never paused leave in descriptor order
on their port, as in ``base``. After a class map change, copies held under the old lossless class can
leave after later copies of the same traffic class. *Conway-EGR integration notes*, section Class map
changes, gives the sequence that keeps the order.

Contexts and the queue manager's limits
---------------------------------------

Paused copies keep their contexts, and intake stops only when no context is free. The queue manager limits
the lossless copies that it has in flight to 6 for each pair and ``CONTEXTS`` - 16 = 32 in all, counted
from the descriptor's transfer to the handle's release (*Conway-EGR integration notes*, section Queue
manager). Paused copies therefore hold at most 32 contexts, whatever is paused and for however long,
and lossy traffic always has at least 16. That is more than the 8 copies that the copy allocator opens
for one descriptor before any of them can start, which a lossy descriptor needs while paused copies hold
the rest. With at most four pairs paused, the paused copies hold at most 24 contexts, and every other
pair can still have its own 6 in flight. With more pairs paused, the other pairs share what is left of
the 32. The limits hold copies sent before a pause as well, so no reaction time of the queue manager
enters them.

Pause timing
------------

*Conway-EGR interface* gives the latency bounds at the pins. The path below meets them for an event at
the pins in cycle C. A register stage that is clocked at edge n holds its new value in cycle n.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - C
     - ``crd_*`` captured in the credit input register
   * - C+1
     - code decoded, event (pair and q) registered
   * - C+2
     - resume time loaded, and the pair state bit set or cleared with it
   * - C+3
     - pair state registered again at the scheduler
   * - C+4
     - paused bits registered, and the port's refresh flag with them

A pick in cycle C+3 is the last that can start a copy of the pair, with its read request at the pins in
C+4, so a pause stops the pair's first reads from C+5, three cycles ahead of the bound. Cycle C+4 is the
refresh cycle of the port. A resume in cycle R clears the paused bits at edge R+4, the first pick can be
in R+5 and its read request is at the pins in R+6. A pair loaded at edge C+2 expires at edge
C+2+12q, and the first read follows in C+6+12q. Both ends are four cycles ahead of their bounds. These
cycles were measured on the RTL with a directed simulation: the last first read of a paused pair at C+4,
the first read after a resume at R+6, and after q = 1, 2 and 3 quanta at C+18, C+30 and C+42.

PAUSE_COUNT, RESUME_COUNT and EXPIRE_COUNT count in the register block, from increments that the pause
unit sends registered. Pairs whose resume times are equal expire in one cycle, so the expiry increment is the number of pairs
that expire in that cycle. PAUSE_STATUS reads
the scheduler's copy of the pair state, one cycle behind the pause unit's, so the 32 pair state wires
cross the die once. PAUSED_CONTEXTS is the number of open contexts with their paused bit set.

A core reset clears the cycle count, pair state, paused bits, CLASS_MAP and the counters, and pause
events are ignored while ``crd_*`` is. A fabric reset alone leaves the pauses running and the map as it
is.

Pause unit region
-----------------

The kept credit region at the east edge is about 8.3 x 20.5 um, 170 um², and the resume times'
flip-flops alone take 233 um². The pause unit therefore has a kept region of its own, adjoining the credit
region. The table gives the unit's contents as synthesized (run record A1).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (um²)
   * - resume-time flip-flops at 0.3645 um²
     - 32 x 20 = 640
     - 233
   * - cycle count, pair state and status flip-flops
     - 60
     - 22
   * - clock gates of the resume times
     - 32
     - 8
   * - adder of the resume time, compares, pair state and expiry count logic
     -
     - about 164
   * - pause unit
     -
     - about 427

The region, 468 um², holds the unit's registers and clock gates, which the floorplan check finds in it
(267.7 um² placed, 57 % of the region in the build of run P5); the logic between them is placed freely.
The pair state and the scheduler's copy of it are one register each, so the 32 wires across the die have
a whole cycle.

Tests of the pfc revision
-------------------------

The ``pfc`` bench runs the base cases and the cases below. A case that answers a finding of the design
review is named by it.

* P1, limits and rate. A queue manager model enforces 6 copies for each pair and 32 in all. One-cell
  lossless unicast on all ports with nothing paused is measured against the rate table of the integration
  notes. In a second case four pairs are paused at 0xFFFF, and a fifth lossless pair must keep one cell
  per 12 cycles at the read latencies where 6/(L + 16) is at least 1/12.
* P2, class map writes in both directions during a 0xFFFF pause with copies held. Every handle is
  released after the resume, the order is kept for each latched class, and intake keeps running.
* P3, timers. Four classes of one port are paused in consecutive cycles with equal quanta, and all expire
  and restart. A refresh falls in the expiry cycle. Pauses of 1 and 2 quanta are measured, and their
  lengths differ by exactly 12 cycles.
* R3, one pair paused at 0xFFFF, lossy traffic on the same port and unicast on the others, each port's
  rate checked.
* Quanta 0, 1, 2 and 0xFFFF. The long pause is held for 20,000 cycles and then resumed, and an RTL
  assertion checks each pause against a plain count of its cycles since the load: a pair expires
  exactly when that count reaches 12q, and never later, so that 0xFFFF lasts 786,420 cycles.
* Each clock domain's reset alone with pauses running, and an access in the first cycle after each.
* A credit return and a pause event for one port in consecutive cycles in both orders, and a pause event
  in the cycle that uses the port's last credit.
* P4, the placed and globally routed ``pfc`` layout, with no overflow and the pick loop's slack at the
  slow corner.
* P5, the floorplan check of the pause unit's region and its placed utilization.

The protocol model checks the start rule, the limits and class map changes at message level (section
`pfc configuration`_).

Release 1.1
===========

Release 1.1 changes one term of the lockstep hold (section `Lockstep of sibling copies`_) in both
revisions, as a late change on the routed release 1.0 layouts. The change is named ``share``. A head now
waits for a sibling head whose port carries no started packet in the same cycle, from the sibling's first
cycle as head, which is also the cycle in which the copies are armed. The candidate registers of the
previous cycle (``head_candidate_q``, one for each port) are removed. No register, port, pin or timing
budget is added.

Sources. The frozen RTL, bench, models and scripts stay as they are, so that make rebuilds both 1.0
layouts exactly. The change is a set of patches in ``eco/share``, one RTL and model patch and one bench
patch for each revision, because the ``pfc`` patch rewrote the lines around the hold. ``make REV=share``
and ``make REV=pfc_share`` apply them to a copy of the sources, after the ``pfc`` patches for the second.
The pipeline model in that copy takes the sibling's candidate bit from the current cycle
(``CANDIDATE_NOW``).

Layout. The change runs as stages after the 1.0 finish stage of each revision, each saving its database:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - synth
     - synthesis of the changed RTL with the frozen settings, the netlist that sign-off's ``equiv``
       compares with
   * - patch
     - on the 1.0 final database: each candidate register is removed, and the gates that read it read a
       new inverter of the port's started-context register, placed beside that register; gates that fed
       only the removed registers are removed; the scan chain through them is closed, and runs of
       flip-flops move between neighbouring chains at their south ends until the core chains differ by
       one at most; the patched netlist is proved equal to the synthesized one (``make equiv-patch``)
   * - eco-place
     - new cells legalized with every start cell locked
   * - eco-route
     - the changed nets lose their wires and are routed again, globally and in detail, around the wires
       that stand
   * - eco
     - setup at SS and hold at FF repaired by sizing and buffering alone; a start cell keeps a larger
       size only where that fits where it stands, and no start cell moves
   * - finish
     - the 1.0 finish stage: fillers, final views and GDS

The base's 15 core scan chains then hold 889 or 890 flip-flops and the ``pfc`` revision's 963 or 964,
against 890 or 891 and 964 or 965 in release 1.0.

Tests. Two bench cases count the reads of cell 0. ``share_after_last`` builds the copies that become
candidates in the cycle after the previous packet's last read, with one port still holding a credit.
``share_first_cycle`` opens two copies one cycle apart on idle ports, one with credits and one without.
Each port without a credit gets it back within ``SHARE_WAIT``, so cell 0 must be read once. Both cases
fail on the 1.0 RTL and pass on 1.1 in each revision (``make REV=share change-cases``).


Sign-off. Sign-off judges each changed layout with the locked limits, with pins, pin order, outline,
placement and clock tree frozen on the release 1.0 layout of its revision and each removed start cell
excepted by name, and compares its final netlist with the synthesized netlist of the changed RTL. The
base layout passes, and is release 1.1. The ``pfc`` layout passes every check but that comparison, which
leaves undecided the five registers of the pause expiry count: the layout keeps that logic from the
release 1.0 synthesis, and the new synthesis builds it anew. The project's equivalence checker proves the
two netlists equal (``make REV=pfc_share equiv-final``). Release 1.1 therefore holds the base alone,
and the ``pfc`` layout with the change is the start of ``pfc`` release 1.2 (section Release 1.2).

Release 1.2
===========

Release 1.2 is one change, named ``ahb``, made in both revisions on the routed layouts that carry the
change ``share``: release 1.1 of the base, and the ``pfc`` layout of section Release 1.1. Both revisions
of release 1.2 therefore hold the lockstep term of release 1.1 (review finding R13e).

Slave. A transfer in its wait states completes on the synchronized acknowledge only while the
synchronized core reset is low. Where both are first seen on the same ``hclk`` edge, the core has done
the access after the reset began, and the reset undoes it, so the transfer ends with the two-cycle ERROR
like any other transfer that the reset catches waiting (*Conway-EGR interface*, section Responses).
Releases 1.0 and 1.1 took the acknowledge first and ended such a transfer with OKAY after 5 wait states,
and a CONFIG write that ended so read its reset value afterwards (review finding L5). Read data is loaded
only on completion, so a refused read drives no ``hrdata``.

Sources. The change is a set of patches in ``eco/ahb``: one RTL patch of ``egr_ahb`` for both revisions
and one bench patch for each. ``make REV=ahb`` and ``make REV=pfc_ahb`` apply them after the patches of
the revision that they start from.

Layout. The stages are those of section Release 1.1, with the change's own patch stage. On the start
layout's final database, one NAND2 placed beside the acknowledge register gates the acknowledge with the
inverted core reset, and one inverter gives the gated signal in true polarity. Every gate that read the
acknowledge reads the gated signal instead, except the gates that feed only the quiet count, whose update
the change leaves alone. The launch term already requires the core reset low, so the gate does not
change it. No register, scan chain or clock sink changes.

Tests. The bench case ``ahb_reset_wait`` lets ``rst_n`` fall 0.15 to 12 ns after the address phase of a
STATUS read, a CONFIG write and a GROUP write, in steps of 300 ps and a second pass 150 ps apart, 240
points in all. A transfer still in its wait states at the first ``hclk`` edge on which the slave refuses
transfers for the reset must end with ERROR. The bench finds that edge at the pins: a point that ended
with OKAY is repeated one common period of the two clocks later, with a read of ID whose address phase
falls on the edge of the OKAY, and that read must be taken. After the reset, CONFIG must read 64 and a
written GROUP word its new value after an OKAY. The case fails on 15 of the 240 points on the sources of
release 1.1 in each revision and passes on 1.2 (``make REV=ahb change-cases``, ``REV=pfc_ahb`` alike),
and it runs in the sign-off bench after the ``core_reset`` test.

Constraints. The ``shift`` constraints check hold from ``scan_en`` to the ``hclk`` registers (section
Scan). Release 1.1 and earlier had no hold check on those paths in any mode, and their views carry the
same gap.

Sign-off. Sign-off judges each layout with the locked limits, with pins, pin order, outline, placement
and clock tree frozen on the layout that it starts from, and compares its final netlist with the
synthesized netlist of the release 1.2 RTL. The base passes. The ``pfc`` layout passes every check but
that comparison, which leaves the five registers of the pause expiry count undecided, as in section
Release 1.1. The project's equivalence checker proves the two netlists equal (``make REV=pfc_ahb
equiv-final``), and the ``pfc`` revision is released from this layout with the item open.
