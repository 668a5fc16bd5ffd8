Williwaw-SFQ design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases through
it and reported the faults that they could show. A second reading of the plan
found five more cases (S1 to S5), and the ordering models found one (M1). A
reading of the released RTL against the interface document found E1, which
revision B fixes on metal only (runs/eco_revision_b.rst). Each
row gives the failing case, its severity, the fix that the specification now
carries, and the testbench run (``+test=NAME``) or record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An enqueue tagged just before virtual time moves is filed in the bucket
       that the pointer has just left and waits almost a whole turn (at g = 8
       about 8,700 decisions instead of about 50).
     - serious
     - The list write files a queue whose bucket start is behind virtual time
       in that cycle into the current bucket.
     - ``review`` (a ``new`` enqueue in each cycle around a pop that empties
       the current bucket), the pipeline model
   * - R2
     - Five queue-state accesses a frame fall into one bank with traffic on
       even queues only. Enqueues slow to 4 in 5 frames, searchable slips to 9
       cycles, and AHB weight writes wait without end.
     - serious
     - The links move to a flip-flop array. A bank carries only the enqueue's
       read and write, and AHB uses the other cycles.
     - ``even_bank`` (every queue even, 4-cycle intervals, at most 8 cycles to
       searchable, an AHB weight write completing during it)
   * - R3
     - A weight write races the enqueue's read-modify-write of the same word,
       and one update is lost.
     - serious
     - Each waits while the other is between its read and its write.
     - ``review`` (weight writes to a queue enqueued every frame, read back,
       service share checked)
   * - R4
     - Staleness by distance from virtual time is wrong both ways, and the
       clamp moved only the bucket, so the tag compare could flip.
     - serious
     - Staleness by epoch (see S5 for the third vector). The clamped start is
       stored before the increment is added.
     - ``review`` (a queue idle for more than 2^24 of virtual time, a
       low-weight queue that empties between packets, a queue held at the
       clamp)
   * - R5
     - Bursts, or a held credit's decision winning the merge, push latency past
       6 and 8 cycles. A ready that depends on the engine would be a
       port-to-port path.
     - serious
     - The link contract, skid buffers, registered readies, and fixed slots
       for fresh credits (see S3).
     - ``workload`` (all engines at full rate in random phase with held
       credits), port assertions of the contract
   * - R6
     - A reset of one domain alone breaks the toggle handshake: it replays or
       loses an access.
     - serious
     - Both halves of the crossing reset together. An access in flight ends
       with ERROR. Minimum reset length of three slow-clock periods.
     - ``resets``, ``crossing`` (each reset alone and both, in each cycle of a
       crossing transfer, then an access in the first cycle after the reset)
   * - R7
     - The bitmap's clock gates stay closed during reset, so random power-up
       bits survive and the engine decides for queues never enqueued.
     - serious
     - Gates in front of reset registers are enabled by reset and the sweep.
     - The four-state check (``make xcheck``), ``random`` and the gate-level
       runs of sign-off from random starts
   * - R8
     - A zero increment stops virtual time, and a queue in the next bucket is
       never served.
     - serious
     - The increment is rounded up. Weight 0 is refused, length 0 is dropped,
       and the sweep writes inverse weight 256.
     - ``review`` (weight 1 with 64-byte packets against a competitor, a
       weight-0 write, traffic right after a core reset)
   * - R9
     - The pop loop takes 5 cycles when a pop empties its bucket, so decisions
       fall to one in 5 cycles.
     - serious
     - A registered candidate from a search that runs from the bucket after
       the current one. The loop takes at most 3 cycles.
     - ``review`` (one queue a bucket, credits every 4 cycles, interval and
       latency reported)
   * - R10
     - The size rule can pick five engines, which the links cannot feed and
       the die cannot hold.
     - serious
     - The count is chosen from 2 to 4.
     - Trial synthesis record in runs/
   * - R11
     - A ready flip-flop resets only at the next edge, so a transfer can be
       accepted at the edge on which a reset arrives.
     - moderate
     - Every ready is forced low by the reset pin itself.
     - ``resets`` (reset just before an edge with valid high), port assertion
   * - R12
     - A granularity write with queues in the calendar reinterprets their
       buckets and misorders them.
     - moderate
     - The write completes with ERROR unless the calendar is empty.
     - ``review``, ``ahb``
   * - R13
     - With no defined response to a parity error, a corrupt word is rewritten
       with fresh parity or lost silently.
     - moderate
     - Counted, flagged, the queue recorded, and the enqueue goes on from
       virtual time with the reset weight.
     - ``review`` (parity injected through ``PARITY_INJECT``)
   * - S1
     - Virtual time jumps to the candidate as soon as a bucket empties, so a
       requeue lands behind the far queue and weights of 100:1 give 1:1.
     - serious
     - An emptied bucket stays current and virtual time stays until the next
       credit, which serves the bucket if it was refilled.
     - ``cases`` (g = 8, increments 1,000 and 100,000, about 100:1 checked)
   * - S2
     - A pop takes a stale candidate and skips a bucket filed a cycle before.
     - serious
     - The choice also counts every append that the registered search has not
       seen, including one in its own cycle.
     - ``cases``, the pipeline model
   * - S3
     - At full credit load, decisions of held credits starve and are
       overtaken.
     - serious
     - Each engine's decisions leave in pop order, and a fresh credit's slot
       carries its engine's oldest pending decision.
     - ``cases``, ``workload``
   * - S4
     - A fabric reset alone reaches some flip-flops of the running core half
       and not others, so a weight write can land with cleared fields.
     - serious
     - Each half takes the other domain's reset through a two-flop
       synchronizer. Held fields are not reset, and a started core write
       finishes.
     - ``cases`` (fabric reset in each cycle around a weight write, weight
       read back), ``crossing``
   * - S5
     - The age rule with two vectors discards a finish tag that still leads
       virtual time, so a queue avoids most of a packet's charge.
     - serious
     - A third vector for the epoch before, used only while the tag leads by
       less than 2^22.
     - ``cases`` (g = 12, increment 4,000,000, ``new`` event two epochs later)
   * - M1
     - An append moved by R1 in the cycle after a pop's move links behind the
       tail it read for its own bucket, not the current one, and the queue
       leaves every list while staying backlogged.
     - serious
     - The tail read in the cycle before the list write is of the bucket that
       the write will use, judged after that cycle's move.
     - ``models`` (case model_pipeline_remap), the pipeline model
   * - E1
     - The engine counts its calendar as busy while any event is in its read
       cycle, and one of length 0 is there too though it is never filed. So on
       an empty engine, in the cycle after such an event is taken,
       ``STATUS.CALENDAR_EMPTY`` reads 0 and a ``GRANULARITY`` write completes
       with ERROR, where the interface document gives 1 and OKAY. The bench
       accepted either answer there, so no run saw it.
     - moderate
     - Revision B leaves an event of length 0 out of the engine's calendar
       test, as a metal-only ECO of the released layouts, and gives the
       slice's ``ID`` register a revision field.
     - ``errors`` (calendar rounds: zero-length events swept against a
       ``GRANULARITY`` write and a ``STATUS`` read on every engine, filed
       events still refused, ``ID`` revision), which fails on revision A
