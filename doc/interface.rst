====================
Conway-EGR interface
====================

The block ``egr`` has 1,292 signal pins on four edges. Every functional port is sampled or launched at the
rising edge of ``clk``, except the AHB-Lite slave and ``hresetn``, which use ``hclk``. A budget below is
the delay outside the block, and the block's own part of the path is the period less that budget and the
setup uncertainty (853 - 425 - 26 = 402 ps for a read return). Every port is taken as driven by
``BUFx4_ASAP7_75t_L`` and loaded with 10 fF.

In the rules below, a signal "in cycle n" is the value sampled at ``clk`` edge n. Fields of a valid-only
interface have a meaning only in a cycle in which their valid is high, and may be unknown otherwise.

Ports
=====

West edge, packet buffer
------------------------

================  =====  ===  =======  ======  =================================================
Name              Width  Dir  Clock    Budget  Meaning
================  =====  ===  =======  ======  =================================================
``rdreq_valid``   1      out  ``clk``  340 ps  one cell read request in this cycle
``rdreq_handle``  12     out  ``clk``  340 ps  packet handle
``rdreq_cell``    8      out  ``clk``  340 ps  cell index within the packet, 0 to ``ncells`` - 1
``rdreq_tag``     7      out  ``clk``  340 ps  reorder entry, returned with the data
``rdret_valid``   1      in   ``clk``  425 ps  one read return in this cycle
``rdret_tag``     7      in   ``clk``  425 ps  tag of the request
``rdret_data``    512    in   ``clk``  425 ps  cell data, passed bit for bit to ``cout_data``
================  =====  ===  =======  ======  =================================================

East edge, MAC side
-------------------

==============  =====  ===  =======  ======  ========================================================
Name            Width  Dir  Clock    Budget  Meaning
==============  =====  ===  =======  ======  ========================================================
``cout_valid``  1      out  ``clk``  340 ps  one cell out in this cycle
``cout_port``   3      out  ``clk``  340 ps  destination port
``cout_sop``    1      out  ``clk``  340 ps  first cell of a packet
``cout_eop``    1      out  ``clk``  340 ps  last cell of a packet (a one-cell packet has both flags)
``cout_data``   512    out  ``clk``  340 ps  cell data
``crd_valid``   1      in   ``clk``  340 ps  one credit return or event in this cycle
``crd_port``    3      in   ``clk``  340 ps  port
``crd_code``    4      in   ``clk``  340 ps  code, see `Credit return`_
``crd_arg``     16     in   ``clk``  340 ps  argument of the code
==============  =====  ===  =======  ======  ========================================================

North edge, queue manager and buffer manager
--------------------------------------------

==============  =====  ===  =======  ======  ============================================================
Name            Width  Dir  Clock    Budget  Meaning
==============  =====  ===  =======  ======  ============================================================
``dsc_valid``   1      in   ``clk``  385 ps  a descriptor is offered
``dsc_data``    64     in   ``clk``  385 ps  descriptor, see `Descriptor`_
``dsc_ready``   1      out  ``clk``  385 ps  the block takes a descriptor in this cycle if one is offered
``rel_valid``   1      out  ``clk``  385 ps  one handle released in this cycle
``rel_handle``  12     out  ``clk``  385 ps  released handle
==============  =====  ===  =======  ======  ============================================================

South edge, clocks, AHB-Lite and scan
-------------------------------------

==================  =====  ===  ========  =======  ==================================================
Name                Width  Dir  Clock     Budget   Meaning
==================  =====  ===  ========  =======  ==================================================
``clk``             1      in                      core clock, 853 ps
``rst_n``           1      in   none      async    core reset, active low, held low for at least 16
                                                   ``clk`` cycles
``hclk``            1      in                      fabric clock, 2.5 ns
``hresetn``         1      in   ``hclk``  1.25 ns  fabric reset, active low, deasserted synchronously
                                                   to ``hclk``
