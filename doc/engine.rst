Williwaw-SFQ engine
===================

An engine files the enqueue events of one access port into a circular calendar
of 1,024 buckets and answers each pop strobe with the queue at the head of the
calendar. Its pipeline is fixed: an event taken in cycle k is filed by the
edge that ends cycle k + 5, and a pop strobe in cycle p gives its decision in
cycle p + 3. The engine takes at most one event every 4 cycles and pops at
most once every 3 cycles. This page describes the engine as built, cycle by
cycle, for whoever debugs it or changes it. The ports, the register map and
the outcomes seen at the slice's ports are in the interface document
(Williwaw-SFQ slice interface), and the derivation of the budgets is in the
specification (Williwaw-SFQ specification).

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Holds
   * - ``u_tag``
     - ``sfq_tag``
     - Event registers, the backlog vector (256 bits), the three age vectors
       (3 x 256 bits), start tag, clamp, increment and finish tag
   * - ``u_qstate``
     - ``sfq_qstate``
     - Banks ``u_bank0`` and ``u_bank1`` (``fakeram7_128x64``), their port
       multiplexer, parity, the register access to queue state and the sweep
   * - ``u_blist``
     - ``sfq_blist``
     - ``u_heads`` and ``u_tails`` (``fakeregfile_128x64``), the 256-entry link
       array, the list write and the link read of a pop
   * - ``u_bitmap``
     - ``sfq_bitmap``
     - The 1,024 non-empty bits in 32 clock-gated groups and the two-stage
       circular search
   * - ``u_dequeue``
     - ``sfq_dequeue``
     - ``cur``, ``cur_nonempty``, ``cur_head``, V, the pop choice, the fill
       records, the listed count and the decision

``sfq_engine`` itself holds the granularity ``g``, the register decode, the
drop and parity counters, the sticky parity flag and ``PARITY_INJECT``.

Enqueue pipeline
----------------

Each stage register is loaded once per event and then holds it until the next
event is taken, at least 4 cycles later. A later stage can therefore read an
earlier stage's register, which saves copying the queue, the length and the
stored tag down the pipeline. The wide registers are clock-gated on their
stage's valid bit.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registers loaded at the end of the cycle
   * - k (take)
     - ``enq_take`` = ``enq_valid`` and not busy, no take in k - 3 to k - 1,
       and not the write cycle of a weight write. The bank ``queue[0]`` is read
       at word ``queue[7:1]``.
     - ``read_queue``, ``event_length`` (held to k + 4)
   * - k + 1 (read)
     - The word arrives from the bank, and its parity is checked. Length 0
       drops the event, and so does a set backlog bit. A kept event sets its
       backlog bit, and a parity error is counted.
     - ``stored_finish``, ``stored_weight`` (256 after a parity error),
       ``stored_bad`` (held to k + 5)
   * - k + 2 (tag)
     - ``lead`` = F - V. The age vectors decide whether the stored F counts.
       The clamp, the start S, the bucket and the event's distance D from
       ``cur`` are found, and L x W is multiplied.
     - ``tag_queue``, ``tag_start``, ``tag_increment``, ``tag_bucket``,
       ``tag_distance`` (held to k + 6)
   * - k + 3 (finish)
     - F = S + increment is written back with its parity, and the queue's age
       bit moves to the current vector. The tails macro is read at the
       event's own bucket.
     -
   * - k + 4 (tail)
     - The own tail is taken from the read. The tails macro is read at ``cur``
       when ``cur_nonempty``, else at the candidate. The bitmap bit of the own
       bucket is looked up. The event's distance from ``cur`` is prepared for
       both cases of this cycle, no move or a move to the candidate.
     - ``own_tail``, the lane of the second read, ``choose_to_cur``,
       ``choose_distance``, ``moved_to_cur``, ``moved_distance_q``,
       ``look_set``
   * - k + 5 (list)
     - R1, then the event is linked behind the tail or becomes the head of an
       empty bucket (see List rules).
     - Heads, tails, links, bitmap, ``cur_head``, ``cur_nonempty``, the listed
       count

