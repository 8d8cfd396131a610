==============================
Conway-EGR integration notes
==============================

Conway-EGR (``egr``) sits between the packet buffer on its west edge, the MAC side on its east edge, the
queue manager and buffer manager on its north edge, and the AHB fabric and test controller on its south
edge. These notes give what each neighbor must do for the block to work as specified. Port timing, the
register map and the behavior at the pins are in *Conway-EGR interface*.

Three releases are delivered, and release 1.2 is the one to integrate. Release 1.0 holds the ``base``
and ``pfc`` layouts. Release 1.1 holds the ``base`` layout after the change ``share``, which closes
review finding R13e (*Conway-EGR specification*, section Release 1.1): a packet's copies share the read
of cell 0 in the two cases where release 1.0 read it twice. Release 1.2 holds both revisions after the
change ``ahb`` on the layouts with the change ``share`` (*Conway-EGR specification*, section Release
1.2): a register transfer caught by a core reset as the slave sees its acknowledge ends with ERROR, and
the ``shift`` constraints check hold from ``scan_en`` to the ``hclk`` registers. Its ``pfc`` layout is
not signed off on one item that the sign-off command cannot decide (section Known limits). For an
integrator, release 1.2 changes the views (section Views handed over), the scan chain lengths (section
Test) and one AHB response. The outline, pins, pin order, layers, grid, bumps, port budgets, registers
and all other behavior at the pins are those of release 1.0.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - Requirement
   * - ``clk``
     - 853 ps (1.172 GHz), running whenever either reset is asserted or released. The block's tree has at
       most 350 ps of insertion delay and 80 ps of skew at every corner. The packet buffer and MAC buses
       cross unretimed, so those neighbors must be balanced to the same insertion delay.
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``, running during reset. It may stop only while no transfer
       is in its data phase.
   * - ``rst_n``
     - Active low, asserted asynchronously, held low for at least 16 ``clk`` cycles. It is part of the
       slice reset, which also resets the MAC side, the queue manager and the buffer manager.
   * - ``hresetn``
     - Active low, asserted and deasserted synchronously to ``hclk`` by the AHB system, as AHB-Lite
       requires, and held low for at least 2 ``hclk`` cycles.

The reset order at power-up is:

#. Start ``clk`` and ``hclk``, and hold ``rst_n`` and ``hresetn`` low.
#. Release ``hresetn`` and ``rst_n`` in either order.
#. Read STATUS until a read ends with OKAY and READY = 1. Reads end with ERROR while the slave still sees
   the core reset, and READY stays 0 for the 128-cycle clear of the reference counts.
#. Write every GROUP word that traffic will use, and CONFIG if ``SHARE_WAIT`` is to differ from 64. The
   group table holds unknown masks after power-up. In ``pfc``, write CLASS_MAP, which resets to every
   class lossy, and give the queue manager the same map.
#. Let the queue manager send descriptors.

The core reset drops every packet in flight without releasing its handle, so it must come with the slice
reset. The group table keeps its contents through it, and in ``pfc`` CLASS_MAP clears and every pause
ends. A fabric reset alone leaves traffic, pauses and CLASS_MAP as they are.

Packet buffer
=============

* It takes one read request in every cycle in which ``rdreq_valid`` is high. There is no ready signal.
* It returns every request exactly once, with the request's tag, in any order and with no backpressure.
* The read latency, from the edge that samples the request to the edge that samples the return, is at
  least one cycle and fewer than 128 cycles. The packet buffer is not reset with the block, and returns
  of reads dropped by a core reset then land during the 128-cycle clear, before any new read can take
  their tags.
* A reorder entry is held for about the read latency plus 6 cycles. Full rate needs that time to average
  below 128 cycles. The workload measures the rate at latencies of 16 to 96 cycles.
* ``rdret_data`` is passed bit for bit to ``cout_data``. Bits [64s+63:64s] form slice s, and the pins are
  in slice order from north to south.

MAC side
========

* It starts each port with 32 credits after the slice reset. That is the depth of each port's ring, and
  the MAC must have room for 32 cells of each port.
* It returns one credit for each cell it has received, so a port never has more than 32 outstanding. A
  return is code 0 with 1 to 32 credits for one port, and at most one return is sent a cycle.