``hsel``            1      in   ``hclk``  1.25 ns  slave select
``htrans``          2      in   ``hclk``  1.25 ns  transfer type
``hwrite``          1      in   ``hclk``  1.25 ns  write
``hready``          1      in   ``hclk``  1.25 ns  previous transfer done
``haddr``           12     in   ``hclk``  1.25 ns  byte address
``hsize``           3      in   ``hclk``  1.25 ns  transfer size, only 3'b010 is accepted
``hwdata``          32     in   ``hclk``  1.25 ns  write data
``hreadyout``       1      out  ``hclk``  1.25 ns  transfer done
``hresp``           1      out  ``hclk``  1.25 ns  ERROR response
``hrdata``          32     out  ``hclk``  1.25 ns  read data, 0 outside the last cycle of a read
``scan_en``         1      in   ``clk``   4 ns     shift enable, 0 in functional mode
``scan_in[14:0]``   15     in   ``clk``   4 ns     inputs of chains 0 to 14
``scan_in[15]``     1      in   ``hclk``  4 ns     input of chain 15
``scan_out[14:0]``  15     out  ``clk``   4 ns     outputs of chains 0 to 14
``scan_out[15]``    1      out  ``hclk``  4 ns     output of chain 15
==================  =====  ===  ========  =======  ==================================================

The scan budgets are 40% of the 10 ns shift period, and scan ports are timed in shift mode only.

Transfer rules
==============

==============  ================================================================
Interface       Rule
==============  ================================================================
descriptors     A transfer is ``dsc_valid`` and ``dsc_ready`` high in one cycle.
                The block places no rule on ``dsc_valid`` or ``dsc_data``
                between transfers. ``dsc_ready`` is a register output and does
                not depend on ``dsc_valid`` in the same cycle.
read requests   Valid only. Each cycle with ``rdreq_valid`` high is one request,
                and the packet buffer must take one in every cycle.
read returns    Valid only, no backpressure. Each request must be returned
                exactly once, with its tag, in any order, at least one cycle and
                fewer than 128 cycles after the request.
cells out       Valid only. Each cycle with ``cout_valid`` high is one cell,
                covered by a credit of ``cout_port``.
credit returns  Valid only. Each cycle with ``crd_valid`` high is one return or
                event.
releases        Valid only, no backpressure, at most one a cycle.
AHB-Lite        A transfer is ``hsel``, ``htrans[1]`` and ``hready`` high at an
                ``hclk`` edge. IDLE and BUSY get a zero-wait OKAY. A slave not
                in a data phase drives ``hreadyout`` = 1 and ``hresp`` = 0.
==============  ================================================================

Formats
=======

Descriptor
----------

==========  ====================  ================================================================
Field       Bits of ``dsc_data``  Meaning
==========  ====================  ================================================================
``handle``  11:0                  packet handle, local to the slice, never sent again before it is
                                  released
``ncells``  19:12                 length in 64-byte cells, 1 to 255 (0 is an error)
``group``   29:20                 multicast group, 0 to 1,023
``class``   32:30                 traffic class, used by the ``pfc`` revision only
reserved    63:33                 ignored, not checked
==========  ====================  ================================================================

Credit return
-------------

=================  ===========================  ===========================================================
``crd_code``       ``crd_arg``                  Effect
=================  ===========================  ===========================================================
0                  [15:6] = 0, [5:0] = 1 to 32  ``crd_port`` gains ``crd_arg[5:0]`` credits, its counter
                                                saturating at 32
0                  any other value              ignored, CRD_BAD_COUNT and ERRORS.CRD_BAD
1 to 7, 12 to 15   any                          ignored, CRD_RSVD_COUNT and ERRORS.CRD_RSVD
8 to 11, ``base``  any                          ignored, CRD_RSVD_COUNT and ERRORS.CRD_RSVD
8 to 11, ``pfc``   q, 0 to 0xFFFF               pause event for lossless class ``crd_code`` - 8 of
                                                ``crd_port``. q > 0 pauses the pair for 12q
                                                cycles (PAUSE_COUNT), and q = 0 resumes it
                                                (RESUME_COUNT).
