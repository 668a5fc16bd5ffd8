Williwaw-SFQ verification
=========================

The slice is verified at its ports. A self-checking testbench
(``tb/tb_sfq_slice.sv``) drives the enqueue and credit links as the buffer
manager and the shaper would, takes decisions as the shaper, and runs an
AHB-Lite master on the fabric clock. The slice is alone on that bus, so HREADY
is its own HREADYOUT, except in the bus_reset run, which makes it one slave of
several. Every decision, counter and register read
is scored against a reference model of the scheduler (``tb/sfq_ref_model.sv``),
and a checker (``tb/sfq_port_checks.sv``) holds the ports to the link and
AHB-Lite rules. The bench is written from the interface document
(Williwaw-SFQ slice interface) and the specification (Williwaw-SFQ
specification), not from the RTL. It never looks inside the design. It learns
the engine count from the ``ID`` register after reset, so it runs at whatever
count the design is built with.

The recipes are in ``tools/`` (see its README): ``make bench`` builds the bench
in Verilator and runs every run below, ``make bench-four-state`` runs the same list
in the four-state simulator, and ``make xcheck`` is the four-state reset check.
``make bench-one RUN=test=ahb`` runs one entry, with the plusargs separated by
commas. At commit 9d97905 all twelve runs passed in the four-state simulator
on both builds, and so did ``make xcheck`` with its failing case.

The reference model
-------------------

The model holds, for each engine, the state that the specification defines:
virtual time, the current bucket, the bucket lists, the bitmap, and each
queue's finish tag, inverse weight, head length, epoch of its last write,
backlog bit and parity state. It applies the rules of the interface document
(start tag, clamp, increment, bucket, R1 remap, stay or move, epoch aging)
literally. As in revision C, the epoch of a stored tag decides for every
event, a requeue as well as a new one. An accepted event becomes three
actions, its tag (state read and start tag), its state write and its list
write, and each credit becomes one pop.

Which of two racing actions comes first depends on the cycle in which each
reaches the engine, which the ports do not show. These cycles are fixed
offsets of the design, so the model runs once for every offset set in the
window below and drops a set as soon as any engine disagrees with it. A
credit that finds a searchable queue pops at its fixed cycle. A held credit
pops the stated number of cycles after the list write that makes a queue
searchable. Where the ports leave a pop's cycle open (decision buffers full,
or a pop that disagrees with its pinned cycle), every cycle that the link
timing allows is tried, and the orderings that agree are kept until a later
decision separates them. AHB weight writes land somewhere between their
address phase and their response, less the two-flop crossings, and are placed
the same way against tags of their queue.

An event is a duplicate when its queue is backlogged at its take, and the
backlog bit clears only when the pop commits. So the model compares the take
cycle with the commit cycle of the queue's last pop, and an event taken in
that cycle or before it is dropped and counted. A weight write that lands on
a word with a parity error counts the error and repairs the word. A
granularity write rounds V down to the new bucket size and moves ``cur`` to
``(V >> g) mod 1024``.

