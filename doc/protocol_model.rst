Protocol model check
====================

The read, reorder and release protocol is checked by two Murphi models in ``model/murphi``, which the
model checker Rumur (Debian package ``rumur``, version 2025.02.02) explores exhaustively. ``make model``
runs ``model/murphi/run.sh``, which checks both models and the message model once more in its ``pfc``
configuration. The script generates each verifier with unpacked states, which take more memory
(234 MB in ``make model``) and less time, compiles it with ``gcc -O2 -mcx16`` and runs it on two
threads, and it fails on any error, on a deadlock and on a run longer than 300 s. It is not part of CI.
``model/murphi/run.sh MODEL NAME=VALUE`` checks a copy of one model with constants changed, on one thread
so that its counterexample is the shortest, and ``model/murphi/run.sh pfc NAME=VALUE`` does the same
for the ``pfc`` configuration.

Both models are as small as they can be while requests still meet on every shared resource: two ports,
three handles, two contexts, two reorder entries and packets of one or two cells. The queue manager sends
any idle handle with any mask of the two ports, the empty mask included. The data of a cell is the pair
(handle, cell) that the packet buffer holds for that read, so a cell taken from a wrong entry is seen at
the MAC side. Fields that hold nothing are undefined, which keeps equal states equal.

Message model
-------------

``egr_messages.m`` has one rule for each message that a unit takes or sends, and the rules fire in any
order. It contains the descriptor into the copy allocator, the opening and arming of copies, the pick
with its share set, the entry allocation with its tagged read, the packet buffer returning reads in any
order, the entries (free, waiting, filled) with their share counts, the port rings, the cells out, credit
returns of one or two credits, the copy-done events in order, the reference counts, the release queue,
the buffer manager, and a core reset followed by the count memory clear. Handles, contexts and entries
are symmetric, and each port has 2 credits and a ring of 2.

A unit that takes a message its state does not expect stops the run with an error. These are a read
return for an entry that is not waiting, a read of a handle that the buffer manager has got back, a
credit return that would take a port beyond its ring depth, a copy-done event for a handle that is not
in flight, a release of a handle that is not in use, and a cell for a port that expects none, a wrong
cell or a cell without a credit.

The model has no clock. Only a port's candidate can be picked, which is its started context or, when the
port carries no started packet, its oldest unstarted context. Any eligible candidate can be picked, and
the round robin is one of those orders. The share set is every eligible sibling at the same cell at the
time of the pick, and lockstep waiting is covered by credits that arrive in any order. A core reset
follows section `Reset of one clock domain`_. Reads in flight still return later, and credit and read
returns that arrive while ``rst`` is high are lost. The clear ends only after every such return has
arrived, which is the read latency rule of that section, and a second reset waits until then.

Pipeline model
--------------

``egr_pipeline.m`` fires one rule per clock cycle. The inputs of the cycle are the rule's parameters: at
most one descriptor, one read return (any outstanding tag) and one credit return. It holds the copy
allocator's input register, the context table with age, arming, registered candidate bits and lockstep
wait counters, the round-robin pick with its share set, the credit counters, the free list and free-entry
count, the allocation register (``al_*`` and ``rdreq_*``), the outstanding and filled flags, the entry
state with share counts, the port rings, the output round robin, the macro read stage, the output
register with the copy-done event, the reference-count memory with its read-modify-write and forwarding
register, and the release queue. ``SHARE_WAIT`` is 2, and the lockstep hold follows section `Lockstep of
sibling copies`_. Handles 0 and 1 share count word 0 and handle 2 is alone on word 1. A count read at the
edge that writes the same word returns any count from 0 to 2 in each nibble, chosen by a separate rule,
so a missing forward shows as a wrong release and not as an assumption.

To finish in under three minutes, the queue manager keeps at most two packets in flight, and port 1 has 1
credit and a ring of 1 while port 0 has 2 and 2. Three stages that only delay by a fixed number of cycles
are merged into their neighbours. The model is otherwise cycle for cycle with section `Pipeline`_.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Design
     - Pipeline model
   * - read return input register (cycle 0) and tag check (cycle 1)
     - one cycle, so a return is written at the end of the cycle in which it arrives
   * - credit input register and decode
     - the MAC side's credit return is the ``crd_inc`` pulse of the next cycle, one cycle earlier
   * - read data register and output register
     - one register, so a cell is at the pins in cycle 4 instead of 5
   * - descriptor intake and group table
     - left out, the descriptor arrives in the copy allocator's input register

