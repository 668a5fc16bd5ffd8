Engine units trial synthesis
============================

After the bitmap, we synthesized each unit of the engine alone, and then the
engine flat, with the SS LVT and RVT libraries (0.63 V, 100 C), one clock of
909 ps with 27 ps setup uncertainty and 5% late and early derates, and the
macros at their Liberty timing. A unit's ports carry our own guesses of the
neighbours' timing: 80 ps for registers, about 300 ps for a macro's data
after its bank or lane multiplexer, 300 ps for the pop strobe, and 250 to
450 ps of output delay where the logic behind a port is deep. The flat engine
has only its own ports, with the pop strobe at 300 ps, ``enq_take`` due with
300 ps to spare and ``pop_ready`` with 350 ps.

First runs
----------

Two units missed on the first try, and the flat engine after them.

* ``sfq_dequeue`` missed by 137 ps, from the list write's distance through
  the choice, V plus the distance shifted by ``g``, and the epoch compare to
  ``epoch_shift``. Two changes fixed it. The list write now also gives a copy
  of the event's distance registered a cycle earlier, which a choice in the
  same cycle can use because a move in the cycle before rules that choice out.
  Each fill record carries V at its bucket's start, so only the candidate and
  the event of the same cycle are added up in the choice.
* ``sfq_blist`` missed by 84 ps, from the tails macro through the lane
  multiplexer and a compare of the tail with the popped head to the link of a
  commit. The forwarding no longer compares queues: the popped head is the
  tail of ``cur`` exactly when it has no successor, so an event filed in
  ``cur`` in the commit cycle is linked behind it.
* The flat engine then missed by 19 ps and 11 ps on ``pop_ready``, from the
  fill records and then from the sweep flag, whose fan-out is large. It now
  comes from a 9-bit count of listed queues and the reset, since nothing is
  listed in reset or during the sweep.

We also moved the weight's replacement by 256 after a parity error into the
word register, which takes a multiplexer out of the multiply, and cut 8
register bits that always read 0 from the register answer.

Slice synthesis
---------------

The slice's own synthesis at 5d1f48e keeps every register as written, and
there the engine missed 909 ps by 97 ps at 4 engines, from the list write's
distance through the choice and the epoch compare into the 768 age flip-flops,
and by 95 ps in the search's second stage. We changed three things (fa9b05d).
The age vectors shift in the cycle after V crosses an epoch, from a compare of
V with its copy of the cycle before. The list write's distance is prepared a
cycle early for both cases, no move in k + 4 or a move to the candidate, so
the bitmap's set and the choice start from registers. The search registers
the candidate alone, and the pop side subtracts ``cur``.

.. list-table::
   :header-rows: 1

   * - Slice synthesis, estimated slack at 909 ps
     - 5d1f48e
     - fa9b05d
   * - 4 engines
     - -97.2 ps, 92,009 cells
     - +13.7 ps, 90,392 cells
   * - 3 engines
     - -31.0 ps, 69,966 cells
     - +5.2 ps, 67,899 cells

The same commit stops a weight write from delaying an enqueue of another
queue, which the slice testbench's review run flagged: the take now always
wins the bank, and the write moves one cycle on.

The slice timing before repair, with ideal clocks and wires by fan-out alone,
still shows its worst path from ``move_history`` through the set bucket's lane
lines, each of which reaches a bit in all 32 bitmap groups. Those nets are
left to layout to buffer, and the estimate counts them buffered.

Results
-------

Final figures at fa9b05d.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Worst slack at 909 ps
     - Shortest period, built for speed
   * - ``sfq_tag``
     - 5,611
     - 1,170
     - 817.1
     - +7 ps
     - 880 ps
   * - ``sfq_qstate`` (2 macros)
     - 567
     - 94
     - 770.6
     - -1 ps
     - 858 ps
   * - ``sfq_blist`` (2 macros)
     - 5,588
     - 2,342
     - 1,630.3
     - 0 ps
     - 871 ps
   * - ``sfq_bitmap``
     - 7,821
     - 1,245
     - 1,017.2
     - +9 ps
     - 502 ps
   * - ``sfq_dequeue``
     - 1,102
     - 190
     - 151.8
     - +9 ps
     - 613 ps
   * - ``sfq_engine``, flat (4 macros)
     - 21,096
     - 5,158
     - 4,445.6
     - +3 ps
     - 696 ps

Synthesis trades spare time for area, so the slack at 909 ps stays near zero.
The units' shortest periods and their small misses rest on the port guesses
above (the queue-state read's parity error leaving ``sfq_qstate`` with 250 ps
of output delay, for example). The flat engine, which has none of them inside,
meets 909 ps and reaches 696 ps. It has 296 clock gates: 32 for the bitmap,
256 for the link entries and 8 for wide registers. Its macros take 1,238 um2
of its area.

Not checked here: hold, layout, scan and the wires of the floorplan, and the
neighbours' real timing at the unit ports. The counts are before scan
insertion and repair. Commits b52380f (tag), 4bfc4fe (queue state), 661d314
(lists), 82f9bb4 (pop side), 5d1f48e (engine) and fa9b05d (the changes above).