=================  ===========================  ===========================================================

A credit returned in cycle C is held by the port's counter from cycle C+3, and a read request that uses
it can be at the pins from cycle C+4. Section `The pfc revision`_ gives the timing of pause events.

Expected behavior
=================

A checker that models the group table, the packet buffer's data for each (handle, cell) and the credits
can predict everything at the pins except the order between ports, the sharing of reads and the exact
cycles. The rules are these.

#. An accepted descriptor with ``ncells`` n of 1 or more and mask m (the group's byte at lookup, bit p
   for port p) produces one copy on each port p with m[p] = 1. A copy is n cells in order 0 to n-1 on
   ``cout_port`` = p, with ``cout_sop`` on cell 0 and ``cout_eop`` on cell n-1. Cell i carries the data
   that the packet buffer returned for (handle, i).
#. On each port, copies do not interleave, and they leave in the order in which their descriptors were
   accepted. In ``pfc``, a paused copy can be overtaken as section `The pfc revision`_ gives.
#. A read request names a cell of a packet in flight. Every cell of every copy is served by exactly one
   read, and one read may serve the copies of several ports. A packet of k copies is read between n and
   k x n times. The reads that serve one copy come in cell order. A tag is not issued again before its
   return has been sampled.
#. On each port, the cells sent never exceed 32 plus the credits accepted since the core reset.
#. Each accepted handle that no core reset drops is released exactly once. With at least one copy,
   ``rel_valid`` is high for it exactly two cycles after the cycle in which the end cell of its last copy is at the ``cout`` pins.
   With an empty mask or ``ncells`` = 0, it is released without any read or cell, at a time that the
   order rules below leave free.
#. A cell that is next in order on its port, returned with no other traffic, is at the ``cout`` pins
   exactly 5 cycles after its return. With unicast traffic on all ports, credits returned as each cell
   arrives and read latencies of 16 to 96 cycles, at least 990 reads and 990 cells leave per 1,000
   cycles, measured over 4,000 cycles after warm-up.
#. The output pick is a round robin over the ports, so a cell that is next in order on its port is at
   the ``cout`` pins at most 12 cycles after its return, whatever the other ports send.

Ordering and collisions
=======================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - end cells of handles on one reference-count word (same ``handle[11:4]``) at the pins in
       consecutive cycles
     - The second event uses the word written by the first. Each handle is released exactly once, two
       cycles after its own last end cell.
   * - GROUP register write and a descriptor lookup
     - The access takes the group table for one cycle and no lookup enters it in that cycle. A lookup
       entering in a later cycle sees the new word. A descriptor accepted at a ``clk`` edge after the
       ``hclk`` edge that ends the write's data phase uses the new word. One accepted earlier and still in intake may use
       either.
   * - GROUP register read and a lookup
     - Both read. The register read returns the word as last written.
   * - credit return and a pick on one port in one cycle
     - Both apply, and the counter becomes min(32, old - 1 + returned). The returned credit is usable
       from the third cycle after the return is at the pins.
   * - read return for an entry and the output read of it
     - The entry is written in cycle 1 after the return and can be read from cycle 2, so the two never
       fall in one cycle. The cell carries the returned data.
   * - empty-mask and copy-done releases in one cycle
     - The copy-done release goes first and the empty-mask release waits. Both handles are released once.
       The order between releases of different handles is free.
   * - two ports' rings reading one shared entry
     - Each port sends the same data once, in any order and at any distance in time. The entry is freed
       after the last of them.
   * - cells of different ports
     - The order between ports is free.
   * - event and W1C write on the same ERRORS bit in one cycle
     - The bit stays set.
   * - counter event and a read of that counter
     - The read returns the value before or after the event. Either is correct.
   * - CONFIG write of ``SHARE_WAIT`` while copies wait
     - The new value applies from the cycle after the write. A copy already past the new value goes on at
       once.
   * - two returns with one tag
     - The first is accepted. A second before the tag is issued again is dropped as a bad tag.
   * - ``pfc``: CLASS_MAP write and a descriptor
     - A descriptor accepted at a ``clk`` edge after the ``hclk`` edge that ends the write's data phase
       uses the new map. One accepted earlier and still in intake may use either. Copies already open
       keep the lossless class they latched.
   * - ``pfc``: credit return and pause event for one port in consecutive cycles, in either order
     - Both take effect, each with its own timing.
   * - ``pfc``: pause event in the cycle of the read request that uses the port's last credit
     - Both take effect. The copy of that request goes on, and the pause holds the pair's later copies.
   * - ``pfc``: pause event for a pair with a started copy
     - The started copy finishes. Later copies of the pair wait for the end of the pause.
   * - ``pfc``: pause event with q > 0 for a paused pair
     - The resume time is loaded again, so the pause ends 12q cycles after this event, earlier or later
       than before.
   * - ``pfc``: pause event and expiry of one pair in one cycle (for example a resume in cycle C + 12q
       after a pause event in cycle C)
     - The event wins. A load pauses the pair for 12q cycles from this event, and a resume ends the
       pause. RESUME_COUNT counts a resume, and EXPIRE_COUNT does not count.
   * - ``pfc``: resume of a pair that is not paused
     - No effect but RESUME_COUNT.