pfc configuration
-----------------

With ``PFC`` set, the message model has one lossless class on each port, so that a pair is a port. The
MAC side pauses a pair at any time and ends the pause at any time, which stands for a resume and an
expiry alike. A pause event on a paused pair changes nothing at this level, so refreshes have no rule of
their own. Descriptors carry class 0 or 1. Class 1 stays lossy. Class 0 starts lossy, as after reset,
and is made lossless and lossy again by the sequence of *Conway-EGR integration notes*, section Class
map changes. The copy allocator applies the map when it opens a descriptor's first copy, which is the
latest time that the rule for descriptors in intake allows, and each context latches the result. The
queue manager counts each lossless copy from the descriptor's transfer to the handle's release, and it
sends a lossless descriptor only within its limits.

The limits are scaled to the model's three contexts. At most one lossless copy may be in flight in all,
so two contexts, enough for one descriptor's copies, stay for lossy traffic. The limit for each pair is
also one, which has no effect of its own at this size. Each port has 1 credit and a ring of 1, there are 2 handles and packets
of 1 or 2 cells, and the core reset is left out, because the base configuration covers it.
``run.sh`` gives these settings in its ``pfc`` line.

The configuration adds three checks to those below. A copy starts only when every older unstarted copy
of its port is paused, and a port's expected cells are taken in start order instead of descriptor order.
Every open context whose latched class is lossless belongs to a handle that the queue manager counts.
When the queue manager stops, the pauses stay as they are for ever, and every handle must still be
released, except one with an unstarted copy of a paused pair. The stop can come in any state, so this
covers a lossy descriptor that waits for a context while paused copies hold the others, for however
long the pause lasts.

Checks
------

Both models check these properties, except where a row names one of them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - ownership
     - An entry is allocated only when no ring, outstanding flag, free-list slot, free pulse or macro read
       holds it. Its share count equals the reads still to come, and a tag is not reused while its read
       is in flight. A handle is released exactly once, and only after the end cell of its last copy has
       left.
   * - data
     - Every cell at the pins carries the expected (handle, cell), with start and end flags and copy
       count from its own entry.
   * - order
     - Each port receives whole packets in descriptor order.
   * - credits
     - The counter update never needs its limit (32 in the design, the ring depth here). In the pipeline
       model the credits of a port plus its cells in rings, in the output pipeline, at the MAC and
       returning equal its ring depth in every cycle.
   * - lockstep
     - In the pipeline model a candidate parts from a sibling candidate at its cell, started or not, only
       after the sibling's port has lacked a credit for ``SHARE_WAIT`` cycles while its own port had one.
       An observer counts those cycles apart from the design's own counter. A sibling in its first cycle
       as a candidate is left out, because the hold reads the candidate bit of the previous cycle.
       ``SHARE_FROM_FIRST_CYCLE`` takes that cycle in as well, and ``CANDIDATE_NOW`` sets it.
   * - release queue
     - In the pipeline model the queue takes at most one push a cycle and never holds more than one
       handle.
   * - deadlock
     - A rule stops the queue manager at any point. Every handle must then be released, and a state from
       which nothing can move first is reported by Rumur's deadlock check. This covers a port or a copy
       that is stuck while others still move, at the price of twice the states.

Decisions
---------

The sections above leave these points open, and the models settle them as follows.

* The share count is decremented in the macro read cycle (cycle 3). The entry state (start and end
  flags, handle, copy count) is read into the read data register in the same cycle. The entry can be
  allocated again from cycle 5, and its state is rewritten at the end of cycle 6 at the earliest, so the
  read in cycle 3 always sees the old packet.
* The forwarding register is used when the copy-done event of the previous cycle was on the same word.
  An event two cycles earlier has already written the macro before the read. On every back-to-back pair
  on one word the macro read still collides, and its undefined result must not reach anything.
* ``rel_can_take`` is computed in the cycle from the count update stage. A registered version must use
  ``cd_valid`` of the cycle before, which is the same event one stage earlier.
