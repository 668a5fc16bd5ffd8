Williwaw-SFQ slice interface
============================

The slice ``sfq_slice`` holds ``ENGINES`` start-time fair queuing engines
(3 by default, 2 to 4 accepted) behind one dispatcher. Each engine schedules
the 256 subscriber-group queues of one access port. The packet buffer manager
sends enqueue events, the parent port shaper sends credits, and the slice
answers each credit with a decision that names the queue to send from. Software
loads weights and bucket granularity over an AHB-Lite slave on its own clock.

This document is what the neighbours and the testbench see. The pipeline behind
it is described in the specification (Williwaw-SFQ specification) and in the
engine description (Williwaw-SFQ engine).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (909 ps)
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``enq_valid``
     - in
     - 1
     - core
     - Enqueue event valid
   * - ``enq_ready``
     - out
     - 1
     - core
     - Slice accepts an event at this edge
   * - ``enq_data``
     - in
     - 26
     - core
     - {engine[2:0], queue[7:0], length[13:0], new}
   * - ``crd_valid``
     - in
     - 1
     - core
     - Credit valid
   * - ``crd_ready``
     - out
     - 1
     - core
     - Slice accepts a credit at this edge
   * - ``crd_engine``
     - in
     - 3
     - core
     - Engine the credit is for
   * - ``dec_valid``
     - out
     - 1
     - core
     - Decision valid
   * - ``dec_ready``
     - in
     - 1
     - core
     - Shaper accepts the decision at this edge
   * - ``dec_engine``
     - out
     - 3
     - core
     - Engine of the decision
   * - ``dec_queue``
     - out
     - 8
     - core
     - Queue to send from
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     -
     - Fabric reset, active low, asynchronous assertion
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     -
     - both
     - Scan shift enable and chain inputs (hold ``scan_en`` at 0 in function)
   * - ``scan_out[15:0]``
     - out
     -
     - both
     - Scan chain outputs (0 in the RTL, where no chain is stitched)

Length is in bytes. ``new`` is 1 when the queue has just become backlogged and
0 for a requeue after its head was sent. The slice takes both kinds of event
alike, and ``new`` has no effect inside it.

Links
-----

All three links use valid and ready on ``core_clk``. A transfer happens at a
rising edge where both are 1. Once ``valid`` is raised it stays high, with its
data unchanged, until the transfer. ``enq_ready`` and ``crd_ready`` come from
registers and never depend on the engine field of the event on offer, so a
sender can compute its next ``valid`` from them without a combinational path
through the slice.

The link contract is part of the interface: the buffer manager sends each
engine at most one enqueue event every 4 cycles, and the shaper sends each
engine at most one credit every 4 cycles. The shaper keeps at most 60 credits
of one engine outstanding (sent and not yet answered by a decision). More can
hold ``crd_ready`` low for every engine while that engine has nothing to send.
The links themselves carry one transfer a cycle, so both would be busy in every
cycle only with four engines. A burst that breaks the contract is still
accepted, through a skid buffer for each engine and the link's ready, and
nothing is lost. Its latency is then counted
from the cycle in which the engine could take it.

Enqueue outcomes
^^^^^^^^^^^^^^^^

Every event that is transferred is either filed or dropped. The first row
that matches decides.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Engine field at or above ``ENGINES``
     - Dropped and counted in ``ENQ_BAD_ENGINE``
   * - Length 0
     - Dropped and counted in the engine's ``ZERO_LENGTH_DROPS`` (a zero
       increment would stop virtual time)
   * - Queue already backlogged in its engine (listed, or filed and not yet
       listed)
     - Dropped and counted in ``DUPLICATE_DROPS``, because linking it twice
       would corrupt its bucket list
   * - Any other
     - Filed in its engine's calendar; the queue is backlogged until its
       decision is sent

A queue is backlogged from the engine's acceptance of its event until the
decision that names it. After that decision the buffer manager may send a
requeue (``new`` = 0) if the queue has more packets, or nothing. New and
requeue events of an idle queue are filed in the same way, and their start tags
follow the same rules (see Scheduling).