.. list-table:: Offsets tried, in core cycles
   :header-rows: 1

   * - Step
     - Counted from
     - Window
   * - Take (state read)
     - Enqueue handshake, or 4 cycles after the engine's previous take
     - 1 or 2
   * - Tag reads virtual time
     - Take
     - 1 or 2
   * - State write and epoch mark
     - Take
     - 3
   * - List write
     - Take
     - 4 to 6
   * - Pop of a fresh credit
     - Credit handshake
     - 1
   * - Pop of a held credit
     - List write that makes a queue searchable
     - 0 to 2
   * - Commit of a pop (its queue's backlog bit clears)
     - Pop
     - 2

When the engine description states the offsets, the window shrinks to that
one set (``+offsets=TAKE,TAG,LISTWRITE,HELD`` fixes it for a run). Each run
prints the sets that remain and how many pops fell off their pinned cycle.
The decision_share run fixes the set itself, to take +2 (the dispatcher's
input register, then the skid buffer), tag +2, list write +5 and held pop +1
as the engine description gives them, because its stalled pops would
otherwise be tried under all 36 sets, which takes minutes.

A register read is scored exactly when nothing in its sampling window could
change the value; otherwise it is left open, except that a queue-state read
may only complete with ERROR for a word with a parity error. Expected AHB
responses follow the register map: size, alignment, block, offset, access
type, weight 0, granularity above 12 or with the calendar not empty, and core
registers while the core is in reset or sweeping (ERROR), with the sweep's end
taken from the links' readies.

The latency figures are measured at the ports. A credit counts for credit to
decision when dec_ready was high from its edge to its decision's, the contract
was kept, its engine had more queues filed at least 8 cycles earlier than
earlier credits still unanswered, and its engine's previous credit, if still
unanswered at its edge, counted too. The last condition is the interface's,
which leaves out a credit queued behind a decision that the shaper held. Every
other credit with dec_ready high from its edge on is held, and its decision
must come by the latest of 6 cycles after its handshake, 8 + 6 + W cycles
after the enqueue of the queue it names, and 4 + W cycles after its engine's
previous decision. W is the wait for a merge turn that the interface document
bounds (section Latency and rate): 15 cycles at four engines, 6 at three. At
the end of each run every credit must have its decision.

Port rules
----------

* No transfer while the core reset is asserted: ``enq_ready``, ``crd_ready``
  and ``dec_valid`` are low at every edge in reset, and fall with the reset
  pin itself, before the next edge.
* Valid stays high with unchanged data until its transfer, on all three links.
* The link contract (one enqueue and one credit an engine every 4 cycles),
  except in the runs that break it on purpose.
* ``dec_engine`` names an existing engine.
* During the fabric reset ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0; an ERROR
  response has its two cycles; a read that ends in ERROR returns 0; fabric
  registers and idle, busy or unselected transfers answer without wait states.
* Once each reset has acted, no control output (``enq_ready``, ``crd_ready``,
  ``dec_valid``, ``ahb_hreadyout``, ``ahb_hresp``) and no decision payload is
  unknown.

Runs
----

The sign-off command allows twelve runs, so three entries chain tests in one
run: ``+test=ahb_bus`` runs ahb and then bus_reset, ``+test=cases_share`` runs
cases and then decision_share, and ``+test=late_and_random`` runs
late_requeue, late_random, random and neighbour_marks, in that order, since the
late requeue needs ``V`` at 0. Each test also runs alone under its own name.

Sign-off runs each entry once, with ``+period_ns=0.909`` added, and every run
applies ``core_clk`` at that period, ``fab_clk`` at 2.5 ns in a random phase,
and both resets active low. Each run ends with ``BENCH PASS`` or
``BENCH FAIL`` and has a watchdog.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Plusargs
     - What it does
     - Covers
   * - ``+test=workload``
     - Every engine at the contract's full rate, enqueue and credit phases a
       random permutation, dec_ready high, with weight writes and reads. Each
       engine then runs dry in turn while the others stay busy (held
       credits). The engines are emptied and the enqueue-to-searchable figure
       is found by moving a credit's edge from 3 to 10 cycles after a new
       queue filed in the current bucket, with one other queue three buckets
       on. Prints the four figures below.
     - R5, S3, power activity
   * - ``+test=even_bank``
     - The workload on even queues only (one bank), with AHB weight writes and
       reads completing during it, and the searchable sweep on even queues.
     - R2
   * - ``+test=ahb_bus``, first ahb
     - Every register's reset value, RO, RW and W1C behaviour, writes to
       read-only registers, every size but a word, misaligned addresses,
       unmapped offsets and blocks, weight 0, granularity 13 to 15 and with
       the calendar busy, idle, busy and unselected transfers, pipelined
       accesses in AHB order, weights written to queues in both banks and
       halves before any is read back, queue-state reads after traffic.
     - R8, R12
   * - ``+test=errors``
     - Calendar rounds on every engine first (see below). Bad engine IDs on both links, length 0, duplicates of a listed queue
       and of one still in the pipeline, a requeue right after its decision,
       bursts through the skid buffers, 70 credits to an empty engine
       (``crd_ready`` must fall before the counter holds 64), dec_ready low
       and random, then drops and bad IDs mixed into traffic. Counters read
       back. It opens with four rounds that fill every engine's decision
       buffer while dec_ready is low, five queues a round in one bucket,
       chosen so that each buffer entry carries every queue bit at 1 and at
       0 (queues 255, 254, 253, 251, 247, then 0, 1, 2, 4, 8, each set twice
       in rotated order). The slot rounds and the hold rounds follow (see
       Fixed decision slots and Reserved turns after a hold). Next, on every
       engine, a pop moves to a queue two buckets on while another queue,
       whose tag was taken before the move, is filed further on in the next
       cycle, and a second credit sent right behind the first pops that queue
       three cycles after the move. The queue lies 0x155 or 0x2AA buckets
       beyond the first, so every distance bit is 1 once and 0 once, and its
       enqueue edge runs over the four edges that can file it right after the
       move. ``VIRTUAL_TIME`` is read after each trial. The run ends with a requeue sent around its own
       decision, 1 cycle before to 3 cycles after the credit: it must be a
       duplicate when taken up to the cycle in which the pop commits, and is
       filed after that.
     - R5, the fill records, the commit-cycle duplicate, the decision
       merge's turns after a hold
   * - ``+test=review``
     - R1: a ``new`` enqueue at each offset from -4 to 3 cycles around the pop
       that moves to a later bucket, served before the queues further on. R2:
       weight writes of another queue during enqueues 5 cycles apart must not
       delay their searchable time. R3: four weight writes while the queue is
       requeued, read back, then a 2:1 share at weights 128 and 256. R4: a
       queue idle while virtual time runs a full 2^24 turn, a low-weight queue
       that empties between packets, three queues clamped at more than 66
       services. R8: inverse weight 1 with 64-byte packets against a
       competitor, a weight-0 write. R9: one queue a bucket with credits
       every 4 cycles. R12 and R13 (parity injected, counted, recovered).
       After R12, with virtual time moved and the calendar empty, g goes
       from 0 to 8 and then to 3, and after each write V is read and a probe
       queue requeues five buckets on, so the pop that reaches it moves V by
       five buckets from the new ``cur``. After R13, a weight write lands on
       a word stored with bad parity: it must answer OKAY, count the error
       with its queue, and leave a good word whose weight and finish tag the
       next event uses.
     - R1, R2, R3, R4, R8, R9, R12, R13, granularity after V moved, weight
       write over a parity error
   * - ``+test=cases_share``, first cases
     - S1: g = 8, increments 1,000 and 100,000, about 100 services of each
       small queue between two of the large one. S2: a requeue into a nearer
       bucket around a moving pop, at credit delays 3 to 10. S3: held
       credits at full load, decisions in pop order. S4: a fabric reset in
       each cycle around a core weight write, the weight read back as old or
       new. S5: g = 12, increment 4,000,000, a ``new`` event two epochs later
       starts at its stored tag.
     - S1 to S5
   * - ``+test=models``
     - The seven counterexamples of the ordering models, typed in from
       ``tests/cases/model_*.txt``, each at credit shifts of -1, 0 and +1
       cycle. At shift 0 the decisions come in the listed order, no later than
       a cycle after the listed cycles, and each start bucket is the listed
       one. A core reset follows, and every engine at g = 12 sweeps each
       queue's epoch marks, link entry and backlog bit. All 256 queues file
       at V with length 12,000 and then again as ``new``, which must start
       at their stored tags. Virtual time runs three epochs on, and the
       queues of odd bit parity file again. All 256 then come back as
       ``new``: the odd ones must start at their tags, and the even ones,
       whose tags look a few buckets ahead but are three epochs old, at V.
       A duplicate of every listed queue follows, and ``DUPLICATE_DROPS``
       must count all 256. After a second core reset, queues 0 to 251 get
       inverse weight 65,535, and at the first bucket of epoch 2 each files
       as ``new`` and then requeues, writing a tag 2,047.9 buckets ahead.
       Serving them takes V to the last bucket of epoch 2, where each queue
       requeues once more, clamped a turn ahead, writing a tag 8,192 past
       the turn. Serving them takes V into epoch 3, and a driver takes it to
       the first bucket of the next turn. Each queue then comes back as
       ``new`` with a tag two epochs old and two buckets ahead, where it must
       start, and the first queue's finish tag is read. Last, after another
       core reset, the wrap_search test (section Four-engine mutants) makes
       every group the first non-empty one below and above the current
       bucket's group on every engine.
     - M1, the models' cases, the epoch rule, links and duplicates for every
       queue
   * - ``+test=resets +seed=1``, ``+seed=2``, each with
       ``+verilator+rand+reset+2``
     - From a random start state: the core reset alone in mid-traffic with
       accesses during and right after it, traffic in the first cycle after
       the sweep; the fabric reset alone with an access in flight and one at
       the first edge the slave can take; a reset just before an edge with
       valid high on both links (R11); a write driven during the fabric reset
       (ignored); both resets together; every reset at its minimum of 8 ns.
     - R6, R8, R11
   * - ``+test=crossing +seed=1``, ``+seed=2`` (with a random start)
     - A core-register access with, on odd seeds, the core reset asserted in
       each fabric cycle of it, and on even seeds the fabric reset and then
       both resets. In-flight accesses must end with ERROR while the fabric
       runs; a cut write leaves the old or the new weight.
     - R6, S4
   * - ``+test=late_and_random +seed=5``, then random
     - Random traffic, bursts, dec_ready stalls, length 0, duplicates, bad
       IDs, weight writes and register reads.
     - all scoring paths
   * - ``+test=ahb_bus``, then bus_reset
     - The slice as one slave of several. After a fabric reset, both resets
       and a core reset, one access with its address phase at each of
       fabric edges 3 to 8 after the release: ``ID`` and ``STATUS`` reads, an
       ``INV_WEIGHT`` write of 77 read back later, an IDLE transfer with HSEL
       at 1. ``ahb_hreadyout`` must be 1 outside the slice's data phases.
     - Accesses right after a reset
   * - ``+test=cases_share``, then decision_share
     - Every engine backlogged and credited in a fixed phase under a
       periodic dec_ready, at each credit phase. Decisions per engine and
       the decisions of other engines between two of an engine's own. Then
       fresh credits and random traffic with dec_ready high. Last, the
       held-turn cases (section Held credits after a hold).
     - The decision merge
   * - ``+test=late_and_random +seed=5``, first late_requeue
     - At g = 12, a requeue three epochs after its decision, and one at
       V = 0xFFC000 of a queue that wrote tag 1 at V = 0.
     - The epoch rule for requeues
   * - ``+test=late_and_random +seed=5``, then late_random
     - Random traffic at g = 12 with increments up to 4.2 million and each
       requeue held up to 800 cycles after its decision.
     - The epoch rule for requeues
   * - ``+test=late_and_random +seed=5``, last neighbour_marks
     - From a fresh core at g = 12, on every engine, each queue's tag one
       epoch old and ahead of V when it comes back, with the other queue of
       its pair written after the epoch moved. Odd queues first, then even
       ones.
     - The epoch marks of every queue

Figures
-------

The workload run prints these lines for sign-off. The interface document
defines each figure, and its limits are the goals.

.. list-table::
   :header-rows: 1

   * - Line
     - Measured as
     - Limit
   * - ``FIGURE decision_interval_cycles``
     - Mean edges between one engine's decisions over 1,200 saturated cycles,
       the largest over the engines
     - 4.0
   * - ``FIGURE enqueue_interval_cycles``
     - The same for accepted enqueues
     - 4.0
   * - ``FIGURE credit_to_decision_cycles``
     - Largest handshake-to-handshake latency of a counted credit in the run
     - 6
   * - ``FIGURE enqueue_to_searchable_cycles``
     - Smallest credit delay from which the new queue is always selected,
       the largest over the engines
     - 8
   * - ``FIGURE held_credit_wait_cycles``
     - Largest wait of a held credit's decision after its queue was
       searchable (reported; each held credit is held to the bound above)
     -
   * - ``FIGURE cycles``
     - Core edges in the run
     -

A run fails when a decision interval, an enqueue interval, a counted
credit's latency or the searchable delay passes its limit.

The reset X check
-----------------

``make xcheck`` runs ``+test=xcheck`` in the four-state simulator, where every
flip-flop, the bitmap and both macro models start unknown. Both resets fall
before the first clock edge, the sweep runs, and a little traffic and a
queue-state read follow; the port checker fails the run if a control output
is unknown at any edge once the resets have acted. The recipe then runs the
same test with ``+skip_reset`` (``tests/cases/xcheck_no_reset.args``), where
the outputs must stay unknown and the run must fail; the check fails if it
does not.

Plusargs
--------

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run (default ``workload``)
   * - ``+seed=N``
     - Seed of the bench's own random sequence and of the fabric clock's phase
   * - ``+period_ns=T``
     - Core clock period (0.909)
   * - ``+trace_engine=E``
     - Print every transfer of engine E and the model's choices for it
   * - ``+offsets=TAKE,TAG,LISTWRITE,HELD``
     - Score against one offset set instead of the window
   * - ``+skip_reset``
     - Apply no reset (the X check's bad input)
   * - ``+case_first=N``, ``+case_last=N``
     - The share_sweep cases to run (0 to 923 by default)

Mutants
-------

Sign-off draws its mutants from the RTL, and a survivor gets a sharper test
here, never a change to the design. Each run below was also seen to fail
with the mutant applied by hand to a copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Mutant
     - What it changes at the ports
     - Killed by
   * - ``moved_distance_q`` bit 4 held at 0 (``sfq_blist``, engine 2)
     - An event filed in the cycle after a move keeps a fill record whose
       distance, counted from the new ``cur``, loses 16 buckets. A pop
       three cycles after the move takes the event from that record and
       sets V 16 buckets short.
     - ``+test=errors``, the back-to-back credits after a move
       (``VIRTUAL_TIME`` read back)
   * - The epoch shift condition inverted for the previous mark of queue 35
       (engine 0) or the before-previous mark of queue 18 (engine 2)
       (``sfq_tag``)
     - The mark moves on in every cycle without a shift, so a tag written
       two epochs ago loses its age, and a ``new`` event that should start
       at that tag starts at V.
     - ``+test=models``, the marks two epochs old, for queues 0 to 251 of
       every engine
   * - ``calm_cycles`` bit 0 inverted in the window's compare
       (``sfq_dispatch``)
     - Every turn goes round robin for five cycles after a hold, not four. A
       fresh credit due in the fifth cycle can lose its reserved turn to a
       buffered decision, and at three engines it is then answered after 6
       cycles, within the limit.
     - ``+test=errors``, the hold rounds (see Reserved turns after a hold)
   * - A write of queue q ^ 1 clears the previous mark of queue q in place
       of a write of q (``sfq_tag``, engine 0, applied by hand)
     - A tag one epoch old that still leads V stops counting once the other
       queue of its pair is written, and its queue starts at V.
     - ``+test=late_and_random``, neighbour_marks (see Epoch marks of
       neighbouring queues)

The two epoch mark mutants were run again, because the models run now builds
its old marks another way (see Requeues long after their decisions). Applied
to the tag unit of every engine in a copy of revision C (commit 3572307),
each failed the run on every engine, with queue 35 or 18 served ahead of
queue 0.

One survivor stands, because nothing that the interface states can tell it
from the design. A second one of revision B no longer survives. Revision B
held ``ahb_hreadyout`` low after its synchronized reset until its copy of the
core's busy flag carried a value taken after the reset, and a mutant that
shortened this wait to one edge (bit 1 of the count's increment inverted in
``sfq_ahb``) was served correctly. Revision C answers at once and keeps the
count only to stretch a core access until the busy flag has crossed. With the
same mutant the slave judges the flag while it still holds its reset value of
1, so a core access at edge 3 or 4 after a fabric reset alone ends with ERROR.
Applied to a copy of revision C (commit 3572307), it failed the bus_reset run
(``fabric reset: INV_WEIGHT write at edge 3 refused``, seven checks after the
fabric reset) and the resets run at seed 1.

The survivor sets the previous-epoch mark of queue 240 (engine 0) along
with its current mark when its tag is written. The current mark takes
precedence in every lookup, in the shift cycle too. After one shift the
stray bit sits in the before-previous mark beside a set previous mark, which
again takes precedence, and the next shift overwrites it. No lookup can
therefore see it, and every sequence of writes and shifts gives the same
start tags as the design.

The draw on the current RTL reported this survivor again, as mutant 20, and
its description names bit 0 of a constant in the queue compare
(``tag_queue == 8'(q)``) in the logic of the previous mark. In the sign-off's
mutant netlist its switch inverts the constant 0 that a write of queue 240
stores in that mark, not the compare, so it is the survivor above. A mutation
of the compare itself, which lets a write of q ^ 1 clear the previous mark of
q, can be seen, and neighbour_marks was added for it. Applied by hand, the
mutant as built still passes late_and_random on both slices. With the hold
rounds and neighbour_marks in the bench, the mutant check of the three-engine
slice caught 49 of its 50 mutants, mutant 19 (``calm_cycles``) in the errors
run, and mutant 20 survived every run.

Four-engine mutants
^^^^^^^^^^^^^^^^^^^

The mutant draw of ``sfq_slice4`` hits other lines and instances. Its record
run caught 24 of 30, and we sharpened three runs for the survivors. Each was
then seen to fail with the mutant switched on in the sign-off command's own
mutant build of the bench.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Mutant
     - What it changes at the ports
     - Killed by
   * - Engine 0's skid room held full (``sfq_dispatch``)
     - The dispatcher takes an event that engine 0's skid buffer cannot hold,
       and the event is lost.
     - ``+test=errors``, the back-to-back burst now sent to every engine in
       turn
   * - Engine 3's set bit of link entry 99 inverted on the tail test
       (``sfq_blist``)
     - Appending to a bucket whose tail is queue 99 loses the link, so the
       next decision names the wrong queue.
     - ``+test=models``, every queue made a bucket's tail and followed by
       the next queue, on every engine
   * - Bit 3 of engine 1's read queue held at 0 in the backlog compare
       (``sfq_tag``)
     - A queue filed just after one that differs from it in bit 3 is taken
       for a duplicate.
     - ``+test=models``, all 256 queues filed in falling order, with
       ``DUPLICATE_DROPS`` read back
   * - Engine 1's status clear decoded from a wrong address bit
       (``sfq_engine``)
     - Writing 1 to ``PARITY_ERROR`` leaves the bit set.
     - ``+test=ahb``, parity injection, ``STATUS`` clear and repair on every
       engine
   * - Engine 3's queue-state access error held at 0 (``sfq_qstate``)
     - A read of a word with bad parity answers OKAY.
     - ``+test=ahb``, the same round

One survivor of that draw stands. The crossing's ``outstanding`` flag held at
0 only matters when a new engine access reaches the core before the engine
has answered one that a fabric reset cut off. An engine answers within about
8 core cycles, while a fabric reset of the required length, its synchronizer
and the slave's wait states take more than 20 core cycles before the next
access, so no sequence at the ports can show it.

The release run of commit cb40620 drew the same 30 and caught 29, and its
control draw caught 19 of 20. The control survivor (91) inverts the core
reset in the clear of the dispatcher's stage-1 reservation bit. In the
mutant's netlist the bit is then only left uncleared while the reset is held,
and shifts as before once it ends. The stale bit reaches stage 2 in the first
cycle after the reset, when every decision buffer and every engine's pop
history has just been cleared, so no engine has a decision pending: the
reservation grants nothing and, as the merge's pointer only moves on a grant,
leaves it where the reset put it. No sequence at the ports can show it. That
survivor led to the slot rounds below, which test the reservations themselves;
they do not kill it.

The release run of revision C (commit 3e42689) caught 27 of 30 and 19 of 20.
Besides 9 and 91 it left two mutants of its own draw, 5 and 26. Mutant 5
holds engine 2's ``group_below_q[7]`` at 0 in the bitmap's search. A bucket
in group 7 is then passed over when the search wraps round from a later
group, and no run made an engine wrap round to a group that was the first
non-empty one below the current bucket's group.

The models run now ends with the wrap_search test (``+test=wrap_search``
runs it alone). From a fresh core at g = 0, where a bucket is one unit of V,
each engine takes every group from 0 to 30 in turn as the first non-empty
group below the current bucket's group. A later group below the current one
and the lower half of the current group are filled too, because a skipped
group must give a wrong order and not only a missing decision. Each group
from 1 to 31 then becomes the first non-empty group above the current one,
with a later group, a group below and the lower half filled as well. A
driver queue takes V to the chosen bucket, and each queue of the trial files
there as ``new`` with a length equal to its bucket's distance, is served, and
requeues with length 1 into that bucket. The reference model scores the
decisions, the bench checks that they come in circular order, and
``VIRTUAL_TIME`` is read after each of the 62 trials. The current group and
the lanes differ from engine to engine. Bit 31 of ``group_below_q`` and bit 0
of ``group_above_q`` are constant 0 in the design, and no trial aims at them.
The test takes the models run from 58 us to 67 us of simulated time at three
engines and from 69 us to 78 us at four.

With mutant 5 applied by hand to a copy of the RTL, the four-engine models
run failed at the trial for group 7 (``engine 2: decision names queue 29,
reference allows: 28``), where the old bench had passed it. On the
three-engine slice ``group_below_q[20]`` and ``group_above_q[29]`` of engine
0 failed the run on the reference model's check, and ``group_above_q[22]`` of
engine 2 on the design's own assertion of a move without a candidate, when
the driver's bucket sat alone in group 22. The old bench passed all three in
the models run.

Mutant 26 holds ``!core_access`` at 1 in the AHB slave's ``HRDATA`` register,
which puts a fabric register's value on ``HRDATA`` in the first wait state of
a core access. The value at the end of the data phase is still the core's.
AHB-Lite gives ``HRDATA`` no meaning while ``HREADYOUT`` is low, and the
interface document adds none, so no master can see the mutant and it stands
without a test. The check run of the four-engine draw after the wrap_search
test (``signoff --only mutants``) caught 28 of 30 and 19 of 20, with 9, 26
and 91 left.

Fixed decision slots
--------------------

The interface specification (section Latency and rate) gives each fresh
credit a fixed slot on the decision link. Before the slot rounds no run had
fresh credits answered while other engines' buffered decisions drained, so a
merge that ignored the reservations met every check. The errors run now
holds ``dec_ready`` low while every engine but one fills its buffer of 4, lets
it rise, and sends the remaining engine two credits at the contract's rate,
starting 1 to ``engines`` edges later, one start for each phase of the merge's
turn, for every engine in turn. Each answer is judged against the 6-cycle
limit, and every one of them must come after the same number of cycles. Each
round also fails unless both credits were judged and another engine still had
a decision waiting when the first answer left.

Both slices pass, with every fresh credit answered after 5 cycles. With
``reserved_hit`` tied to 0 in a scratch copy of ``sfq_dispatch``, built and
run by hand, the four-engine errors run failed on the limit (``engine 0 credit
at edge 872 answered after 7 cycles (limit 6)``), and the three-engine run
failed on the fixed slot (``fresh credits answered after 5 to 6 cycles while
buffers drained; their slots are fixed``), since with two other engines the
merge's turn delays a fresh credit by one cycle only.

Event in its decision's commit cycle
------------------------------------

The errors run sends a requeue one edge after its queue's credit, so that the
engine takes it in the cycle in which that queue's pop commits. The interface
requires it to be dropped and counted as a duplicate. Before commit 0b2d9a8
the engine filed it: its duplicate test read the backlog bit in the cycle after the
take, and by then the commit had cleared the bit. The run failed on every
engine:

.. code-block:: text

   CHECK FAILED errors: engine 0 offset 0x010 read  0x2, reference:  0x3
   (scoring of this engine stops until the next core reset) (core edge 5433)

Commit 0b2d9a8 registers the match of the take with the commit alongside the
event, and the run now passes. Requeues sent up to the credit's own edge are
dropped, and one sent three edges later is filed, as the interface states.

Calendar in an event's read cycle
---------------------------------

Revision B counts an event of length 0 as leaving the calendar empty (the
interface document, sections Register map and Revision history). The errors
run starts with calendar rounds on every engine in turn. The bench starts an
engine register access only where the fabric edge that sends the request lies
at least 0.15 ns from every core edge, so it knows the core edge at which the
engine first sees the request, and it sends an event at a fixed offset from
that edge (-1 to 6 edges). It fails if the access or the event leaves at
another edge than planned.

The read cycle is found first, at the ports. The engine counts a drop of
length 0 at the end of the event's read cycle, so a ``ZERO_LENGTH_DROPS`` read
includes the event while it is sent early and misses it from the offset at
which the read cycle is the decode cycle. Every engine, seed and period tried
shows one step, at offset 2, and the run fails without one. Then, at every
offset:

* an event of length 0 with a ``GRANULARITY`` write must give OKAY, and the
  new value must read back;
* an event of length 0 with a ``STATUS`` read must give ``CALENDAR_EMPTY`` = 1;
* an event of length 256 (filed) from three cycles before the decode up to
  the read cycle must refuse the write with ERROR, leave ``g`` unchanged and
  read ``CALENDAR_EMPTY`` = 0, and a write 12 cycles after the event, and
  again once its decision has left, is judged as well;
* the ``ID`` register's revision field must read the design's revision, 2
  since revision C.

On revision A's RTL (the frozen ``rtl/`` with this bench) the run fails on
every engine of both slices, at the one offset whose decode falls in the
read cycle:

.. code-block:: text

   CHECK FAILED calendar: engine 0: granularity write refused with an event of
   length 0 sent at offset 2, decoded in its read cycle (core edge 713)
   CHECK FAILED calendar: engine 0: STATUS read  0x0 with an event of length 0
   sent at offset 2, decoded in its read cycle (core edge 1109)

With ``calendar_empty = !backlog_any`` in a scratch copy, the filed-event
round failed at offset 2 on every engine, so that round can fail too. The
reference model no longer leaves the write's answer or ``CALENDAR_EMPTY`` open
around an event of length 0.

Accesses right after a reset
----------------------------

An AHB-Lite slave must sample every address phase for which HSEL, HREADY and
HTRANS (NONSEQ or SEQ) are high, and on a bus with several slaves HREADY comes
from the slave that owns the current data phase. Revision B took an address
phase only while its own HREADYOUT was high, and after its synchronized reset
it held HREADYOUT low until the core's busy flag had crossed. With another
slave holding HREADY at 1, the first accesses after a fabric reset were
therefore lost. Revision C samples every such address phase, answers the
fabric registers at once, and stretches only the data phase of a core access
until the core's busy flag has crossed.

The bus_reset run makes the slice one slave of several. HREADY is the
slice's HREADYOUT during the slice's own data phases and 1 otherwise, so the
master finishes an address phase whenever the bus is idle. Each trial
asserts one reset for 8 to 9 ns and releases it between two fabric edges.
Edge 1 is the first fabric edge after the release, and the slave's
synchronized reset rises at edge 2, so the slice is addressed from edge 3 on.
One access then has its address phase at one of edges 3 to 8. There are four
accesses, six edges and three resets (the fabric reset alone, both resets
together as at power-up, and the core reset alone), 72 trials in all. The
run checks:

* ``ID`` reads 0x5346_5123 at three engines and 0x5346_5124 at four, OKAY,
  without a wait state;
* ``STATUS`` reads ``CORE_RESET_SEEN`` = 1 without a wait state. After a
  fabric reset alone ``CORE_BUSY`` reads 1 at edges 3 and 4, because the busy
  flag's synchronizer restarts at 1, and 0 from edge 5 on. After a reset that
  includes the core it reads 1 throughout;
* the ``INV_WEIGHT`` write of 77 answers OKAY after a fabric reset alone, and
  the weight reads back 77. After a reset that includes the core, the core is
  still sweeping, so the write must end with ERROR and the weight reads 256
  once the sweep is over;
* the IDLE transfer gets a zero-wait OKAY;
* ``ahb_hreadyout`` is 1 at every edge from edge 3 on that does not end a
  data phase of the slice.

The bench's scoring of ``STATUS`` changed with it. A read whose address phase
is at edge 3 or 4 after a fabric reset must now find ``CORE_BUSY`` = 1 in
every run.

.. list-table:: bus_reset, failed checks by reset
   :header-rows: 1

   * - RTL
     - Fabric reset
     - Both resets
     - Core reset
   * - Revision B (13da386), both slices
     - 111
     - 116
     - 12
   * - Revision C at 3572307, both slices
     - 0
     - 3
     - 0
   * - Revision C at 83bd1bf, both slices
     - 0
     - 0
     - 0

On revision B the ID read at edge 3 after a fabric reset waited four cycles
and returned 0, the weight write answered OKAY and left the weight at 256, and
``ahb_hreadyout`` was low at edge 3 outside any data phase of the slice. After
a core reset alone only the revision field of ``ID`` differed. At commit
3572307 of revision C, a weight write at edges 3, 4 or 5 after both resets
ended with a one-cycle ERROR: ``ahb_hreadyout`` rose together with
``ahb_hresp``, without the first ERROR cycle, and the port checker reported
``ERROR response without its first cycle``. The even seed of the crossing run
failed the same way after each pair of resets. Since commit 83bd1bf the
slave's wait state raises ``ahb_hresp`` for the first ERROR cycle, and every
trial passes. After a fabric reset alone the weight write's data phase took 12
cycles from edge 3 and 8 cycles from edge 8, because the slave holds a core
access until the busy flag has crossed.

Decision link under a periodic dec_ready
----------------------------------------

Each credit for a valid engine produces exactly one decision for that engine,
and the shaper may drive dec_ready in any pattern. On revision B a fresh
credit reserved its engine's turn on the decision merge for the cycle in
which its decision was due. Under a periodic dec_ready one engine's
reservations could all fall in cycles in which the merge was closed, while
the other engines' reservations took every open cycle, so that engine was
starved.

The decision_share run starts each case from a fresh core. Every engine
keeps 32 queues backlogged with 64-byte events at g = 12, so that all of them
stay in the current bucket, and each decided queue is requeued at its
engine's next enqueue slot. Engine e is credited on the edges 4k + e + shift
until 40 of its credits are unanswered. Three engines run dec_ready on the
odd edges and on the even edges, at each shift from 0 to 3, 1,200 cycles a
case. Four engines run dec_ready low on one edge in four, at each shift,
3,000 cycles a case. The run checks:

* each engine gets at least a third of an even share of the decisions
  transferred in the case;
* while an engine has credits outstanding and queues filed at least 8 cycles
  earlier, at most 2 x ``ENGINES`` + 5 decisions of other engines leave
  between two of its own (11 at three engines, 13 at four). That is the
  merge's bound of 2 x ``ENGINES`` + 1 and the 4 cycles between one engine's
  choices;
* once the pattern ends, every credit gets its decision;
* with dec_ready high, fresh credits at the same phases are answered within
  6 cycles. Last, random traffic runs 3,000 cycles with dec_ready high and
  granularities from 0 to 6, where held credits meet fresh ones, and its
  fresh credits are held to the same limit.

.. list-table:: decision_share
   :header-rows: 1

   * - RTL
     - Decisions in a case, fewest for one engine
     - Most decisions of others between two of one engine's own
     - Credit to decision, dec_ready high
   * - Revision B, three engines
     - 1 of 597 (engine 1, with 41 credits, in four of the eight cases)
     - 596
     - 5
   * - Revision B, four engines
     - 0 of 2,245 (one engine in every case, with 40 credits)
     - 2,245
     - 5
   * - Revision C at 3572307, three engines
     - 149 of 597
     - 3
     - 6
   * - Revision C at 3572307, four engines
     - 374 of 2,245
     - 5
     - 7
   * - Revision C at 83bd1bf, three engines
     - 199 of 597
     - 2
     - 5
   * - Revision C at 83bd1bf, four engines
     - 560 of 2,245
     - 6
     - 5

On revision B the other engines got 298 decisions of about 300 credits in a
starving case at three engines, and 748 or 749 of 750 at four. Revision C at
3572307 shared the link within the bound but gave two engines half the
decisions of the other two at four engines, and its random traffic with
dec_ready high answered fresh credits after 7 cycles
(``engine 0 credit at edge 16408 answered after 7 cycles (limit 6)``).
The resets runs and the even seed of the crossing run failed on that limit
too at four engines. Since commit 83bd1bf every turn goes round robin for
four cycles after the shaper has held a decision, and the shares come out
even.

Reserved turns after a hold
---------------------------

For four cycles after a cycle in which the shaper held a decision, every turn
on the decision merge goes round robin, and from the fifth cycle on a fresh
credit keeps its reserved turn (the interface document, section Latency and
rate). A credit sent once dec_ready has risen is due in the fifth cycle at the
earliest. The slot rounds send their credits two or more edges after the hold,
so no decision of theirs was due in that cycle, and a merge that kept the
round robin for a fifth cycle survived the sign-off's mutant runs. At three
engines it delays such a credit to 6 cycles, which the limit allows.

The errors run follows the slot rounds with the hold rounds. Each case first
sends engine g a credit while it has nothing listed and then lists a queue
for it, so that its decision takes a free turn and moves the round robin past
g. Every engine but a then lists four queues and gets their credits while
dec_ready is low, which fills the output register, the spare and their
buffers. The hold ends at edge H, either with that fill or after dec_ready has
been high for two edges and low again for H alone. Engine a gets one credit
at edge H + d, so that its decision is due in cycle d + 4 after the hold.
Every engine is a and g in turn, with d from -3 to 3 and both kinds of hold,
126 cases at three engines and 224 at four. The run checks:

* a credit due after the window (d of 1 to 3) is answered after the latency
  that the slot rounds measured (5 cycles), and at d = 1 another engine still
  has a decision to send after that turn;
* a credit due inside the window is answered after 5 to ``ENGINES`` + 4
  cycles, since the round robin serves each other engine at most once before
  it, and one cycle more at d = -3, where the decision is due in the cycle
  right after the hold, in which the merge is closed;
* in at least one case a credit due in the window's last cycle (d = 0) loses
  its turn, so the window is not shorter than four cycles.

The mutants were applied by hand to a copy of the RTL and selected at run
time, and the table counts the (a, g, hold) triples.

.. list-table:: Hold rounds
   :header-rows: 1

   * - RTL
     - Engines
     - d = 1 answered late
     - d = 0 lost its turn
     - errors run
   * - Revision C
     - 3
     - 0 of 18
     - 6 of 18
     - passes
   * - Revision C
     - 4
     - 0 of 32
     - 24 of 32
     - passes
   * - ``calm_cycles`` bit 0 inverted in the window's compare (five cycles)
     - 3
     - 12 of 18, after 6 cycles
     - 6 of 18
     - fails, 12 checks
   * - ``calm_cycles`` bit 0 inverted in the window's compare (five cycles)
     - 4
     - 20 of 32, after 6 or 7 cycles
     - 24 of 32
     - fails, 28 checks
   * - Window of three cycles (``calm_cycles < 3``)
     - 3
     - 0 of 18
     - 0 of 18
     - fails, 1 check
   * - Window of three cycles (``calm_cycles < 3``)
     - 4
     - 0 of 32
     - 0 of 32
     - fails, 1 check

With the window of five cycles the three-engine run failed with

.. code-block:: text

   CHECK FAILED errors: engine 0 credit 1 edges after a long hold (round robin
   past engine 0) answered after 6 cycles, not 5 (core edge 7330, time 6662516)

and at four engines 8 of the 20 late credits were answered after 7 cycles,
which the 6-cycle limit catches as well. The window of three cycles failed
only on the last check:

.. code-block:: text

   CHECK FAILED errors: no credit due in the last cycle of the round-robin
   window after a hold lost its turn (core edge 20965, time 19056731)

The hold rounds take the errors run from 11 us to 24 us of simulated time at
three engines and from 15 us to 39 us at four.

Pattern sweep
-------------

The decision_share run keeps to the patterns that starved an engine on
revision B. ``make bench-sweep`` runs the share_sweep test, which is too long
for the sign-off list: share_case without its fresh-credit part, for every
dec_ready pattern of period 3, 4, 5, 6 and 8 that is open on at least half its
edges but not on all (231 patterns), at each of four credit phases. That makes
924 cases of 600 cycles each, run as two halves side by side. Each case must
give every engine at least a third of an even share of the decisions, let at
most 2 x ``ENGINES`` + 5 decisions of other engines leave between two of one
engine's own, answer every credit once the pattern ends, and answer every
counted credit within 6 cycles.

Under the bench's previous counting rule, which counted a credit whatever the
credits ahead of it were, the sweep failed on both builds: 157 checks at three
engines and 268 at four, each a credit sent as a pattern ended and answered
after up to 80 and 107 cycles, behind the decisions that the pattern had held.
The interface leaves such credits out of the limit, and with the rule above
the sweep passes. The table gives the run of commit 9d97905. A case's share is
the fewest decisions of one engine divided by an even share of the case's
decisions, and the patterns are split by whether they hold a decision at least
once in every five cycles, the condition of the interface's bound.

.. list-table:: share_sweep, commit 9d97905
   :header-rows: 1

   * - Engines
     - Result
     - Lowest share, holds every 5 cycles (772 cases)
     - Lowest share, 5 or more open cycles in a row (152 cases)
     - Most decisions of others between two of one's own
     - Wall time of the halves
   * - 3
     - 924 cases pass
     - 0.74
     - 0.60
     - 4
     - 232 s, 199 s
   * - 4
     - 924 cases pass
     - 0.74
     - 0.49
     - 9
     - 377 s, 333 s

The link is not shared evenly under every pattern. With dec_ready open on four
edges and closed on four (period 8) at three engines, engine 0 got 148
decisions in the case and engines 1 and 2 got 75 and 73. The merge's rules
account for it. Four merges fall in each period: three in the open cycles,
which come within four cycles of a hold and go round robin, and one in the
first closed cycle, into the spare register. That one is a reserved turn, and
with credits at the contract's rate it always belongs to the same engine, which
thus gets two decisions every eight cycles and the others one. Below 0.9 of an
even share were 98 of the 924 cases at three engines and 248 at four. The
interface bounds the decisions of other engines that leave ahead of an engine's
waiting one, not the shares, and no case came near the bench's third.

Held credits after a hold
-------------------------

A credit that reaches an engine with no searchable queue is held, and its
decision waits for a free turn on the merge, or for a turn that a fresh credit
of its own engine reserved (the interface document, section Latency and rate).
After the shaper has held the link, other engines can have decisions waiting
for free turns as well, and the round robin may serve up to ``ENGINES`` - 1 of
them first. The held-turn cases, last in the decision_share test, build that
case. The engines below the last one are backlogged with 32 queues each,
requeued at once, and credited at the contract's full rate, engine e on the
edges 4k + (e + 1 + s) mod 4 for a credit phase shift s. The shaper holds the
link for H edges from an edge 4k. The last engine has no queue. Its one credit
is sent 20 edges before the hold, or on the edge after dec_ready rises, and
the enqueue of its queue comes E edges after the rise. Its decision must come
within 8 + 6 + W cycles of that enqueue, where W is the wait bound of 15
cycles at four engines and 6 at three. A credit sent after the hold is judged
by the held bound above as well. Each case must also see the shaper hold a
decision in the last edge of the hold. The run prints the largest figure as
``FIGURE held_turn_enqueue_to_decision_cycles`` and the limit as
``FIGURE held_turn_enqueue_to_decision_limit``.

The six cases, as (H, E, credit, s), are (8, 2, before, 0), where edges 4k to
4k + 7 are held and the enqueue comes at 4k + 10; (12, 0, before, 0);
(12, 6, after, 0); (12, 5, after, 3); (4, 2, before, 0); and
(0, 2, after, 0). They were chosen from a sweep in a scratch copy of the
bench of commit 0850761, not committed, over holds of 0, 4, 8 and 12 edges, E
from 0 to 7, the credit before or after the hold, and the four shifts: 256
cases on each slice. The copy also measured inside the merge the wait from the
first cycle in which the held credit's decision was waiting to its grant. Its
held bound was still the one of 6 + 3 cycles, and it failed 6 of the 128
four-engine cases with the credit sent after the hold.

.. list-table:: Sweep of held credits after a hold (scratch copy of the bench)
   :header-rows: 1

   * - Engines
     - Enqueue to decision, holds of 0 and 4 edges
     - Enqueue to decision, holds of 8 and 12 edges
     - Largest wait for a turn
     - Other engines served by the round robin first
   * - 3
     - 14
     - 14
     - 2
     - 0
   * - 4
     - 15
     - 23
     - 11
     - 2

No case came to the wait bound: the longest wait, 11 cycles at four engines,
had two other engines served first, not three.

.. list-table:: Held-turn cases in the cases_share run of commit 72e1e95, cycles from enqueue to decision
   :header-rows: 1

   * - Engines
     - (8, 2, before, 0)
     - (12, 0, before, 0)
     - (12, 6, after, 0)
     - (12, 5, after, 3)
     - (4, 2, before, 0)
     - (0, 2, after, 0)
     - Limit
   * - 3
     - 14
     - 14
     - 14
     - 14
     - 14
     - 14
     - 20
   * - 4
     - 23
     - 23
     - 23
     - 23
     - 15
     - 15
     - 29

In a copy of the bench with W fixed at 3 cycles (not committed), under which
a held credit would be answered within 17 cycles of its queue's enqueue, the
four-engine cases_share run fails the four cases after holds of 8 and 12
edges, and the held bound fails both credits sent after the hold:

.. code-block:: text

   CHECK FAILED cases_share: held turn case: engine 3 decision 23 cycles after
   its queue's enqueue (limit 17) (core edge 26253, time 23863523)
   CHECK FAILED cases_share: engine 3 held credit of edge 27854 answered at
   27881, bound 27875 (core edge 27881, time 25343375)

A merge whose round robin always starts from engine 0 (``round_robin_next``
never moves), applied by hand to a copy of the RTL with the merge's own
round-robin assertion left out, fails the decision_share run on both builds.
At four engines the case (12, 0, before, 0) answers engine 3's held credit 35
cycles after the enqueue:

.. code-block:: text

   CHECK FAILED decision_share: held turn case: engine 3 decision 35 cycles
   after its queue's enqueue (limit 29) (core edge 21517, time 19558499)

At three engines the held-turn cases do not see that mutant: every case gives
14 cycles, since two turns in four are free and the other engines' decisions
from the hold are few. The share cases before them fail it there, with 16
checks (engine 2 got 1 or 2 of about 597 decisions).

Requeues long after their decisions
-----------------------------------

The tag unit takes the later of V and the stored finish tag as the start
tag, and a stored tag counts only if its epoch is recent enough (the
interface document, section Scheduling). Revision B applied that age rule to
``new`` events only, so a requeue sent long after its decision could start
from a stale tag that merely looked ahead of V modulo 2^24. Revision C
applies it to every event, and so does the reference model.

The late_requeue run drives two cases at g = 12. On engine 0, queues 10 and
20 with inverse weight 64,000 file at V = 0 with length 16,000 (increment
4,000,000). Queue 10 is served and not requeued, while queue 20 requeues four
times, and ``VIRTUAL_TIME`` must read 3,997,696, 7,999,488, 11,997,184 and
15,998,976. Queue 10 then requeues. Its tag of 4,000,000 lies 4,778,240 ahead
of V but was written three epochs before, so it must start at V, its
``FINISH_TAG`` must read 3,221,760 and its decision must leave V where it
was. On engine 1, queue 30 writes tag 1 at V = 0, four driver hops of 1,023
buckets take V to 0xFFC000, and queue 30 requeues. Tag 1 then looks four
buckets ahead, but it is three epochs old, so ``FINISH_TAG`` must read
0xFFC001.

The late_random run sends random traffic at g = 12 on 16 queues of each
engine, with inverse weights from 16,000 to 65,535 and lengths from 2,000 to
16,383, and holds each requeue up to 800 cycles after its decision, for 6,000
cycles with register reads. The reference counts the requeues whose stored
tag led V but was too old to count, and the run fails if there are none.
The random run at seed 5 stays at g = 0 to 8, where V never moves two epochs
while a queue waits.

.. list-table:: late_requeue and late_random
   :header-rows: 1

   * - RTL
     - ``FINISH_TAG[10]`` on engine 0
     - ``FINISH_TAG[30]`` on engine 1
     - late_random
   * - Revision B, both slices
     - 7,411,968 (start clamped a turn ahead)
     - 2 (start at 1)
     - fails at register reads on every engine, at three engines first
       ``engine 2 offset 0x83c read 0x4d2d47, reference: 0xd15d47``
   * - Revision C, both slices
     - 3,221,760
     - 0xFFC001
     - passes, with 127 such requeues at three engines and 217 at four in
       the sign-off run (seed 5), and 159 and 181 at seed 3

The models run's marks two epochs old changed with revision C. They used to
be built from the tag of 0 that the sweep leaves, which a requeue now finds
with no epoch mark, so it starts at V. Each queue now builds a tag far ahead
itself (see the runs table), which takes 252 weight writes on each engine,
about 25 us of bus time, so the bench's watchdog was raised from 60 us to
100 us for every run.

Epoch marks of neighbouring queues
----------------------------------

The tag unit keeps three epoch marks for every queue. A tag write sets the
current mark of its own queue and clears its other two, and an epoch move
shifts every queue's marks by one. A stored tag one epoch old counts only
while its previous-epoch mark is set. Queues that differ in bit 0 (a pair)
sit side by side in these vectors. A write that cleared the other queue's
mark would show only when that queue's tag is one epoch old and still leads
V, and no run was aimed at that case.

The neighbour_marks test ends the late_and_random run. It starts from a core
reset and runs at g = 12 on every engine at once. A driver of inverse weight
65,535 takes V to bucket 1,022 of its epoch. The victims, the odd queues in
the first pass, then file with length 16,383, so that their tags end in bucket
1 of the next epoch, and the even queues file with length 64. A mover takes V
to the first bucket of the next epoch, where every even queue files again and
starts at V. Then each victim comes back, as a new event or a requeue in turn,
and a marker queue files after them. A victim's tag is one epoch old and leads
V by 8,191, so the victim starts a bucket on, and the marker, which starts in
the current bucket, must be served first and the victims after it in filing
order. ``VIRTUAL_TIME`` and the last victim's ``FINISH_TAG`` are read back. The
second pass repeats this an epoch later with the even queues as victims.
Queues 0 to 251 run with drivers 252 and 253 and mover 254, and after a
second core reset queues 252 to 255 run with drivers 0 and 1 and mover 2. The
test takes the late_and_random run from 11 us to 21 us of simulated time at
three engines and from 12 us to 23 us at four.

Each mutant below was applied by hand to the tag unit of engine 0 in a copy
of the RTL.

.. list-table:: neighbour_marks
   :header-rows: 1

   * - RTL
     - late_and_random, both slices
   * - Revision C
     - passes
   * - A write of queue 241 clears the previous mark of queue 240, and a
       write of queue 240 leaves it
     - fails, ``engine 0: queue 240 served ahead of marker queue 1, which was
       filed after it at V``
   * - The same for queue 35 and queue 34
     - fails, ``engine 0: queue 35 served ahead of marker queue 0, which was
       filed after it at V``
   * - The same for every queue
     - fails, first in late_random at a register read, then in every pass of
       neighbour_marks
   * - A write of queue 240 sets its previous mark along with its current
       one (sign-off mutant 20 as built)
     - passes

Four engines
------------

The four-engine slice ``sfq_slice4`` runs the same bench and the same list of
runs. Its bench top is ``tb/tb_sfq_slice4.sv``, which defines ``SFQ_SLICE4``
and includes the slice's bench, so that the bench instantiates
``sfq_slice4`` by name and overrides no parameter. At bring-up it requires
exactly four engines in the ``ID`` register. ``make bench-slice4`` and the
other targets with ``-slice4`` appended run it.

In the workload and even-bank runs all four engines are loaded at once, so
the enqueue link must carry an event at every edge of the 1,200-cycle
saturated window. The bench counts the edges with ``enq_valid`` and
``enq_ready`` both high and fails the run if it finds fewer than the engines
can take (one edge in four for each engine, no idle edge at four engines, at
most one idle edge in four and no two in a row at three). ``make bench-cases``
runs the workload with one enqueue slot in 63 left empty
(``tests/cases/link_throttle.args``) and passes only if that check fails the
run. At four engines it read::

    CHECK FAILED workload: enqueue link idle in 76 of 1200 cycles under full load, longest stretch 3 (4 engines allow 0 and 0)

Every figure is measured on every engine, engine 3 included, and the printed
figure is the worst over the engines. At four engines the bench also prints
each engine's figure (``..._engine0`` to ``..._engine3``) and the link
occupancy, and runs R9 and case 1 once more on all engines at once after a
core reset. At three engines these extra lines and rounds are left out, so
the slice's figures stay as recorded.

What is not covered
-------------------

* Counters are never driven to their 16-bit saturation, which would take
  65,535 events.
* No case brings a held credit's wait for a turn to the interface's bound:
  the sweep that the held-turn cases came from measured at most 11 cycles of
  the 15 at four engines and 2 of the 6 at three, and at three engines the
  held-turn cases do not tell a merge whose round robin always starts from
  engine 0 (section Held credits after a hold).
* Only three and four engines are simulated, one count for each slice,
  because the bench does not override parameters.
* Shift mode and the scan ports are left to the scan shift simulation.
* A ``GRANULARITY`` write or ``STATUS`` read whose decode window holds an
  event of length 1 or more, or a pop, is not judged, because the ports do not
  show the decode cycle. This leaves out the duplicate taken in its queue's
  commit cycle with no other queue backlogged, which revision B refuses for
  one cycle (the interface document, section Where requests meet). A decode
  before an event's read cycle is not judged either.
* The read cycle is found from a deterministic crossing, which zero-delay
  simulation gives. If the drop counter counted a cycle away from the cycle
  that the calendar test uses, the filed-event round's offsets would be off by
  one.
* Only the bus_reset run puts the slice on a bus with other slaves. The other
  runs drive HREADY from the slice's own HREADYOUT.
* neighbour_marks writes the other queue of a pair only after V has been
  read back in the new epoch, never in the cycle in which the marks shift,
  which the ports do not show.