* The wait counter counts only the cycles in which the context is its port's candidate, is armed, has a
  credit and a free entry, and is held. A copy without a credit cannot issue, so counting those cycles
  would only shorten the wait.
* A context is its port's candidate from the cycle after it opens, armed or not. The registered bit of a
  copy opened before the last copy of its descriptor is therefore set when the copies are armed, and that
  of the last copy is not.
* The registered bit of a started context is always set, because the context was its port's candidate in
  the cycle in which it issued its first cell.
* The queue manager takes the lowest idle handle of a word, because handles of one word are alike.
* Siblings are the open contexts with the same handle, since a handle is unique while in flight.
* A core reset is taken as a reset of the slice, so the MAC side, the queue manager and the buffer
  manager start again with it, and no credit is in flight afterwards.
* A lost credit is a liveness fault, so the message model finds it with the deadlock check.

Results
-------

Both models and the ``pfc`` configuration pass as shipped. A switch marked with a finding of the design
review restores that fault. The two unmarked switches of the message model break a rule of section
`Reset of one clock domain`_, and the two unmarked ``pfc`` switches break a rule of *Conway-EGR
integration notes*, sections Queue manager and Class map changes. Each of them fails as expected.
``SHARE_FROM_FIRST_CYCLE`` widens the lockstep check, and the last three rows are larger or changed checks
that pass. The first three rows are from one ``make model`` on two threads, which took 262 s in all with
generation and compilation. The other rows give the arguments of ``model/murphi/run.sh`` that made them.
All ran on the build machine, and the seconds are those that Rumur reports.

.. list-table::
   :header-rows: 1
   :widths: 44 34 12 10

   * - Command
     - Result
     - States
     - Seconds
   * - ``make model``, messages
     - no error, no deadlock
     - 2,354,608
     - 65
   * - ``make model``, pipeline
     - no error, no deadlock
     - 3,123,016
     - 110
   * - ``make model``, ``pfc``
     - no error, no deadlock
     - 2,293,668
     - 61
   * - ``egr_pipeline FORWARD_BY_WORD=false`` (R1)
     - handle released before its last copy left
     - 63,695
     - 3
   * - ``egr_pipeline LOCKSTEP=false`` (R2)
     - copies parted before the share wait ran out
     - 1,666
     - 0
   * - ``egr_pipeline WAIT_UNSTARTED=false`` (R13)
     - copies parted before the share wait ran out
     - 11,370
     - 1
   * - ``egr_messages CREDITS_SET_AT_RESET=false`` (R4)
     - deadlock
     - 11,933
     - 0
   * - ``egr_pipeline EMPTY_WAITS_FOR_COPY_DONE=false`` (R6)
     - release queue written twice in one cycle
     - 10,522
     - 0
   * - ``egr_messages REFCOUNT_CLEARED=false``
     - handle released before its last copy left
     - 183,359
     - 8
   * - ``egr_messages RETURNS_END_IN_CLEAR=false``
     - read return for an entry that is not waiting
     - 15,942
     - 1
   * - ``pfc START_SKIPS_PAUSED=false`` (R3)
     - deadlock
     - 37,996
     - 2
   * - ``pfc QM_LIMITS=false`` (R14)
     - deadlock
     - 132,467
     - 5
   * - ``pfc MAP_SEQUENCE=false`` (P2)
     - lossless context not counted by the queue manager
     - 171
     - 0
   * - ``pfc LOSSLESS_TOTAL=2``
     - deadlock
     - 108,560
     - 4
   * - ``pfc MAP_WRITE_WAITS=false``
     - deadlock
     - 112,673
     - 5
   * - ``egr_pipeline SHARE_FROM_FIRST_CYCLE=true``
     - copies parted before the share wait ran out
     - 1,516
     - 0
   * - ``MODEL_THREADS=2`` ``egr_pipeline CANDIDATE_NOW=true``
     - no error, no deadlock
     - 3,124,392
     - 134
   * - ``MODEL_LIMIT=1800 MODEL_THREADS=2`` ``egr_pipeline CONTEXTS=3``
     - no error, no deadlock
     - 9,268,760
     - 439
   * - ``MODEL_LIMIT=3600 MODEL_THREADS=2`` ``egr_pipeline IN_FLIGHT=3``
     - no error, no deadlock
     - 27,132,376
     - 1,293