Credits and decisions
^^^^^^^^^^^^^^^^^^^^^

Each credit for a valid engine produces exactly one decision for that engine.
A credit for an engine at or above ``ENGINES`` is accepted, dropped and counted
in ``CRD_BAD_ENGINE``. A credit that reaches an engine with no searchable queue
is held in a counter of up to 63 for each engine (``crd_ready`` falls before a
counter can overflow), and its decision follows once a queue becomes
searchable. Each engine's decisions leave the slice in the order in which the
engine chose them.

Latency and rate
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Definition
   * - Credit to decision
     - 6 cycles
     - From the edge of the credit transfer to the edge of its decision
       transfer, with ``dec_ready`` high, for a credit to an engine that has a
       searchable queue and each of whose earlier credits has had its decision
       transferred or is itself under this limit
   * - Enqueue to searchable
     - 8 cycles
     - From the edge of the enqueue transfer to the first edge at which a
       credit transfer can select the queue. A testbench finds it by moving a
       credit's edge against a queue filed in an earlier bucket than every
       other backlogged queue of the engine
   * - Decision interval
     - 4 cycles
     - Mean cycles between one engine's decisions, with credits at the
       contract's full rate and the engine backlogged
   * - Enqueue interval
     - 4 cycles
     - Mean cycles between one engine's accepted enqueue events at the
       contract's full rate

The engines share the decision link, which gives one engine a turn in each
cycle in which the spare register (below) is empty, so in every cycle while
``dec_ready`` is high. A fresh credit reserves its engine's turn for the cycle
in which its decision is due, and the turns that no credit reserved go round
robin among the engines with a decision waiting. For four cycles after a cycle
in which the shaper held a decision (``dec_valid`` high and ``dec_ready``
low), every turn goes round robin instead, because the spare register is full
in the cycle after such a hold and a reservation that falls there is lost.
While an engine has a decision waiting, the round robin serves at most
``ENGINES`` - 1 other engines before it. So under any ``dec_ready`` pattern
that holds a decision at least once in every five cycles, the oldest waiting
decision of an engine leaves the slice after at most ``ENGINES`` + 1 decisions
of other engines (4 at three engines, 5 at four): the round robin's turns and
the two decisions that the output register and the spare register can already
hold. A credit sent after ``dec_ready`` has risen is due later than those four
cycles, so its reserved turn holds.

A credit queued behind a decision that the shaper held, or behind a credit
that is itself queued so, is outside the credit-to-decision limit, even when
``dec_ready`` is high from its edge on. Each engine's decisions leave in the
order in which it chose them, so the held decisions take the engine's turns,
its reserved ones too, before the credit's own decision. The link gives one
turn a cycle, and four engines credited at the contract's full rate ask for
one decision a cycle between them, so at four engines such a backlog lasts as
long as that crediting goes on. At three engines one turn in four is free, and
the backlog drains through those turns. Note that the definition also leaves
out the credits that follow at the full rate once the backlog has drained,
because each is sent before the previous one is answered. The limit covers
an engine's credits again from the first one sent after all its earlier
credits have had their decisions.

A held credit's decision follows within 6 cycles of the first edge at which a
credit could have selected the queue, plus its wait for a turn. With
``dec_ready`` high that wait is for a free turn, one that no other engine's
credit reserved, or for a turn that a fresh credit of its own engine reserved.
Under the contract the other engines reserve at most ``ENGINES`` - 1 turns in
any 4 cycles, so at least one turn in every 4 cycles is free or the engine's
own, and free turns go round robin. While other engines have decisions waiting
too, from a hold or from held credits of their own, the wait can therefore
last until the ``ENGINES``-th free turn: up to 15 cycles at four engines
(4 x ``ENGINES`` - 1), and 6 at three and 2 at two, where more turns are
free. With enqueue to searchable at most 8 cycles, a held credit is answered
within 8 + 6 + 15 = 29 cycles of the enqueue that gives its engine a queue at
four engines, and within 20 at three, with ``dec_ready`` high from that
enqueue on.