* It is reset with the slice. If the block were reset alone, credits for cells sent before the reset
  would be added to the fresh 32, and the MAC could receive more cells than it has room for.
* It takes a cell in every cycle in which ``cout_valid`` is high, with no backpressure. One port can
  receive cells in consecutive cycles.
* It sends no reserved code. Codes 8 to 11 are pause events in the ``pfc`` revision only.
* In ``pfc`` it sends a pause event for a port and lossless class as code 8 to 11 with the pause time in
  quanta of 12 cycles, and 0 to resume. Credit returns and pause events share the bus, one code a cycle.
  A pause ends by itself when its quanta have run out, so a pair that must stay paused is paused again
  before then.

A returned credit is usable by the block from the third cycle after it is at the pins. At 50 Gb/s a port
takes a cell every 12 cycles, so 32 credits cover a credit round trip of up to 384 cycles without loss of
rate.

Queue manager
=============

* It sends at most one descriptor a cycle on ``dsc_valid`` and ``dsc_ready``, with ``ncells`` from 1 to
  255 and the reserved bits at 0.
* It never sends a handle again before the buffer manager has had it back from the block. The block
  does not check this.
* It sends a group only after software has written that group's word.

A port whose MAC stops returning credits keeps its copies in their contexts, and once all 48 are open,
intake stops for every port. A queue manager that must keep ports apart limits the copies in flight of
each port.

In the ``pfc`` revision, copies of a paused pair (port and lossless class) keep their read contexts in
the same way. A copy sent before its class was paused is held too, so no reaction time of the queue
manager can bound the contexts that a pause holds. The queue manager instead limits the lossless copies
that it has sent and whose handle the block has not yet released:

* at most 6 for each pair, and
* at most ``CONTEXTS`` - 16 in all, which is 32 at ``CONTEXTS`` = 48.

A copy counts against its pair from the descriptor's transfer to the handle's release, so a multicast
descriptor counts once for each port of its group. A queue manager that does not keep the groups' port
masks counts it against all eight ports. Paused copies then hold at most 32 contexts, whatever is paused
and for however long, and lossy traffic always has at least 16. That is more than the 8 copies that the
block opens for one descriptor before any of them can start, which a lossy descriptor needs while paused
copies hold the rest. With at most four pairs paused, they hold at most 24 contexts, so every other
lossless pair can still have its own 6 in flight. With more pairs paused, the others share what is left
of the 32. The queue manager needs no pause status from the block for these limits.

The limits also bound the rate of lossless traffic, because a copy counts for longer than it takes to
send. A one-cell copy counts for about L + 16 cycles, where L is the read latency in cycles. The base
revision's own bound is the reorder store, whose 128 entries are each held for about L + 6 cycles. The
contexts bound nothing there, because a context is free once its copy's last read is issued. Line rate
is one cell per 12 cycles on a port, 0.667 cells a cycle for eight ports.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - L (cycles)
     - reorder store, 128 / (L + 6), reads a cycle
     - lossless in all, 32 / (L + 16), one-cell copies a cycle
     - one pair, 6 / (L + 16), one-cell copies a cycle
   * - needed
     - 1
     - 0.667 (eight ports)
     - 0.083 (one port)
   * - 16
     - 5.8
     - 1.0
     - 0.19
   * - 32
     - 3.4
     - 0.667
     - 0.125
   * - 56
     - 2.1
     - 0.44
     - 0.083
   * - 96
     - 1.25
     - 0.29
     - 0.054
   * - 120
     - 1.02
     - 0.24
     - 0.044

One-cell lossless traffic therefore keeps line rate on all eight ports up to L = 32, and one pair keeps
its own up to L = 56. A copy of n cells counts for about L + 16 + 12(n - 1) cycles while it sends n
cells, so longer packets ease both bounds. All eight ports keep line rate while L is at most 36n - 4 (68
for two cells), and one pair while L is at most 60n - 4 (116 for two cells).