Runs of ``run.sh`` use one thread unless ``MODEL_THREADS`` is given, and ``MODEL_LIMIT`` raises the
300 s limit. ``CANDIDATE_NOW`` takes the sibling's candidate bit from the current cycle, and the lockstep
check then covers the first cycle as well. Three contexts let a sibling wait behind an earlier packet of
its own port, so a candidate meets a sibling that is not a candidate. The last three runs are too long
for ``make model``.

The counterexamples are the following, in cycles of the pipeline model where that model found them.
Each is to become a directed case of the testbench.

R1, forwarding by whole handle
  Handle 0 has one cell for port 0, and handle 1 has one cell for ports 0 and 1. Both read before either
  returns, and the output round robin sends handle 0 on port 0, handle 1 on port 1 and handle 1 on port 0
  in consecutive cycles T, T+1 and T+2. The copy-done event of handle 1 in T+1 reads word 0 at the edge
  that writes handle 0's update. The handles differ, so nothing is forwarded, and the undefined read
  gives a count of 1, so handle 1 is released after its first copy.

R2, no lockstep (``SHARE_WAIT`` = 0)
  Handle 0 has two cells for ports 0 and 1, and port 1 has one credit left. Both copies read cell 0
  together, which leaves port 1 without credit. In the next cycle the port 0 copy reads cell 1 alone,
  after no wait. With ``SHARE_WAIT`` at 2 it waits two cycles, and a credit returned for port 1 in that
  time gives one read for cell 1.

R13, started copies only
  Handle 0 has two cells for port 0 and takes both of its credits. Handle 1 has one cell for ports 0 and
  1. Its port 0 copy opens at the end of cycle T and its port 1 copy at the end of T+1, which arms both.
  In T+2 port 0 still has no credit, and the port 1 copy reads cell 0 alone, although its sibling has
  been port 0's candidate since T+1. Under the reviewed rule it waits two cycles, and a credit returned
  for port 0 in that time gives one read for both copies.

R4, credits cleared at reset
  After a core reset the counters are 0, and the MAC side's first credit return of each port arrives
  while ``rst`` is still high and is lost. A descriptor for port 0 then opens a context that never
  becomes eligible, and with the queue manager stopped nothing can move.

R6, empty mask without the wait
  Handle 0 has one cell for port 0. Its end cell is at the pins in cycle T, and an empty-mask descriptor
  for handle 1 reaches the copy allocator in T+1. In T+1 the count update releases handle 0 and the
  allocator releases handle 1, which are two writes to the release queue.

Count memory not cleared
  Handle 1 has one cell for ports 0 and 1. One copy leaves, so its count is 1, and then a core reset
  drops the other copy. After the reset handle 1 comes again with the same mask, and its first copy-done
  event finds the stale 1 and releases the handle after one copy.

Read latency longer than the clear
  A read is in flight at a core reset, and its return comes after the clear. Meanwhile the same handle
  is sent again and its read takes the same tag. The old return fills the entry, and the new return
  finds it filled. With a different handle the port would send the old packet's cell.

First cycle as a candidate
  Handle 0 has one cell for port 1 and reads it in cycle T, which takes port 1's only credit. Handle 1
  has one cell for ports 0 and 1. Its port 0 copy opens at the end of T and its port 1 copy at the end of
  T+1, which arms both. In T+2 the port 1 copy is a candidate for the first time, so its registered bit
  is clear, and the port 0 copy, which has a credit, reads cell 0 alone. The port 1 copy reads the cell
  again once handle 0's cell has left and port 1's credit is back, well within ``SHARE_WAIT``.

The last case is a loss of sharing that the rule of section `Lockstep of sibling copies`_ allows, and not
an error of ownership, data or order. The same first cycle follows the last cell of every started packet,
because the port's oldest unstarted context becomes its candidate in the next cycle with its bit still
clear. When the copies of a packet close together, as that section expects of undisturbed multicast,
every port whose credit is already back in that cycle reads cell 0 without the others, and the copies can
stay apart for the whole packet. The model with two contexts reaches only the case above, because the
second needs a copy that waits behind an earlier packet of its port, which takes a third context. A
candidate bit taken from the current cycle removes the loss, as the ``CANDIDATE_NOW`` run shows. The same
bit can be registered from next-cycle terms of the pick (a copy opened on a port with no open context,
and the oldest unstarted context of a port whose started context issues its last cell), which keeps the
start order out of the hold term as the present bit does.