Errors and limits
=================

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Behavior
     - Recorded in
   * - descriptor with ``ncells`` = 0
     - handled as an empty mask, released without reads
     - ZERO_COUNT, EMPTY_COUNT, ERRORS.DSC_ZERO
   * - group with mask 0
     - released without reads
     - EMPTY_COUNT
   * - read return with a tag not outstanding
     - dropped
     - BAD_TAG_COUNT, ERRORS.BAD_TAG
   * - credit code 1 to 15 (``base``), 1 to 7 and 12 to 15 (``pfc``)
     - ignored
     - CRD_RSVD_COUNT, ERRORS.CRD_RSVD
   * - code 0 with a bad count
     - ignored
     - CRD_BAD_COUNT, ERRORS.CRD_BAD
   * - credits beyond 32 on a port
     - counter saturates at 32
     - not recorded
   * - handle sent again while in flight
     - outcome undefined, not checked
     - not recorded
   * - all contexts open
     - intake holds and ``dsc_ready`` falls when the skid buffer is full
     - STATUS.OPEN_CONTEXTS
   * - no free reorder entry
     - no read is issued
     - STATUS.FREE_ENTRIES
   * - ``pfc``: lossless copies beyond the queue manager's limits
     - paused copies can hold every context, and intake then holds every class until a pause ends
     - STATUS.OPEN_CONTEXTS, PAUSED_CONTEXTS
   * - ``pfc``: the pause state of one port changing in every cycle (pause and resume in alternate
       cycles, on any of its lossless classes)
     - every cycle is a refresh cycle for the port, and it starts no copy until the changes stop
     - PAUSE_COUNT, RESUME_COUNT
   * - ``pfc``: CLASS_MAP bit 4i+3 written with 1
     - ignored, reads 0
     - not recorded

Registers
=========

The registers are 32-bit words at byte addresses. Unmapped addresses (0x03C to 0x3FC in ``base``, 0x058
to 0x3FC in ``pfc``, and 0x800 to 0xFFC) read 0 and ignore writes, with OKAY. Bits not listed read 0 and
ignore writes, and writes to read-only registers are ignored. Counters are 32 bits wide, wrap, clear on
core reset and ignore writes.

