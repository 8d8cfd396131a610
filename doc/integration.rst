==============================
Conway-EGR integration notes
==============================

Conway-EGR (``egr``) sits between the packet buffer on its west edge, the MAC side on its east edge, the
queue manager and buffer manager on its north edge, and the AHB fabric and test controller on its south
edge. These notes give what each neighbor must do for the block to work as specified. Port timing, the
register map and the behavior at the pins are in *Conway-EGR interface*.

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
     - 2.5 ns (400 MHz), asynchronous to ``clk``, running during reset.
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
   group table holds unknown masks after power-up.
#. Let the queue manager send descriptors.

The core reset drops every packet in flight without releasing its handle, so it must come with the slice
reset. The group table keeps its contents through it. A fabric reset alone leaves traffic running.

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

In the ``pfc`` revision, copies of a paused class keep their read contexts, and intake stops only when
no context is free. A copy sent before its class was paused is held too, so no reaction time of the queue
manager can bound the contexts that a pause holds. The queue manager must instead limit the copies of
lossless classes that it has sent and whose handle the block has not yet released:

* at most 8 for each port and lossless class, and
* at most ``CONTEXTS`` - 16 in all, which is 32 at ``CONTEXTS`` = 48.

A copy counts against its port and lossless class from the descriptor's transfer to the handle's release,
so a multicast descriptor counts once for each port of its group. A queue manager that does not keep the
groups' port masks counts it against all eight ports. One paused port and class then holds at most 8
contexts, and at least 16 stay free for lossy classes whatever is paused. Other ports and classes go on
unless their own limits are reached. Eight copies in flight carry one port's line rate of one-cell
packets as long as a packet is released within 96 cycles (8 packets at 12 cycles a cell), which holds at
read latencies up to about 80 cycles. The limits take the place of a reaction time, and the queue manager
needs no pause status from the block.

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
  done, and must be written again.

Test
====

``scan_en`` is held at 0 in functional mode. In shift mode both clocks run at 10 ns and ``scan_en`` is 1.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 14 on ``clk`` and chain 15 on ``hclk``.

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

Views handed over
=================

Each revision is delivered with:

* GDS of the routed block,
* LEF abstract with pins, obstructions and supply pins,
* Liberty timing models at the slow, typical and fast corners,
* the final netlist in Verilog,
* SPEF parasitics for each corner,
* SDC constraints for the ``func`` and ``shift`` modes,
* the pin order file.