The ``pfc`` switches gave these counterexamples, at message level.

Paused copy in the start order
  With the base start rule, handle 1 of class 0 for port 0 opens lossless while port 0 is paused, and
  lossy handle 0 for port 0 opens behind it. Handle 0 waits for the older copy, which waits for the end
  of the pause, and while the queue manager is stopped the pause never ends.

No limits
  Both ports are paused and class 0 is made lossless. A class-0 descriptor for both ports takes two of
  the three contexts, and the lossy descriptor after it, also for both ports, opens its first copy in
  the last context and waits for a second for as long as the pauses last.

Reserve below one descriptor
  With two lossless copies allowed in three contexts, the same case arises within the limits. The paused
  copies hold two contexts, and a lossy descriptor for both ports cannot open its second copy. The
  design's reserve of 16 contexts holds the 8 copies of one descriptor twice over.

Map write with the count changed at once
  Handle 1 of class 0 for port 0 is sent while the class is lossy, so it is not counted. The map write,
  with the change of counting, comes before the copy allocator opens the handle's copy, which latches
  the lossless class and is held by no count. A descriptor accepted before the write and still in intake
  may take either map, so counting must begin before the write.

Map write before the counts are within the limits
  Handle 1 of class 0 for both ports is sent while the class is lossy, and both ports are paused. The
  queue manager then counts it, which puts its counts over the limits, and a write made at once lets its
  two copies open lossless and paused. A lossy descriptor for both ports then waits for a context as in
  the case without limits. The write must wait until the counts, with the class's copies in flight, are
  within the limits.

Release 1.1
-----------

The change ``share`` of release 1.1 reads the sibling's candidate bit of the current cycle (review
finding R13e). Its RTL patch sets ``CANDIDATE_NOW`` in the copy of the pipeline model, so
``SHARE_FROM_FIRST_CYCLE`` is set there too, and ``make REV=share model`` (``REV=pfc_share`` alike) runs
the three models of that copy. The first row below is the release 1.0 rule under the wider check, which
fails as R13e says, with the counterexample of section Results (first cycle as a candidate). The figures
are those of commit 843ed54 on the build machine, beside a sign-off run; the failing run is on one thread,
so that its counterexample is the shortest and its state count repeats.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Seconds
   * - ``model/murphi/run.sh egr_pipeline SHARE_FROM_FIRST_CYCLE=true``, release 1.0 rule, one thread
     - copies parted before the share wait ran out
     - 1,516
     - 0
   * - ``make REV=share model``, message model
     - no error, no deadlock
     - 2,354,608
     - 70
   * - ``make REV=share model``, pipeline, ``CANDIDATE_NOW``
     - no error, no deadlock
     - 3,124,392
     - 117
   * - ``make REV=share model``, ``pfc``
     - no error, no deadlock
     - 2,293,668
     - 68

What the models leave out
-------------------------

The models leave out the register path and the fabric reset, the group table and its register access,
and descriptors with ``ncells`` = 0, which take the empty mask path. They have 2 of the 8 ports, 2 of
the 24 to 48 contexts, 2 of the 128 entries, 3 of the 4,096 handles, 2 of the 16 nibbles of a count
word, at most 2 of the 32 credits and 2 of the 255 cells of a packet, and ``SHARE_WAIT`` is 2 instead of
64. With two contexts the copies of one descriptor fill the context table, so every sibling is its port's
candidate, and only the three-context run above meets a sibling that is not. The pipeline model has no
reset, which the message model covers, and the message model has no timing, which the pipeline model
covers. Throughput is measured by the testbench, and not here.

Only the ``pfc`` configuration has classes and pauses. It leaves out the timers and their timing, the
refresh cycle, a second lossless class on a port (and so a class moved between lossless classes), a core
reset with pauses running, and the per-pair limit, which has no effect at one lossless copy in all.
Whether a fifth pair keeps its rate while four are paused, and what a lossless multicast descriptor that
counts on every port of its group costs the other pairs, follow from the queue manager's counts alone
and are left to the testbench, which also measures the latency of pauses.