The limits hold while the link contract is kept and ``dec_ready`` is high. When
the shaper holds ``dec_ready`` low, decisions wait in a buffer of 4 for each
engine, behind the output register and a spare register that all engines share,
so up to six decisions of one engine can be chosen before ``dec_ready`` rises.
An engine stops choosing while its buffer and its choices in flight would
overfill it, and its credits are then held.

Scheduling
----------

Each engine runs start-time fair queuing over a calendar of 1,024 buckets.
Virtual time ``V`` and every finish tag are 24-bit numbers compared modulo
2^24. For an event of queue ``q`` with length ``L`` and inverse weight ``W``:

1. The start tag ``S`` is the later of ``V`` and the queue's stored finish tag
   ``F``. ``F`` is later when ``(F - V) mod 2^24`` lies in [1, 2^23). For
   every event, new or requeue, ``F`` counts only if it was written in the
   current epoch of ``V`` or the previous one, or in the epoch before those
   with ``(F - V) mod 2^24`` below 2^22. An epoch is 2^22 units of ``V``
   (``V[23:22]``).
2. If ``S`` lies more than 1,023 buckets ahead of ``V``, it is clamped to the
   start of bucket ``(V >> g) + 1023``.
3. The increment is ``(L x W + 255) >> 8``, and the new finish tag is
   ``F = S + increment``. It is stored with the clamped ``S``.
4. The queue is appended to bucket ``(S >> g) mod 1024``, where ``g`` is the
   engine's granularity (0 to 12). If that bucket's start is behind ``V`` by
   the time the queue is filed, it goes into the current bucket instead.

Each bucket is a FIFO. A credit takes the head of the current bucket. When the
current bucket is empty, it takes the nearest non-empty bucket after it, in
circular order, which becomes current, and ``V`` advances to that bucket's
start. A bucket that empties stays current, and ``V`` stays, until the next
credit finds it still empty. Weights are exact while ``1023 << g`` covers the
largest increment in use.

An example at ``g`` = 8: queue 5 with ``W`` = 256 and ``L`` = 1,000 is enqueued
at ``V`` = 0 with no stored tag. ``S`` = 0, the increment is 1,000, ``F`` =
1,000, and it goes to bucket 0. Its requeue after the decision starts at 1,000
and goes to bucket 3.