A pop strobe in cycle k + 6 can select the event. V is read once, in the tag
stage. Because pops are at least 3 cycles apart, at most one move falls into
cycles k + 2 to k + 4, which is all that R1 has to allow for.

An example at ``g`` = 8: queue 5 with inverse weight 256 and length 1,000 is
taken at V = 0 with no stored tag. In k + 2, S = 0, the increment is 1,000,
the bucket is 0 and D = 0. In k + 3, F = 1,000 is written. In k + 5 the queue
is filed in bucket 0. Its requeue after the decision has S = 1,000, bucket 3
and D = 3.

Tag arithmetic as built
^^^^^^^^^^^^^^^^^^^^^^^

The start tag follows the specification's rules. The stored F is judged by
its age for a requeue exactly as for a new event, so the tag unit leaves the
event's ``new`` flag unused. We compute the bucket and the distance without a
second subtract: with S = F the bucket is ``F >> g`` and D is ``lead >> g`` (V
is aligned to ``1 << g``), with S = V both come from ``cur``, and a clamped
start lands in bucket ``cur - 1`` with D = 1,023. The clamp tests bits 23 to
10 of ``lead >> g``. The increment is
``(L x W + 255) >> 8`` with the weight already replaced by 256 when the word
failed parity.

Pop pipeline
------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registers loaded at the end of the cycle
   * - p (choice)
     - Stay when ``cur_nonempty`` or when the event filed in this cycle goes to
       ``cur``, with ``cur_head`` or that event as the head. Otherwise move to
       the nearest of the candidate and the buckets filled in p - 2, p - 1 and
       p, and advance V by the target's distance shifted by ``g``.
     - ``head_queue``, ``head_from_macro``, V, ``cur``, ``cur_nonempty``,
       ``move_distance``, ``move_history``
   * - p + 1 (head)
     - The head is the heads macro's lane of the candidate (read in p) after a
       move to the candidate, else ``head_queue``.
     - ``link_queue`` (the head h)
   * - p + 2 (commit)
     - ``links[h]`` is read, with the link written by an append of this cycle
       taken into account. With a successor it becomes ``cur_head``. Without
       one, the bitmap bit of ``cur`` and ``cur_nonempty`` clear, and ``cur``
       and V stay. The backlog bit of h clears and the listed count drops.
     - ``dec_valid``
   * - p + 3 (decision)
     - ``dec_valid`` = 1 and ``dec_queue`` = h, straight from ``link_queue``,
       which holds h until p + 4.
     -

``pop_ready`` is high when no pop is in p + 1 or p + 2, the engine is out of
reset and the listed count is not zero. The count goes up at each list write
and down at each commit, so a queue filed by the edge that ends cycle c makes
``pop_ready`` high in c + 1. It never counts an event filed in the same cycle,
although a choice does.

The heads macro is read every cycle at the candidate while ``cur`` is empty,
so the head of a move to the candidate is there in p + 1 without a read in the
choice's critical path. The heads copy of the current bucket goes stale as its
queues are popped, because only ``cur_head`` follows them. It is never read,
since a move only ever targets a bucket other than ``cur``, and a bucket is
left only when it is empty.

Search and candidate
--------------------

The search masks ``cur`` and finds the first set bit after it, with
wrap-around. Its first stage registers, for each group of 32, whether any bit
is set and the first set bit, and for the group of ``cur`` the first set bit
above and below ``cur``. Its second stage picks the current group's upper
half, else the first group after it, else the first group before it, else the
lower half, and registers the candidate. A candidate in cycle c therefore
reflects the bitmap and ``cur`` of cycle c - 2, and the pop side takes its
distance as ``cand - cur``, which is right whenever the candidate is fresh.

