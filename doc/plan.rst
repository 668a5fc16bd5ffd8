Williwaw-SFQ specification
==========================

Williwaw-SFQ is one slice of a broadband gateway's traffic manager scheduler.
The slice ``sfq_slice`` holds ``ENGINES`` start-time fair queuing engines
behind one dispatcher, and each engine schedules the 256 subscriber-group
queues of one 100GbE access port over a circular calendar of 1,024 buckets.
The traffic manager carries eight slices. The block is closed flat, as one
level, on ASAP7 at 1.1 GHz. It was planned at four engines and 16 SRAM
macros; the size rule below sets three engines and 12 macros.

What the neighbours see (ports, link contract, register map, outcomes and
resets) is specified in the interface document (Williwaw-SFQ slice interface).
The engine's pipeline, cycle by cycle, is in the engine description
(Williwaw-SFQ engine). This document gives the structure, the memories, the
budgets and their derivation, the clocks, the floorplan and the scan plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``sfq_slice``
     - Top: dispatcher, engines, AHB slave and its crossing, reset
       synchronizers, scan ports
   * - ``sfq_dispatch``
     - Enqueue input register and a skid buffer for each engine, credit input
       register and credit counters, decision buffers and the decision merge,
       bad-engine counters
   * - ``sfq_engine``
     - One engine: the units below, its register block and counters, and its
       four macros
   * - ``sfq_tag``
     - Start tag, clamp, increment, finish tag and bucket of an enqueued queue,
       and the three epoch vectors
   * - ``sfq_qstate``
     - The two queue-state banks, their access cycles, parity, the
       initialization sweep and the AHB access to queue state
   * - ``sfq_blist``
     - Bucket heads and tails in two-port macros, the 256-entry link array,
       append and pop
   * - ``sfq_bitmap``
     - The 1,024-bit non-empty bitmap and its circular find-first-set search
   * - ``sfq_dequeue``
     - Pop choice (stay on the current bucket or move), virtual time, the
       current bucket's head, the decision
   * - ``sfq_ahb``
     - AHB-Lite slave in the fabric domain and the fabric registers
   * - ``sfq_cfg_sync``
     - Request and acknowledge handshake between the fabric and core domains
   * - ``sfq_sram_sp``, ``sfq_sram_tp``
     - Wrappers of ``fakeram7_128x64`` and ``fakeregfile_128x64``
   * - ``sfq_icg``, ``sfq_sync``, ``sfq_rst_sync``
     - Wrappers of the clock gate, the two-flop synchronizer and the reset
       synchronizer

Engine count
^^^^^^^^^^^^

``ENGINES`` is 3 and may be set from 2 to 4. Five engines would need
1.25 transfers a cycle on links that carry one, because each engine takes an
enqueue and issues a decision every 4 cycles, so five are never used. The
count is the one whose instance count after placement and repair (standard
cells, leaving out fill, taps and decap) comes nearest 80,000. The trial
engine count record in runs/ gives the counts: 74,477 placed standard cells
at three engines and 97,557 at four, so three is the count. The engine field of
the links stays 3 bits wide at every count.

Memories
--------

Each engine has four macros.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per engine
     - Contents
   * - Queue state, banks 0 and 1
     - ``fakeram7_128x64``, single port
     - 2
     - Queue q in bank q[0], word q[7:1]
   * - Bucket heads
     - ``fakeregfile_128x64``, two port with bit mask
     - 1
     - Bucket b in word b[9:3], byte lane b[2:0]
   * - Bucket tails
     - ``fakeregfile_128x64``
     - 1
     - As the heads
   * - Bucket links
     - Flip-flops in ``sfq_blist``
     - 256 x 9 bits
     - Successor queue and a valid bit

The queue-state word is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:0]
     - Finish tag
   * - [39:24]
     - Inverse weight (256 after the sweep)
   * - [53:40]
     - Head length, the length of the last event filed
   * - [61:54]
     - Reserved, written 0 (this held the bucket link in the withdrawn plan)
   * - [62]
     - Even parity of [31:0]
   * - [63]
     - Even parity of [61:32]

The links moved out of the word because the single-port macros have no write
mask. Kept in the word, every append would be a read-modify-write of the old
tail, which with the enqueue's own read and write and the pop's read makes five
accesses in a 4-cycle frame. Traffic on even queues alone would then put all
five in one bank. With the links in flip-flops, a bank carries only the
enqueue's read and its write three cycles later, and enqueues of one engine
are at least 4 cycles apart, so they never collide. AHB accesses and the sweep
take the remaining cycles, which number at least two in every four.

Memory release
^^^^^^^^^^^^^^

The plan first held each engine's queue state, with its bucket link, in one
``fakeram_256x64``. The new memory release withdraws that shape. The
technology set-up builds the kit that synthesis, the flow and sign-off read,
in ``build/kit``, from the installed platform, and leaves out every view of the
256x64 shape. A check fails if any netlist names a 256x64 macro. The
memory-release note (Williwaw-SFQ memory release) maps each withdrawn instance
to its banks.

Neither macro family ships a usable simulation model, so ``models/`` holds our
own, written from the pin lists of the Liberty and LEF views.

Timing budgets
--------------

The core clock is 909 ps. At the slow corner (SS, 0.63 V, 100 C) each
register-to-register path loses the 27 ps setup uncertainty, the 5% late
derate on its data and launch clock and the 5% early derate on its capture
clock. With an insertion delay near 300 ps the clock derates take about 30 ps
after the common path is credited, and a flip-flop's clock-to-output and setup
take about 80 ps, so about 740 ps remain for logic and wire. A macro read takes
218 ps in its typical-only view, derated by 10% to 240 ps, so a stage that
starts at a macro output has about 520 ps.

