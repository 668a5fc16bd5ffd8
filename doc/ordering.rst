Williwaw-SFQ ordering models
============================

Two Murphi models check how an engine orders its queues. The protocol model
(``model/protocol.m``) follows each queue's backlog protocol (new, decision,
requeue) through the buffer manager, the dispatcher, one engine and the
shaper, one message at a time. The pipeline model (``model/pipeline.m``)
follows the engine's bucket lists clock cycle by clock cycle, with every
table that the list pipeline reads and writes. Both run at three queues, three
buckets and one engine. That is the smallest size at which an append can meet
a pop and land behind or ahead of the current bucket.

``make model`` builds both with Rumur (Debian package ``rumur``) and runs
them. It fails if a check finds an error, if a tool is missing or a build
fails, or if a run takes more than five minutes. ``make model-bugs`` runs the
deliberately broken copies kept under ``tests/cases``, and fails unless each
one reports the failure named in its patch. Neither target is part of CI.

The protocol model
------------------

The buffer manager holds each queue in one of three states. A queue is empty,
or waiting (its enqueue has been sent and its decision has not come back), or
sending (the decision has come and the head packet is leaving). A packet for
an empty queue sends ``new``. After the head is sent, the queue either sends
``requeue`` or becomes empty.

The engine takes enqueues in link order and sets the backlog bit. It gives
each enqueue a start bucket 0 to 2 buckets ahead of V, and appends it later.
If V has passed that bucket by then, the append goes into the current bucket
(R1 of the design review). The shaper keeps up to three credits outstanding. The
dispatcher holds a credit that finds nothing to pop, and pops only while its
decision FIFO and the pop in flight leave room. A pop takes the current bucket,
or the nearest non-empty bucket after it. Its commit clears the backlog bit
and puts the decision into the FIFO.

A message that its receiver does not expect stops the check. The receiver can
get a decision for a queue that is not waiting for one, which covers a second
decision before a requeue. It can get an enqueue for a backlogged queue, or a
decision with no credit outstanding.

The pipeline model
------------------

One rule firing is one clock cycle. The rule's parameters are the cycle's
inputs: the queue taken (if any), the start bucket's offset ahead of V drawn in
the tag stage, and whether a credit reaches the engine. Takes come at least 4
cycles apart. A pop occupies 3 cycles, so pops come at least 3 apart. The
model holds at most one credit at the engine. A held credit makes the engine
choose as soon as a choice is possible.

.. list-table:: Stages as modelled
   :header-rows: 1

   * - Cycle
     - Enqueue of a queue taken in cycle k
     - Pop chosen in cycle c
   * - k
     - Take (state read), backlog bit set
     -
   * - k + 1
     - Tag: V read, start bucket drawn
     -
   * - k + 3
     - Tail of its own bucket read
     -
   * - k + 4
     - Tail of the current bucket read, or of the candidate when the current
       bucket is empty
     -
   * - k + 5
     - List write: R1, link or head, bitmap set
     -
   * - c
     -
     - Choice: stay on ``cur_head``, or move with V and read the target's head
   * - c + 1
     -
     - Head read returns
   * - c + 2
     -
     - Commit: link read, ``cur_head`` or bitmap clear, backlog bit clear

The search reads ``cur`` and the bitmap at the start of a cycle. Its result
reaches the candidate register two cycles later, tagged with the ``cur`` it
was computed for. A moving choice counts the candidate, the last append while
the candidate has not seen it, and the append of its own cycle (case 2 of the
second review). Inside a cycle the list write comes before the pop, so the pop sees
the new link, head and bitmap bit.

.. list-table:: State
   :header-rows: 1

   * - Model variable
     - Engine state
   * - ``heads``, ``tails``
     - Head and tail queue of each bucket (two-port macros)
   * - ``links``
     - Successor and valid bit of each queue (flip-flop array)
   * - ``bitmap``, ``cur``, ``cur_nonempty``, ``cur_head``
     - Non-empty buckets, current bucket, its flag and its head register
   * - ``search``
     - The two search stages. The last one is the candidate.
   * - ``recent_valid``, ``recent_bucket``, ``recent_age``
     - The last append, for as long as the candidate has not seen it
   * - ``entries``
     - Enqueues between take and list write, with their tag and tails reads
   * - ``pop_stage``, ``pop_head``, ``held``
     - Pop pipeline and a credit waiting at the engine
   * - ``order``
     - Reference only: each bucket's queues in append order