After a move in p, the first stage sees the new ``cur`` in p + 1 and the
candidate is fresh in p + 3, when the next choice can come. A bucket cleared
by a commit is always ``cur``, which the search masks. Buckets filled in the
last two cycles are not yet in the candidate, and the fill records cover them.
A record keeps the bucket, its distance, its queue and V at its bucket's
start, which is valid for any choice that uses it because no move can happen
between the fill and that choice.

Epochs
------

The age vectors shift in the cycle after V crosses an epoch boundary, which
the tag unit sees as ``V[23:22]`` differing from its copy of the cycle
before. This keeps the choice's adder off the 768 flip-flops of the vectors.
A tag written in the move's own cycle is written again in the shift cycle, so
it stays current. A lookup in the shift cycle reads the vectors as if they
had shifted. This matters: a tag written three epochs before the present one
can have wrapped round to look less than 2^22 ahead of V, and only its age
keeps it out. A move crosses at most one boundary, and moves are at least 3
cycles apart, so one shift is pending at most.

Bank use
--------

Each bank has one port and takes one access a cycle. The engine makes at most
one access a cycle over both banks.

.. list-table::
   :header-rows: 1

   * - Cycle of an event taken in k
     - k
     - k + 1
     - k + 2
     - k + 3
   * - Enqueue
     - read
     -
     -
     - write
   * - Register read
     - no
     - yes
     - yes
     - no
   * - Weight write (read, then write in the next cycle)
     - no
     - yes, if the event is of another queue
     - no (its write would meet the enqueue's)
     - no

With events every 4 cycles a weight write of another queue therefore reads in
k + 1 and writes in k + 2. When no event is in flight a register access starts
in its first free cycle. A take always wins the bank: if an event is taken in
the cycle after a weight write's read, the write moves one cycle on, which is
free because the next take is 4 cycles away. A weight write never starts
while an event of its own queue is between read and write. An event of its
own queue taken between its read and its moved write reads the old word, so
the new weight is handed to the tag unit in that event's read stage, and the
event writes the new weight back with its finish tag. No event waits for a
register access. Register reads answer two cycles after their bank read. A
weight write's word keeps the finish tag and head length it read and gets
fresh parity.

After reset both banks are written in 128 cycles with finish tag 0, inverse
weight 256, head length 0 and good parity (``64'h8000_0001_0000_0000``). The
engine is busy in reset and during the sweep, and the bitmap groups are
clocked and cleared throughout.

The heads macro is read at the candidate and written by list writes that fill
a bucket. The tails macro is read in k + 3 and k + 4 of each event and written
by every list write.

List rules
----------

The list write of an event with bucket ``tag_bucket`` and distance D from the
``cur`` of its tag stage works as follows.

* If a move happened in k + 2 to k + 4 with distance dT, the event's
  distance is now D - dT. A negative result means that its bucket's start is
  behind V, and the event goes to ``cur`` (design review R1). A distance of 0
  also means ``cur``. Both results are prepared in k + 4: one for the moves
  of k + 2 and k + 3, and one for a move in k + 4, which can only go to the
  candidate and so has the candidate's distance. The list write picks one by
  whether a move happened in k + 4.
* In ``cur`` the bucket is non-empty when ``cur_nonempty`` is set, and the
  tail is the one read in k + 4. Elsewhere the bitmap bit from k + 4 tells,
  and the tail is the one read in k + 3.
* A non-empty bucket gets ``links[tail]`` = (q, valid) and ``tails[b]`` = q.
  An empty one gets ``heads[b]`` = ``tails[b]`` = q and its bitmap bit, and
  in ``cur`` also ``cur_head`` = q and ``cur_nonempty``.
* Either way ``links[q].valid`` clears.

The tail read of k + 4 is right for the current bucket because a move in
k + 4 can only go to the candidate: no other event is filed within 3 cycles,
so no fill record exists then. If ``cur`` is empty in k + 4 and no move comes,
an event sent to ``cur`` fills it and needs no tail.

A choice in k + 5 takes the first of the two results straight from its
register. It is the list write's own whenever a choice happens in k + 5,
because a move in k + 4 rules out a choice in k + 5.

Inside one cycle the list write comes before the pop. An event filed into the
popped head's bucket lands behind it. A commit whose head has no successor
(the head is then the bucket's tail) sees the link of an event filed in
``cur`` in the same cycle and makes that event the head. A choice counts the
event filed in its own cycle.

Hazards and their outcomes
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Event filed in a bucket that V passed since its tag
     - Filed in ``cur`` (R1)
   * - Event filed in ``cur`` in the cycle of a choice while ``cur`` is empty
     - The choice stays and pops that event
   * - Event filed in a nearer bucket in the cycle of a moving choice, or in
       the two cycles before it
     - The choice takes the nearer bucket, with that event as the head
   * - Commit of a head whose bucket gets an event in the same cycle
     - The event becomes the head (link forwarded)
   * - Current bucket emptied, then refilled before the next choice
     - ``cur_head`` and ``cur_nonempty`` are set by the fill, and the choice
       stays
   * - Move across an epoch boundary in the cycle of a tag write
     - The vectors shift a cycle later and the written queue stays in the new
       current one
   * - Event of a queue whose backlog bit is set, including one taken in the
       cycle in which that queue's pop commits
     - Dropped and counted as a duplicate (the bit clears at the end of the
       commit cycle)
   * - Weight write against an event of the same queue
     - Neither update is lost. The event uses the new weight if the weight
       write read first (forwarded when the event was taken in between), else
       the old one, and no event is delayed
   * - Weight write against an event of another queue
     - The event is never delayed
   * - Granularity write
     - Refused with ERROR unless no backlog bit is set and no event of
       length 1 or more is in k + 1. Otherwise V is rounded down to a
       multiple of ``1 << g`` and ``cur`` becomes ``(V >> g) mod 1024``. A
       duplicate in k + 1 still refuses it, because the backlog lookup that
       finds one is too slow to reach the register decode in that cycle
   * - Parity error in an event's word
     - Counted with the queue, flag set, S = V and W = 256, fresh word written
   * - Parity error in a register read
     - ERROR, counted like an event's
   * - Parity error in a weight write's read
     - Counted like an event's. The new weight is written with the old finish
       tag and head length and fresh parity, and the write answers OKAY. An
       event of the queue that gets the weight forwarded counts no second error
   * - ``PARITY_INJECT`` written in the cycle of an event's state write
     - That write uses the old value, and the register takes the written one

Latencies as built
------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - Take to list write (commit at the end of the cycle)
     - 5 (taken in k, filed at the end of k + 5)
   * - Take to the first pop strobe that can select the event
     - 6
   * - Pop strobe to ``dec_valid``
     - 3, exactly
   * - Pop loop (strobe to next possible strobe)
     - 3
   * - Take to take
     - 4 at least
   * - Register request to answer, engine registers
     - 2
   * - Register request to answer, queue-state registers
     - 4 at least, 2 after the bank read
   * - Reset release to the end of busy
     - 128

Decisions taken here
--------------------

The rules left some points open, and the engine settles them as follows.

* The tag reads V in k + 2 rather than k + 1, so at most one move lies
  between the tag and the list write, and R1 is a 10-bit subtraction of that
  move's distance instead of a 24-bit compare in the list-write cycle. The
  outcome is the same as that compare.
* Each event reads two tails, its own bucket's in k + 3 and the current (or
  candidate) bucket's in k + 4, so the list write always links behind the
  tail of the bucket that R1 picks.
* ``pop_ready`` comes from the listed count, which leaves the choice's
  inputs out of its path.
* The age vectors shift a cycle after the move, with the corrections under
  Epochs. Their outcome is the same as a shift in the move's own cycle.
* A granularity write rounds V down to the new bucket size, because V must
  stay the start of the current bucket.
* A weight write over a word that fails parity repairs the word and answers
  OKAY, and the error is counted.
* An event of a weight write's queue is never held. Where it would read the
  word between the write's read and write, it gets the new weight forwarded
  instead, so an enqueue never waits for a register access.