The port budgets count from the mean clock arrival at the registers. An input
with 360 ps of outside delay leaves about 520 ps, and an output 360 ps leaves
the same after the register, so every port of the links has a register right
behind it, and no path runs from one port to another. The credit and decision
ports have 455 ps outside. The AHB ports have 1.0 ns of a 2.5 ns period.

Each engine takes one enqueue and issues one decision every 4 cycles. The
limits at the ports are 6 cycles from credit to decision and 8 from enqueue to
searchable. The stages are laid out as follows (cycle by cycle in the engine
description).

.. list-table::
   :header-rows: 1

   * - Path
     - Stages
     - Cycles
   * - Credit to decision
     - Credit input register, pop strobe and choice, head read, head queue and
       link, decision buffer and output register
     - 5 (limit 6)
   * - Enqueue to searchable
     - Input register, skid buffer and state read, state word, clamp and
       multiply, finish tag and state write, tail read, list write
     - 7 (limit 8)

Tag arithmetic
--------------

Finish tags and virtual time are 24 bits and compared modulo 2^24. The
increment is ``(L x W + 255) >> 8``, rounded up so that it is never zero. With
a length of at most 16,383 bytes and an inverse weight of at most 65,535 it is
at most 4,193,985.

The clamp holds every stored start within 1,023 buckets of virtual time, at
most ``1023 << 12`` = 4,190,208 units ahead. A finish tag therefore leads
virtual time by at most 4,190,208 + 4,193,985 = 8,384,193, which is below
2^23 = 8,388,608, so the modular compare never flips for a tag that is in use.
Weights are exact while ``1023 << g`` covers the largest increment in use (at
``g`` = 12 up to 4,190,208); a larger increment is cut by the clamp.

A stored tag is judged by its age. Virtual time is divided into epochs of
2^22 = 4,194,304 units, and one move of virtual time is at most
``1023 << 12`` = 4,190,208, so it crosses at most one epoch boundary. Each
engine keeps three 256-bit vectors: tags written in the current epoch, the
previous one and the one before that. They shift at each boundary. Virtual
time advances by less than 2 x 2^22 since a tag of the first two kinds was
written, and the tag led virtual time by less than 2^23 then, so the signed
compare with limit 2^23 is right. For a tag two epochs old, virtual time has
advanced by more than 2^22 and less than 3 x 2^22, so the tag leads by less
than 2^22 if it still leads at all, and trails by at most 3 x 2^22 otherwise.
The compare ``(F - V) mod 2^24 < 2^22`` separates the two exactly. A tag older
than that trails virtual time and is not used. An example from the second
review of the plan: at ``g`` = 12 a queue with increment 4,000,000 writes
finish tag 12,096,000 in epoch 0, and its next ``new`` event arrives at
``V`` = 8,388,608 in epoch 2. The tag is two epochs old and leads by
3,707,392, so it is used.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup, hold uncertainty
   * - ``core_clk``
     - 1.1 GHz (909 ps)
     - 10 ns
     - 27 ps, 8 ps
   * - ``fab_clk``
     - 400 MHz (2.5 ns), asynchronous to the core
     - 10 ns
     - 75 ps, 8 ps

The two domains meet only in ``sfq_cfg_sync``. A request toggle crosses to the
core and an acknowledge toggle crosses back, each through a two-flop
synchronizer, while the address, data and direction are held stable by the
sender. The constraints bound each crossing path with ``set_max_delay
-ignore_clock_latency`` at one period of the receiving clock and remove only
its hold check. No clock groups are used.

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Flip-flops behind it reset synchronously, because the kit has
no scan flip-flop with an asynchronous reset. Both halves of the crossing are
reset together, each half from its own reset and the other domain's reset
brought through a two-flop synchronizer, so that the running domain sees the
other reset at one edge for all its flops. The minimum reset length is 8 ns:
the other domain's synchronizer must see the reset at two of its edges
(5 ns at ``fab_clk``), plus one edge of margin, which is three periods of the
slower clock (7.5 ns).

Clock gates (the kit's ICG with its test enable on ``scan_en``) gate the
bitmap in 32 groups an engine and the wide pipeline registers on their valid.
A gate in front of a register with a reset value is also enabled by reset and
by the sweep. The core clock's insertion delay is at most 380 ps at every
flip-flop and macro at the slow corner, so that it balances with the buffer
manager and the shaper.

Power
-----

The supply grid uses M1 and M2 rails, straps that reach the macros' M4 pins,
and M8 and M9 above them, with the block's supply pins on M9. Signals use M1
to M7. Static IR drop is at most 3% on each rail with 1.5 mW for each macro.

Scan
----

Every flip-flop except those of the reset synchronizers is on a chain. Chains
stay in one clock domain: 15 chains on ``core_clk`` and one on ``fab_clk``,
stitched by location after the first global placement, with the flip-flops
swapped for scan flip-flops after the floorplan. The kit's scan flip-flop has
only an inverted output, so chains invert, and the scan shift simulation
allows for it. No chain ends on a synchronizer's first stage.

Verification
------------

The testbench is written from this specification and the interface document,
and scores the slice against a reference model of the scheduler. The
backlog protocol and the list pipeline are model-checked in Murphi
(Williwaw-SFQ ordering models). The test plan and its runs are in the
verification document (Williwaw-SFQ verification).