V is the start of the current bucket, so the model keeps only ``cur``. Each
enqueue in flight keeps its offset ahead of V, which drops by the distance of
every move and stops at -1 once the bucket is behind. R1 is that sign test.
Fields not in use are undefined (an empty bucket's head and tail, an idle
queue's link, ``cur_head`` of an empty current bucket, the head register of an
idle pop). Reading one is an error, so the check also shows that no logic
uses a stale value.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Form
   * - Every backlogged queue sits in exactly one list or stage, exactly once
     - both
     - invariant
   * - Heads, tails, links and ``cur_head`` hold each bucket in append order,
       and the bitmap and ``cur_nonempty`` agree with them
     - pipeline
     - invariant
   * - Each bucket is served in append order
     - pipeline
     - check at each commit
   * - No append lands behind the current bucket
     - both
     - check at each list write
   * - No choice skips a nearer non-empty bucket or leaves a non-empty current
       bucket
     - pipeline
     - check at each move
   * - Every decision is for a backlogged queue
     - both
     - check at each choice, and at each commit in the pipeline model
   * - A waiting queue has exactly one turn (its enqueue, its backlog bit or
       its decision), and a queue that is not waiting has none
     - protocol
     - invariant
   * - Every credit is on the link, held, being popped or answered
     - protocol
     - invariant
   * - An idle pop has a candidate for the present ``cur``
     - pipeline
     - invariant
   * - A held credit is served within 5 cycles while a queue other than the one
       being popped is backlogged
     - pipeline
     - bounded wait, checked every cycle
   * - Every waiting queue can be decided, and every credit can be answered
     - protocol
     - Rumur liveness
   * - The backlog can drain
     - pipeline
     - Rumur liveness
   * - No state is left without a successor
     - both
     - Rumur's deadlock check

Rumur's liveness property only says that the condition can be reached from
every reachable state. It does not say that every path reaches it. It finds a
lost credit or a lost queue, but it would pass a schedule that starves one
queue while others run. The pipeline model therefore bounds the wait of a
held credit as well. The bound of 5 cycles is the distance from take to list
write. It is tight, because the check fails at 4.

Each model also names the collisions that it must reach, as cover properties
(an append remapped into a non-empty current bucket, a move that takes the
bucket filed in its own cycle, a commit that sees a link written in its own
cycle, the decision FIFO full, and others). Rumur fails a run in which a cover
is never hit, so no check passes because its case cannot occur.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - States
     - Rules fired
     - Time
     - Result
   * - ``protocol``
     - as committed
     - 109,464
     - 451,548
     - 2.9 s
     - pass
   * - ``pipeline``
     - two tails reads, search of 2 cycles
     - 38,373
     - 94,626
     - 1.5 s
     - pass
   * - ``pipeline_lookahead``
     - one tails read judged against V after the move
     - 37,257
     - 90,072
     - 1.5 s
     - pass
   * - ``pipeline_search1``
     - search of 1 cycle
     - 23,397
     - 60,777
     - 0.9 s
     - pass
   * - pipeline, rules as stated
     - one tails read judged against V of its own cycle
     - 7,366 before the error
     -
     -
     - fail

The times are the checkers' own, on 4 threads. Each checker takes about
10 seconds more to build, so ``make model`` takes about 40 seconds and
``make model-bugs`` about 50. Every run
is far below five minutes, so no model was cut. The pipeline model also passes
with the gaps that the directed cases keep (49,146 states).

What the models found
---------------------