==============  ==============  ======  ===============================================================
Address         Name            Access  Contents
==============  ==============  ======  ===============================================================
0x000           ID              RO      0x4547_5200, low byte the revision (0 ``base``, 1 ``pfc``)
0x004           CONFIG          RW      [7:0] ``SHARE_WAIT``, reset 64, 0 turns lockstep off
0x008           STATUS          RO      [0] READY (the reference-count clear has ended), [15:8]
                                        FREE_ENTRIES (0 to 128), [23:16] OPEN_CONTEXTS
0x00C           ERRORS          W1C     sticky flags [0] BAD_TAG, [1] DSC_ZERO, [2] CRD_RSVD, [3]
                                        CRD_BAD
0x010           DSC_COUNT       RO      descriptors accepted
0x014           READ_COUNT      RO      read requests issued
0x018           CELL_COUNT      RO      cells out
0x01C           RELEASE_COUNT   RO      handles released
0x020           EMPTY_COUNT     RO      descriptors released without a copy (empty mask or zero
                                        ``ncells``)
0x024           BAD_TAG_COUNT   RO      read returns dropped because their tag was not outstanding
0x028           ZERO_COUNT      RO      descriptors with ``ncells`` = 0
0x02C           CRD_RSVD_COUNT  RO      credit returns with a reserved code
0x030           CRD_BAD_COUNT   RO      code-0 credit returns with a bad count
0x034           CREDITS0        RO      credits of port n (0 to 3) at [8n+5:8n]
0x038           CREDITS1        RO      credits of port n (4 to 7) at [8(n-4)+5:8(n-4)]
0x400 to 0x7FC  GROUP[i]        RW      group table word i = (address - 0x400) / 4, group 4i+j in bits
                                        [8j+7:8j], bit p of a group for port p. Unknown after power-up,
                                        kept over a core reset.
==============  ==============  ======  ===============================================================

Registers of the pfc revision
-----------------------------

``base`` leaves these addresses unmapped. A pair is port p with lossless class l, at bit 4p + l.

==============  ===============  ======  ==============================================================
Address         Name             Access  Contents
==============  ===============  ======  ==============================================================
0x040           CLASS_MAP        RW      for class i (0 to 7): [4i+2] lossless, [4i+1:4i] lossless
                                         class, [4i+3] reads 0. Reset 0, every class lossy.
0x044           PAUSE_STATUS     RO      bit 4p + l set while pair (p, l) is paused
0x048           PAUSE_COUNT      RO      pause events with q > 0
0x04C           RESUME_COUNT     RO      pause events with q = 0
0x050           EXPIRE_COUNT     RO      pauses that ran their 12q cycles, not ended by a resume or reset
0x054           PAUSED_CONTEXTS  RO      [5:0] open contexts whose paused bit is set
==============  ===============  ======  ==============================================================

CRD_RSVD_COUNT counts codes 1 to 7 and 12 to 15 only, and a pause event is never counted as reserved.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Transfer
     - Response
     - Effect
   * - ``hsize`` other than 3'b010, or ``haddr[1:0]`` not 0
     - ERROR, two cycles
     - none
   * - core reset high (as the slave sees it) at the address phase
     - ERROR, two cycles
     - none
   * - core reset rises (as the slave sees it) while the transfer waits
     - ERROR after wait states
     - undone by the reset, except that a GROUP write may have been done
   * - any other
     - OKAY after one or more wait states
     - done before the response

The number of wait states depends on the phase of the two clocks and is not fixed. It stays below 24,
and the first transfer after a fabric reset takes the most.
Read data is on ``hrdata`` in the last cycle of an OKAY read. Register values are sampled in the core
clock domain during the wait states. The ERROR response is the two-cycle form of the *AMBA 3 AHB-Lite
Protocol Specification*, chapter Slave Response Signaling.

Resets
======