The age of a tag matters when a queue stays idle for a long time. At ``g`` =
12, a queue whose ``F`` = 4,000,000 was written at ``V`` = 0 (epoch 0) is
requeued when ``V`` = 15,998,976 (epoch 3). ``(F - V) mod 2^24`` is 4,778,240,
so by the comparison alone ``F`` would be later, but it was written three
epochs back and does not count. The requeue starts at ``V``, not at its old
tag.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Append and pop on one bucket in one cycle
     - The append is applied first. The new queue lands behind the popped head.
   * - Pop of a queue whose successor is being linked in that cycle
     - The pop sees the link, and the successor becomes the bucket's head.
   * - Pop that moves to a new bucket in the cycle in which a queue is filed
       in a nearer bucket
     - The pop takes the nearer bucket. A choice never skips a bucket that is
       filed before it.
   * - Enqueue of a queue whose state write is in flight
     - Cannot happen as a filed event: the queue is still backlogged, so the
       event is a duplicate and is dropped.
   * - Weight write against an enqueue of the same queue
     - Neither update is lost. The weight write waits while the enqueue is
       between its state read and write. An enqueue taken while the weight
       write is between its read and write never waits: it gets the new
       weight forwarded, and the weight write moves one cycle on. So the
       enqueue uses the old weight if its read came before the weight
       write's read, and the new one otherwise.
   * - Granularity write with the calendar not empty
     - Completes with ERROR and ``g`` is unchanged.
   * - Granularity write or ``STATUS`` read decoded in the cycle after an
       empty engine takes an event
     - An event of length 1 or more makes the calendar not empty from that
       cycle on, because a write would race the event's quantization. This
       holds for a duplicate taken in its queue's commit cycle too, which is
       dropped only after that cycle. An event of length 0 leaves the
       calendar empty: ``CALENDAR_EMPTY`` reads 1 and the write completes
       with OKAY.
   * - Credit for an engine with nothing searchable
     - Held; its decision follows as stated under Latency and rate.
   * - Credit or event with a bad engine ID
     - Accepted, dropped and counted.
   * - Event of length 0
     - Accepted, dropped and counted.
   * - Duplicate event
     - Accepted, dropped and counted.
   * - Two AHB accesses
     - Served one at a time in AHB order.
   * - AHB access to a core register while the core is in reset or sweeping
     - Completes with ERROR.
   * - AHB access in flight when either reset asserts
     - Completes with ERROR if the fabric side keeps running. A core write that
       has started (its register write or its state read issued) finishes.
   * - AHB access right after a reset ends
     - After a fabric reset the slave takes address phases from the third
       ``fab_clk`` edge after the release. Fabric registers and the errors that
       the fabric judges alone answer at once, and a core access waits until
       the core's busy flag has crossed (see Resets). After a core reset, core
       registers answer ERROR until the core's sweep ends
       (``STATUS.CORE_BUSY`` = 0).
   * - Granularity write with the calendar empty after virtual time has moved
     - ``V`` is rounded down to a multiple of ``1 << g`` and the current
       bucket becomes ``(V >> g) mod 1024``.
   * - Enqueue event taken by the engine in the cycle in which the decision
       of the same queue commits
     - Dropped and counted as a duplicate. A requeue sent after the decision
       has left the slice is never in that case.
   * - Weight write to a word with a parity error
     - The write repairs the word with good parity, the error is counted, and
       the write completes with OKAY.
   * - Parity error in a queue-state word
     - Counted in ``PARITY_ERRORS`` with the queue, and ``STATUS.PARITY_ERROR``
       is set. An enqueue that reads the word goes on with ``S = V`` and
       ``W`` = 256 and writes a fresh word with good parity and inverse
       weight 256. An AHB read of the word completes with ERROR.

Register map
------------

The AHB slave takes every address phase that ``HSEL``, ``HREADY`` and
``HTRANS`` select, and serves 32-bit word transfers only (``HSIZE`` = 2,
``HADDR[1:0]`` = 0). Any other size or alignment completes with ERROR. IDLE
and BUSY transfers get a zero-wait OKAY. ERROR is the two-cycle AHB-Lite
response. Fabric registers, and the errors that the fabric judges alone (a
wrong size, a misaligned address, a write to ``ID``), are answered without wait
states, also right after a fabric reset. Core registers cross to the core and
hold ``HREADYOUT`` low until the core answers. Outside its own data phases the
slave drives ``HREADYOUT`` high. On a bus where another slave drives
``HREADY``, the slice must not be addressed before the second ``fab_clk`` edge
after ``fab_rst_n`` rises (see Resets). A read that ends in ERROR returns 0.
``HADDR[15:12]`` selects the block: 0 is the slice, 1 + e is engine e, and a
block at or above 1 + ``ENGINES`` completes with ERROR.