The list write links an append behind the tail of its bucket, but the tails
macro reads on the clock edge, so that tail is read at least one cycle earlier.
R1 is judged in the list-write cycle. When the pop moves in the cycle of the
tails read, R1 can send the append to a different bucket from the one whose
tail was read. With the rules as stated, the append is then linked behind the
wrong queue. The trace below is the case ``model_pipeline_remap.txt``, in
engine cycles (an enqueue's take is 2 cycles after its handshake, a choice 1
cycle after its credit).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 2
     - Queue 0 taken. Its stored finish tag puts it in bucket 1.
   * - 6
     - Queue 1 taken, start tag in bucket 0 (V = 0).
   * - 7
     - Queue 0 filed in bucket 1.
   * - 10
     - The credit of cycle 9 makes the engine choose. Bucket 0 is empty, so the
       choice moves to bucket 1 (queue 0) and V moves to its start. In the same cycle the tails read
       of queue 1 takes bucket 0, which R1 judges against the old V.
   * - 11
     - List write of queue 1. Bucket 0 is now behind V, so R1 files it in
       bucket 1, which is not empty. The tail that was read belongs to bucket 0.
   * - 12
     - Queue 0 commits, finds no successor and empties bucket 1.

Queue 1 is then in no list, but its backlog bit stays set. Every later
enqueue of it is dropped as a duplicate, and it is never served again until a
reset. The fix is to read, in the cycle before the list write, the tail of the
bucket that the list write will use, which is decided by V as it stands after
any move in that cycle. A pop cannot move again before the list write,
because pops are 3 cycles apart. The model checks two ways to do this.

* One tails read in that cycle, with R1 judged against V after the move of the
  same cycle (``TAILS_RULE`` = 1). The read address then depends on the
  choice made in that cycle.
* The tail of the event's own bucket read in cycle k + 3, and in cycle k + 4
  the tail of the current bucket, or of the candidate when the current bucket
  is empty (``TAILS_RULE`` = 2, as committed). A pop in cycle k + 4 can only
  move to the candidate, because no append falls inside the candidate's
  blind window then. A remapped append into a current bucket that stays empty
  takes the head path and needs no tail.

Both pass. The second depends on the search latency of at most 2 cycles and on
the 4-cycle enqueue spacing. Neither model found a fault in the protocol.

What the writer had to decide
-----------------------------

* Stage placement. The tag reads V in k + 1, the list write is in k + 5, and a
  choice commits 2 cycles later. Between the tag and the list write, V can move
  twice (choices in k + 1 and k + 4).
* The search takes 2 cycles, as built. With 3 the pop loop no longer
  guarantees a candidate for the present ``cur``, and the check fails.
* A moving choice loads ``cur_head`` with the head it read. Nothing reads
  ``cur_head`` before that pop's commit, so the RTL can load it later.