Let A be the first ``clk`` edge that samples ``rst_n`` low and B the first that samples it high. Either
may be one edge later when ``rst_n`` changes close to an edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Core reset
     - After the core reset
   * - ``dsc_ready``
     - low from edge A+3
     - first sampled high at an edge from B+131 to B+134, after the 128-cycle clear
   * - ``rdreq_valid``, ``cout_valid``, ``rel_valid``
     - sampled low from edge A+4
     - low until traffic starts again
   * - ``rdret_*``
     - ignored from edge A+2, not counted
     - taken from edge B+3, and returns of earlier reads are dropped and counted as bad tags
   * - ``crd_*``
     - ignored from edge A+2
     - taken from edge B+3, counters start at 32
   * - AHB-Lite
     - ERROR for every transfer whose address phase comes after the slave sees the reset, 2 to 3
       ``hclk`` edges after edge A+2
     - normal from 2 to 3 ``hclk`` edges after edge B+2, STATUS.READY 0 until the clear ends

A packet whose last end cell is at the ``cout`` pins by cycle A+1 is released in cycle A+3. Later packets
are dropped, and their handles are never released. Cells and releases sampled up to edge A+3 are real. A
transfer still in its wait states when the slave sees the reset ends with ERROR, also where the slave
sees the core's acknowledge on the same ``hclk`` edge, and the next transfer is executed exactly once.
After the reset, BAD_TAG_COUNT and ERRORS.BAD_TAG can already record returns of reads issued before it.

In ``pfc``, a core reset also ends every pause and clears CLASS_MAP and the ``pfc`` counters, so traffic
starts again with every class lossy. Pause events are ignored while ``crd_*`` is.

A fabric reset (``hresetn`` low at an ``hclk`` edge) leaves every core port running, and in ``pfc`` the
timers keep running and CLASS_MAP is kept. From that edge the slave drives ``hreadyout`` = 1,
``hresp`` = 0 and ``hrdata`` = 0, and takes no transfer. A GROUP, CONFIG or CLASS_MAP write in its wait
states when ``hresetn`` falls may or may not be done. The first ``hclk`` edge that samples ``hresetn``
high can carry the address phase of a transfer.

The pfc revision
================

The ``pfc`` revision has the same ports. Credit codes 8 to 11 are pause events for lossless classes 0 to
3 of ``crd_port``, and ``crd_arg`` is the pause time q in quanta of 512 bit times at 50 Gb/s, 12 cycles,
with 0 resuming the pair. CLASS_MAP gives each traffic class its lossless class or none, and each copy
takes the lossless class of its descriptor's class under the map in force when the descriptor was
accepted (section `Ordering and collisions`_).

A pause of a pair holds the copies of that port and lossless class that have not started. A started copy
finishes, and every other class and port goes on. The bounds below are for verification, and the block
may be faster. A pause is in force at the pins from the cycle of its event to the cycle of its resume, or
to cycle C + 12q for an event in cycle C that is not followed by another event for the pair.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event at the pins
     - Effect at the ``rdreq`` pins
   * - pause with q > 0 in cycle C
     - No copy of the pair has its first read request (cell 0) at the pins from cycle C+8 until the pause
       is no longer in force.
   * - resume in cycle R
     - The oldest waiting copy of the pair has its first read request at the pins by cycle R+10, if it is
       then its port's oldest unstarted copy that no pause holds, has a credit and a free entry, and no
       other traffic competes.
   * - expiry of a pause loaded in cycle C
     - The same copy, under the same conditions, has its first read request at the pins by cycle
       C + 12q + 10.
   * - pauses of 1 and 2 quanta with one held copy and otherwise the same traffic
     - The copy's first read request after the 2-quantum pause is exactly 12 cycles later than after the
       1-quantum pause.

On each port, copies still do not interleave. A copy whose first read request is at the pins in cycle T
can leave ahead of an older copy of its port only if the older copy's pair had a pause in force in some
cycle from T-10 to T. Copies with the same port and latched lossless class leave in descriptor order,
and copies that no pause held leave in descriptor order on their port. After a CLASS_MAP change, a copy
held under its old lossless class can leave after later copies of the same traffic class.