.. list-table::
   :header-rows: 1

   * - Block
     - Offset
     - Name
     - Access
     - Contents
   * - slice
     - 0x000
     - ``ID``
     - RO
     - [31:8] 0x53_4651, [7:4] ``REVISION``, [3:0] ``ENGINES``. Revision C
       reads 0x5346_5123 at three engines and 0x5346_5124 at four
   * - slice
     - 0x004
     - ``STATUS``
     - RO, bit 1 W1C
     - Bit 0 ``CORE_BUSY``: the core is in reset or sweeping. Bit 1
       ``CORE_RESET_SEEN``: set while ``CORE_BUSY``, cleared by writing 1 once
       the core is no longer busy. It reads 1 after a fabric reset. Software
       reloads weights when it finds this bit set. A write completes with
       OKAY, and only bit 1 acts.
   * - slice
     - 0x008
     - ``ENQ_BAD_ENGINE``
     - RO
     - [15:0] events with an engine at or above ``ENGINES``
   * - slice
     - 0x00C
     - ``CRD_BAD_ENGINE``
     - RO
     - [15:0] credits with an engine at or above ``ENGINES``
   * - engine
     - 0x000
     - ``GRANULARITY``
     - RW
     - [3:0] ``g``, 0 to 12, reset 0. A write takes ``g`` from [3:0] and
       ignores bits [31:4]. A value above 12, or any write while the calendar
       is not empty, completes with ERROR and changes nothing. The
       calendar is empty when no queue is backlogged and the engine took no
       event of length 1 or more in the cycle before. An event of length 0
       is never filed, so it leaves the calendar empty.
   * - engine
     - 0x004
     - ``STATUS``
     - RO, bit 1 W1C
     - Bit 0 ``CALENDAR_EMPTY``: the calendar is empty, as defined under
       ``GRANULARITY``. Bit 1 ``PARITY_ERROR``: sticky. A write completes
       with OKAY, and only bit 1 acts.
   * - engine
     - 0x008
     - ``VIRTUAL_TIME``
     - RO
     - [23:0] ``V``
   * - engine
     - 0x00C
     - ``ZERO_LENGTH_DROPS``
     - RO
     - [15:0]
   * - engine
     - 0x010
     - ``DUPLICATE_DROPS``
     - RO
     - [15:0]
   * - engine
     - 0x014
     - ``PARITY_ERRORS``
     - RO
     - [15:0] count, [23:16] queue of the last error
   * - engine
     - 0x018
     - ``PARITY_INJECT``
     - RW
     - Bit 0: the next state write made by an enqueue stores parity bit 62
       inverted, and the bit then clears itself. This holds for the fresh word
       written after a parity error too.
   * - engine
     - 0x400 + 4q
     - ``INV_WEIGHT[q]``
     - RW
     - [15:0] inverse weight of queue q (256 after reset). Writing 0 completes
       with ERROR and changes nothing.
   * - engine
     - 0x800 + 4q
     - ``FINISH_TAG[q]``
     - RO
     - [23:0]
   * - engine
     - 0xC00 + 4q
     - ``HEAD_LENGTH[q]``
     - RO
     - [13:0] length of the last event filed for q

In the slice block, ``ID`` and ``STATUS`` are fabric registers and
``ENQ_BAD_ENGINE`` and ``CRD_BAD_ENGINE`` core registers. Every engine register
is a core register.

Every other offset, a write to a read-only register other than its W1C bit,
and any core register while the core is busy complete with ERROR. Counters are
16 bits, saturate, and clear only at core reset. Unused bits read 0. The
queue-state registers (``INV_WEIGHT``, ``FINISH_TAG``, ``HEAD_LENGTH``) are
served in the cycles of the state memories that enqueues leave free, so they
take a few cycles longer than the others.