* A choice may use the append of its own cycle to decide that it can pop at all
  (the engine's ``pop_ready``). The rules state the bypass for the choice of
  target. Allowing both only adds behaviour to the check.
* In the protocol model the decision enters the dispatcher's FIFO with the
  commit. In the RTL it can leave the engine a cycle before the commit, but it
  needs at least three more cycles to come back as an enqueue (the port, the
  buffer manager's answer, the input register and skid). The case
  ``model_protocol_early_decision.txt`` tests that margin.
* The protocol model's decision FIFO is 2 deep with three credits, so that it
  can fill. The room rule does not depend on the depth, and the real FIFO
  holds 4.
* The checks let a queue come back one cycle after its commit and let
  credits come back to back (the dispatcher's held credits). Both are earlier
  than traffic at the ports can be, which only widens the check. The directed
  cases are drawn with a queue's next take at least 5 cycles after its commit
  (``REQUEUE_GAP`` = 4) and credits 4 cycles apart (``CREDIT_GAP`` = 3), so
  that a testbench can drive them.

What the models leave out
-------------------------

The tag arithmetic is abstract. An enqueue's start bucket is any of the three,
counted from V, so the models cover the clamp (offset 2 is the last bucket
before the current one, one turn ahead) but not the computation of the tag,
the epochs, the granularity or parity. The queue-state banks, AHB weight
writes, resets and the sweep are not modelled. Nor are the decision merge
between engines and the slots that credits reserve, since there is one engine.
The dispatcher's credit counter is one held credit in the pipeline model and
three in the protocol model. Duplicate and length-0 events are not sent,
because the engine only drops and counts them. A conforming buffer manager
never sends a duplicate, and the protocol model treats one as an error. Links
of idle queues are undefined rather than stale. Three queues and three buckets
cannot show effects of longer lists or of a calendar wrap beyond one turn.

Deliberate bugs
---------------

Each patch below breaks one rule in a copy of a model. Its first line says so,
and its second names the failure that ``make model-bugs`` expects. The copies
that draw cases also set the case gaps. Some copies were also run once with
the wait bound at 9 cycles, to see what else they break.

.. list-table::
   :header-rows: 1

   * - Patch
     - Broken rule
     - Failure
     - Case
   * - ``model_pipeline_stated``
     - Tails read as the rules state it (``TAILS_RULE`` = 0)
     - Append links behind the tail of another bucket
     - ``model_pipeline_remap.txt``
   * - ``model_pipeline_no_r1``
     - No R1 at the list write
     - Append lands behind the current bucket
     - ``model_pipeline_remap.txt``
   * - ``model_pipeline_pop_first``
     - Pop evaluated before the append of its cycle
     - Held credit not served within 5 cycles. With the bound at 9 and
       credits back to back, an append links behind the tail of another
       bucket. With the case gaps there is no other failure.
     - ``model_pipeline_pop_first.txt``
   * - ``model_pipeline_no_bypass``
     - The choice counts the candidate only (case 2)
     - Pick skips a nearer non-empty bucket (bound at 9). At 5 the bound fails
       first.
     - ``model_pipeline_no_bypass.txt``
   * - ``model_pipeline_no_refill``
     - An append into the emptied current bucket sets neither ``cur_head`` nor
       ``cur_nonempty`` (case 1)
     - Current flag does not match the bitmap
     - ``model_pipeline_no_refill.txt``
   * - ``model_pipeline_slow_search``
     - Search of 3 cycles
     - No candidate for the present ``cur`` at an idle pop
     - ``model_pipeline_slow_search.txt``
   * - ``model_protocol_drop_credit``
     - A credit with nothing searchable is dropped
     - Credit count. Without that invariant, deadlock. Without the deadlock
       check, both liveness properties.
     - ``model_protocol_drop_credit.txt``
   * - ``model_protocol_early_decision``
     - The decision enters the FIFO at the choice, before the commit
     - A waiting queue has two turns. Without the invariants, an enqueue for a
       backlogged queue.
     - ``model_protocol_early_decision.txt``

Directed cases
--------------

Each counterexample is kept as a directed case in ``tests/cases/model_*.txt``.
A case is the stimulus of a broken model's trace, replayed through the
committed pipeline model, which gives the decisions and their cycles. Lines
starting with ``#`` are comments. The first two name what the case exercises
and the patch it comes from. Other lines are as follows.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``granularity G``
     - Program ``g`` = G before the case. Every inverse weight stays 256, so a
       packet of length L adds L to its queue's finish tag.
   * - ``finish Q F``
     - Before cycle 0, give queue Q one packet of length F and take its
       decision. That leaves Q's finish tag at F with V still 0, because the
       emptied bucket stays current.
   * - ``C enq Q KIND BUCKET LENGTH``
     - Enqueue handshake at cycle C for queue Q (``new`` or ``requeue``), with
       a packet of LENGTH bytes. BUCKET is the start-tag bucket that the engine
       must compute. It follows from the queue's finish tag and V.
   * - ``C credit``
     - Credit handshake at cycle C.
   * - ``C decide Q``
     - Decision handshake for queue Q at cycle C.

Cycles are edges of ``core_clk`` at the ports of one engine, counted from the
case's first event. Enqueues and credits keep the link contract. The decisions
must come in the order listed. Their cycles are those of the target latency
split (decision 5 cycles after a credit that finds its queue searchable), so a
testbench can check them exactly against that split or as upper bounds against
the limits. Every case also expects no duplicate or dropped event. The
collision that a case aims at sits in one cycle. A testbench for an RTL whose
stages differ from the table above should sweep each case by a cycle or two
either way.

An example is ``model_pipeline_no_refill.txt``. Queue 0 enqueued at cycle 0 is
filed in bucket 0 at cycle 7. The credit at cycle 7 takes it, and its commit
empties bucket 0, which stays current. Queue 1 enqueued at cycle 4 refills
bucket 0 in the cycle after that commit. The credit at cycle 11 must then stay
on bucket 0, so the decisions are queue 0 at cycle 12 and queue 1 at cycle 16.