The queue manager sees only handle releases, so a lossless multicast descriptor counts all its copies
until the last of them has left. With one port of its group paused, the copies already sent on the other
ports still count, and four 8-port lossless descriptors held by one paused port fill the 32 and stop
every lossless pair for the whole pause. The pins give no completion of single copies. The queue manager
should therefore hold lossless multicast descriptors whose group includes a pair that it knows to be
paused, which the MAC receive side can tell it. Descriptors sent before the pause are held all the same,
and that case stays a limit of the revision.

Buffer manager
==============

* It takes one release in every cycle in which ``rel_valid`` is high, with no backpressure.
* A handle is released once, after the end cell of its last local copy has left, or without any read
  when its group's mask is empty or its ``ncells`` is 0.
* Handles of packets in flight at a core reset are never released. The buffer manager is reset with the
  slice and reclaims them.

AHB master
==========

* It uses word transfers only (``hsize`` = 3'b010, ``haddr[1:0]`` = 0). Other transfers end with ERROR
  and have no effect.
* It accepts wait states on every register access, up to 24 for one transfer, because each access crosses
  into the core clock.
* It repeats a transfer that ended with ERROR during a core reset once STATUS reads READY = 1. A GROUP
  write that ended with ERROR because a core reset began during its wait states may or may not have been
  done, and must be written again. In releases 1.0 and 1.1, a transfer whose acknowledge the slave saw on
  the same edge as the core reset ended with OKAY although the reset undid it.

Class map changes
=================

In ``pfc``, CLASS_MAP can be written while traffic runs. The block applies the map once to each
descriptor, and each copy keeps the lossless class it took. The queue manager counts with its own copy of
the map, and the two must agree on every copy that the block takes as lossless. A descriptor accepted
before a write and still in intake may take either map, and copies sent while a class was lossy were not
held to the limits. A class is therefore made lossless, or moved to another lossless class, in four
steps:

#. The queue manager counts the class under its new lossless class, both the copies it has in flight and
   every descriptor it sends from then on, and holds new descriptors of the class to the limits. Copies
   counted under an old lossless class stay counted there.
#. Software waits until the queue manager's counts, with those copies, are within the limits.
#. Software writes CLASS_MAP and waits for the OKAY.
#. The queue manager stops counting new descriptors of the class under the old lossless class. Copies
   already counted stay counted until their release.

A class is made lossy by the write first. The queue manager stops counting new descriptors of the class
after the OKAY, and copies already counted stay counted until their release. The protocol model fails on
each shortcut: with the count changed at the write, a copy in intake takes the lossless class
uncounted, and with a write made while the counts are over the limits, paused copies take the contexts
that a lossy descriptor needs.

Copies held under the old lossless class leave after the pause of their old pair ends, which can be
after later copies of the same traffic class. Where the order of a class must be kept across a change,
CLASS_MAP is written only while the pairs of the class's old and new lossless class are paused on no port
(their PAUSE_STATUS bits clear).

Test
====

``scan_en`` is held at 0 in functional mode. In shift mode both clocks run at 10 ns and ``scan_en`` is 1.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``clk`` and chain 15 on ``hclk``.
The shift constraints time ``scan_en`` as an input at 4 ns of the 10 ns period against ``clk``, as they
do ``scan_in``, so the test controller may take up to 4 ns after a ``clk`` edge to drive it. Its paths to
the ``hclk`` registers are bounded by one shift period, so both shift clocks must come from one tester
clock and ``scan_en`` must change only between shift cycles. Their hold is checked from the ``hclk``
edge (release 1.2), so ``scan_en`` must not change before either clock's edge.

The chains as traced through the placed netlists by ``make check-scan`` (``SDFHx`` flops have only an
inverted output, so each chain inverts at every stage):

.. list-table::
   :header-rows: 1

   * - Revision
     - Scan flip-flops
     - Chains 0 to 14 (``clk``)
     - Chain 15 (``hclk``)
     - Shift at 100 MHz
   * - ``base``
     - 13,459
     - 890 or 891 each
     - 103
     - 8.9 us
   * - ``pfc``
     - 14,567
     - 964 or 965 each
     - 103
     - 9.7 us
   * - ``base``, releases 1.1 and 1.2
     - 13,451
     - 889 or 890 each
     - 103
     - 8.9 us
   * - ``pfc``, release 1.2
     - 14,559
     - 963 or 964 each
     - 103
     - 9.6 us

Each core chain takes a vertical strip of the die, runs up its west half and down its east half, and
crosses each band of eight rows in turn. ``make check-scan`` writes the order of every chain, from
``scan_in`` to ``scan_out``, to ``build/dft/scan/chains.txt`` (``build/egr_pfc/dft`` for ``pfc``). The change
``share`` removes eight flip-flops from one chain and moves runs of flip-flops between neighbouring chains
at their south ends, and the change ``ahb`` keeps the chains, so the chains of releases 1.1 and 1.2 are
traced on the final layouts (``make REV=ahb check-scan`` and ``make REV=pfc_ahb check-scan``, into
``build/egr_ahb/dft`` and ``build/egr_pfc_ahb/dft``).

Clock tree as built
===================

The neighbors that share the packet buffer and MAC buses balance their trees to the block's. On the
final layouts, with the finish stage's parasitics, the project's clock check (``make check-clock``)
measured from the ``clk`` pin to the register clock pins (macros excluded: they are clocked 9 to 36 ps
ahead of the registers' mean on purpose):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``base`` insertion mean / max, skew
     - ``pfc`` insertion mean / max, skew
   * - SS
     - 257.6 / 282.7 ps, 61.0 ps
     - 256.1 / 284.2 ps, 55.8 ps
   * - TT
     - 190.4 / 209.4 ps, 42.2 ps
     - 190.3 / 214.9 ps, 42.3 ps
   * - FF
     - 153.0 / 170.5 ps, 33.9 ps
     - 153.3 / 176.7 ps, 35.9 ps

The clock-pin slew at TT is at most 48.7 ps (``base``) and 45.5 ps (``pfc``, run F12's build). The port budgets count
from the arrival at the register nearest the mean, as the table of the constraints above gives.

Releases 1.1 and 1.2 keep the tree of release 1.0 less eight of its sinks. On the final layouts of
release 1.2 (runs X3 and X4), the same check (``make REV=ahb check-clock``, ``REV=pfc_ahb`` alike)
measured:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``base`` 1.2 insertion mean / max, skew
     - ``pfc`` 1.2 insertion mean / max, skew
   * - SS
     - 257.6 / 282.8 ps, 61.1 ps
     - 256.2 / 284.5 ps, 56.0 ps
   * - TT
     - 190.5 / 209.5 ps, 42.2 ps
     - 190.4 / 215.2 ps, 42.5 ps
   * - FF
     - 153.0 / 170.5 ps, 33.9 ps
     - 153.3 / 176.9 ps, 36.0 ps

The clock-pin slew at TT is at most 48.7 ps (``base`` 1.2) and 45.4 ps (``pfc`` 1.2).

Pins, layers and power
======================

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Layers
     - Pins
   * - west
     - M4, M6
     - read request and read return, 548 pins, data in slice order north to south, control at mid-height
   * - east
     - M4, M6
     - cells out and credit return, 542 pins, data in slice order north to south, control at mid-height
   * - north
     - M5, M7
     - descriptors (west part) and releases (east part), 79 pins
   * - south
     - M5, M7
     - AHB-Lite to the west, ``clk`` and ``rst_n`` at the centre, scan to the east, 123 pins

Signals use M1 to M7 inside the block. The supply pins are the M8 and M9 straps. The block's static IR
drop of 2% covers the whole path from the chip's bumps to the cells, with the bumps taken as VDD and VSS
each on a 40 um grid, VSS moved 20 um in x and y from VDD. The chip's bump map over the block must be at
least as dense. The outline and pins are identical in the ``base`` and ``pfc`` revisions.

On the ``workload`` run at TT, sign-off's power estimate is 132.5 mW for ``base`` (run F8) and 132.6 mW
for ``pfc`` with one pair paused (run F12), with each 128 x 64 register file taken at 4 mW and the group
table at 2 mW, since the macros have no power model. The static drop on those figures was 1.26% on VDD
and 1.32% on VSS in both revisions.

Known limits
============

* The macros have typical timing views only. Sign-off and the flow derate them by 10% (cell delay late
  1.10, early 0.90), against 5% on the standard cells; paths through them and the macros' power are
  estimates.
* In release 1.0, review finding R13e stays open: a sibling copy in its first cycle as a candidate is not
  waited for, which costs shared reads but neither order nor data (*Conway-EGR specification*, section
  RTL freeze). Release 1.1 closes it in the base revision, and release 1.2 in both.
* The ``pfc`` layout of release 1.2 is not signed off: sign-off's equivalence check leaves 5 of its
  14,559 registers undecided (the pause expiry count), which the project's own equivalence check proves
  (*Conway-EGR specification*, section Release 1.2). Every other sign-off check passes on it, and it is
  released from that routed layout.
* The constraint views at TT of the ``pfc`` layout of release 1.2, and of release 1.1, count the ``clk``
  port budgets from another register near the mean clock arrival than sign-off does, so those budgets
  lie 1.0 to 1.4 ps from sign-off's TT figures (runs F16, F17 and F20). The SS and FF views agree with
  sign-off within 1 ps, and the base's views of release 1.2 at every corner (run F19).
* The ``pfc`` revision fills 50.65% of the core less the macros in release 1.2 (50.7% in release 1.0),
  over the 50% that the requirements give after the drop; the outline was frozen with the base (run
  records A1 to A3, P5 and X1).
* The timing models are up to 18 ps pessimistic on fabric inputs through state-dependent cells at SS
  (section Checks of the views).

Views handed over
=================

Each revision is delivered with the views below, written from its finished layout by ``make views`` into
``build/egr_ahb/views`` for release 1.2 (``build/egr_pfc_ahb/views`` for ``pfc``; ``build/egr/views``,
``build/egr_pfc/views`` and ``build/egr_share/views`` for the earlier releases). The first line of each
text view names the make target and script that wrote it, and ``checksums.txt`` lists the SHA-256 of the
GDS, the netlist and the parasitics. The text views of release 1.2 are kept in ``views/egr_ahb`` and
``views/egr_pfc_ahb``, and sign-off's ``rebuilt`` check holds them to the ones that ``make views`` writes
from the layout it judges. Those of releases 1.0 (``views/egr``, ``views/egr_pfc``) and 1.1
(``views/egr_share``, and ``views/egr_pfc_share`` for the ``pfc`` layout that was not released) stay as
they were signed off; their ``shift`` constraints have no hold check from ``scan_en`` to the ``hclk``
registers. The GDS, netlist and SPEF are too large to keep: ``make views`` with the revision's ``REV``
writes them, and ``checksums.txt`` in each folder gives the SHA-256 that the released build must match.
The LEF, pin order and pin table of every release are equal to release 1.0's, while the timing models,
constraints, netlist, parasitics and GDS differ. The GDS is streamed without time stamps, so a rebuild
gives the same bytes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``egr.gds``
     - the merged stream of the routed block, as sign-off judged it
   * - ``egr.lef``
     - outline, every signal pin with its routed shape, the supply pins on the M8 and M9 straps, M1 to M7
       obstructed over the whole outline, and on M8 the pads of the via stacks that lie between the straps
   * - ``egr_SS.lib``, ``egr_TT.lib``, ``egr_FF.lib``
     - timing models of the ``func`` mode, each written with its corner alone loaded
   * - ``egr.v``
     - final netlist with scan, without taps and fillers
   * - ``egr_SS.spef``, ``egr_TT.spef``, ``egr_FF.spef``
     - parasitics of the final layout, extracted as sign-off extracts them
   * - ``egr_func_SS.sdc`` to ``egr_shift_FF.sdc``
     - constraints of each mode at each corner, without the sign-off helper
   * - ``egr_pin_order.tcl``
     - the pin order that the floorplan reads
   * - ``egr_pins.csv``
     - edge, layer and centre of every signal pin

The kit's extraction rules hold one RC corner, so the three SPEF files hold the same extraction under each
corner's name.

Timing models
-------------

The setup and hold arcs are tables of the clock's and the data's transition, and the clock-to-output arcs
tables of the clock's transition and the load. The late clock-to-output delay stands in the plain group and
the early delay in the group with ``sdf_cond``. The setup and hold arcs hold the constraints' derates (5 %,
and 10 % at the macros), and the clock-to-output arcs do not, so the top must apply its own cell derates to
the block. The models were written without driving cells, so a driving cell at the top counts only once.

Constraints
-----------

Sign-off counts every port budget from the clock arrival at the register nearest the registers' mean clock
arrival. The timer takes that register's late arrival for setup and its early arrival for hold, and both
move with the corner and the revision. In the views of ``views/egr`` and ``views/egr_pfc`` (release 1.0) they are:

=========  ======  ==========================  ==========================
Revision   Corner  ``clk`` mean, early, late   ``hclk`` mean, early, late
=========  ======  ==========================  ==========================
``base``   SS      256.5, 234.3, 278.7 ps      120.6, 111.8, 129.5 ps
``base``   TT      190.2, 174.1, 206.2 ps      87.6, 81.1, 93.9 ps
``base``   FF      153.2, 140.7, 165.7 ps      68.8, 63.8, 73.7 ps
``pfc``    SS      254.9, 232.5, 277.2 ps      132.4, 121.6, 143.1 ps
``pfc``    TT      190.0, 175.2, 204.8 ps      96.6, 88.9, 104.4 ps
``pfc``    FF      153.4, 141.5, 165.2 ps      76.4, 70.4, 82.4 ps
=========  ======  ==========================  ==========================

In release 1.1 (``views/egr_share`` and ``views/egr_pfc_share``) they are:

=============  ======  ==========================  ==========================
Revision       Corner  ``clk`` mean, early, late   ``hclk`` mean, early, late
=============  ======  ==========================  ==========================
``base`` 1.1   SS      256.6, 233.6, 279.5 ps      120.6, 111.9, 129.6 ps
``base`` 1.1   TT      190.2, 174.4, 206.1 ps      87.6, 81.1, 93.9 ps
``base`` 1.1   FF      153.3, 140.8, 165.7 ps      68.8, 63.8, 73.7 ps
``pfc`` 1.1    SS      255.0, 233.7, 276.3 ps      132.4, 121.6, 143.1 ps
``pfc`` 1.1    TT      190.1, 175.2, 204.9 ps      96.6, 89.3, 104.0 ps
``pfc`` 1.1    FF      153.5, 141.4, 165.5 ps      76.4, 70.4, 82.4 ps
=============  ======  ==========================  ==========================

The arrivals are timed in OpenROAD's timer on the views' parasitics, where sign-off's helper times them;
the layout tool's timer put the mean 0.07 ps off at SS, which chose another register and moved every
port budget by 1.2 ps.

One set of numbers therefore holds at one corner only, and each mode has a file for each corner. In each
file an input delay is its budget plus that register's late arrival (``-max``) or early arrival (``-min``),
and an output delay its budget less it, so the delays count from the clock's edge at the pin. A comment
above the port delays gives the arrivals and the register.

Checks of the views
-------------------

``make views-check`` runs four checks, and each is also run on bad copies of its input, which it must fail.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Held against
     - Tolerance
   * - LEF
     - outline, pin names, directions, layers and rectangles of the routed DEF, every supply shape on M8
       and M9 within a pin of its net or an obstruction, and the pin table
     - exact
   * - Liberty
     - setup, hold and early and late clock-to-output delay of 23 inputs and 21 outputs of every interface,
       timed by sta on the whole netlist and SPEF at the same corner
     - 1 ps optimistic, 18 ps pessimistic
   * - netlist, GDS, SPEF
     - the files that sign-off's report lists as read, the netlist that sign-off wrote from the same DEF
       (statement by statement), and sign-off's parasitics (apart from the date)
     - exact
   * - SDC
     - worst setup and hold slack of sign-off's report at each mode and corner, each interface's worst
       slack and the mean arrival timed with the sign-off helper
     - 1 ps, 0.1 ps on the arrival

The Liberty tolerance is wider on the pessimistic side because, for some cells with state-dependent arcs
in the kit, the timer that writes the models takes the default, slowest arc where sta takes the one of
the state. At SS the OA331x1's arcs from C1 rising differ by up to 17.2 ps, and the hold arc of hresetn,
which passes one, is 16.6 ps pessimistic in the base's model. The SDC tolerance covers the rounding of
the stated numbers; the view's arrival and the helper take the same register.