The inverse weight is 256 divided by the queue's share relative to a weight of
1. A queue with ``W`` = 128 gets twice the service of one with ``W`` = 256 when
both stay backlogged with equal lengths.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in
their own domain. Each must be held low for at least 8 ns in function mode:
three periods of the slower clock (7.5 ns), which gives the synchronizers of
the other domain time to see it, and at least eight ``core_clk`` edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Dispatcher and engines reset: skid buffers, credit counters, decision
       buffers, calendars (with ``V`` and the current bucket set to 0),
       backlog, granularity and counters are cleared.
       ``enq_ready``, ``crd_ready`` and ``dec_valid`` go low at once, from the
       reset pin itself, so no transfer is accepted at the edge on which the
       reset arrives. After release each engine sweeps its queue state (256
       words, 128 cycles), writing inverse weight 256 and finish tag 0 with
       good parity, and the readies stay low until every sweep ends. The
       crossing is reset too (see below). Fabric registers keep their values,
       and ``CORE_RESET_SEEN`` is set.
   * - ``fab_rst_n`` alone
     - The AHB slave and the crossing are reset. The engines go on
       scheduling, and a core register write that has started finishes.
       ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 during the reset. From the
       pin's release until the slave's synchronized reset follows, two
       ``fab_clk`` edges later, ``ahb_hreadyout`` is 0. From the second edge
       after the release it is 1 outside the slave's own data phases, and the
       slave takes address phases from the third edge on. ``ID``, ``STATUS``
       and the errors that the fabric judges alone are answered without wait
       states from then. ``CORE_RESET_SEEN`` reads 1, and ``CORE_BUSY`` reads
       1 for address phases at the third and fourth edges, because the core's
       busy flag has not crossed yet. A core access whose address phase falls
       at the third, fourth or fifth edge holds ``ahb_hreadyout`` low until
       the busy flag and the crossing's reset have crossed, at the fifth edge.
       It is then served as usual, or ends in ERROR if the core is busy.
   * - Both
     - Everything above.

On a bus where the slice's own ``ahb_hreadyout`` drives ``HREADY``, a
transfer that the master starts right after the release waits while
``ahb_hreadyout`` is low and is taken at the third edge. On a bus where another
slave drives ``HREADY``, an address phase that ends at the second edge or
earlier finds the slave still in reset and is lost, so the slice must not be
addressed before the second ``fab_clk`` edge after ``fab_rst_n`` rises.

The two halves of the crossing are always reset together, from both resets,
because a toggle handshake with one half reset would replay or lose an access.
Each half takes the other domain's reset through a two-flop synchronizer, for
assertion as well as release, so that a running domain never sees part of a
reset.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 10 ns. The chains are
stitched after placement: 15 chains on ``core_clk`` and one on ``fab_clk``
(chain 15), each from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan
flip-flop has only an inverted output, so a chain may invert. The reset
synchronizers are not on any chain. In function mode ``scan_en`` must be 0.

Revision history
----------------

The ``REVISION`` field of the slice's ``ID`` register tells the revisions
apart. Revision B is a metal-only change of revision A's layout, with the same
ports, clocks, timing and outline. Revision C is a new layout of each slice
from revised RTL, with the same ports and clocks.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID[7:4]``
     - Change
   * - A (releases 1.0 and 1.1)
     - 0
     - First release. Erratum: in the cycle after an empty engine takes an
       event of length 0, ``STATUS.CALENDAR_EMPTY`` reads 0 and a
       ``GRANULARITY`` write completes with ERROR, where this document gives
       1 and OKAY. Software that sees the ERROR can repeat the write.
   * - B (release 1.2)
     - 1
     - An event of length 0 leaves the calendar empty, as above. The
       ``REVISION`` field is added.
   * - C (release 1.3)
     - 2
     - ``ID`` reads 0x5346_5123 at three engines and 0x5346_5124 at four.
       After a fabric reset, ``ahb_hreadyout`` is 1 from the second
       ``fab_clk`` edge after the release, and the slave takes address phases
       from the third edge and answers ``ID``, ``STATUS`` and the fabric's own
       errors without wait states. Revisions A and B held ``ahb_hreadyout``
       low up to the sixth edge and took no address phase at the third to
       sixth edges, which lost a transfer where another slave drove
       ``HREADY``. On the decision link, every turn goes round robin for four
       cycles after the shaper held a decision, so an engine with a decision
       waiting is served within ``ENGINES`` turns under any ``dec_ready``
       pattern, where a periodic pattern could leave one engine without
       decisions in revisions A and B. With ``dec_ready`` high the reserved
       turns are unchanged. A requeue's stored finish tag is judged by its
       age, like that of a new event. In revisions A and B a requeue used any
       stored tag that was later than ``V`` by the modular comparison, even
       one written three or more epochs back.
