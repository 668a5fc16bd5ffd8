Williwaw-SFQ memory release
===========================

The memory release withdraws the 256x64 single-port shape
(``fakeram_256x64``) for yield. The slice had planned one such macro an engine
for its queue state. Each is replaced by two ``fakeram7_128x64`` banks, and the
bucket link that the old word carried moves to flip-flops. The bucket heads and
tails keep their two-port ``fakeregfile_128x64`` macros, which the release does
not touch.

The technology set-up (``make kit``) builds the kit that synthesis, the flow
and sign-off read, in ``build/kit``, and leaves out every view of the 256x64
shape. ``make check-release`` fails if the kit still holds such a view or any
netlist names such a macro.

Instance map
------------

.. list-table::
   :header-rows: 1

   * - Withdrawn instance
     - Replacement banks
     - Queues
   * - ``g_engine[e].u_engine.u_qstate`` (one ``fakeram_256x64``)
     - ``g_engine[e].u_engine.u_qstate.u_bank0.u_ram`` and
       ``g_engine[e].u_engine.u_qstate.u_bank1.u_ram``
       (``fakeram7_128x64`` each)
     - Even queues in bank 0 and odd queues in bank 1, word ``q[7:1]``

This holds for each engine e from 0 to ``ENGINES`` - 1.

Capacity
--------

.. list-table::
   :header-rows: 1

   * - 
     - Withdrawn
     - Replacement
   * - Words an engine
     - 256 x 64 bits
     - 2 x 128 x 64 bits
   * - Bits an engine
     - 16,384
     - 16,384
   * - State per queue
     - 24-bit finish tag, 16-bit inverse weight, 14-bit head length, 8-bit
       bucket link, parity
     - The same, with the link in a 256 x 9-bit flip-flop array beside the
       lists, and its 8 bits of the word reserved
   * - Accesses a cycle
     - 1
     - 2 (one for each bank)

Latency
-------

The queue-state read now passes the bank select of two macros, and both banks
sit beside the tag unit. The testbench measures both latency limits at the
ports, in the bench check of the sign-off on the RTL (``+test=workload`` and
``+test=even_bank``). The figures below are from the release sign-off of commit
aa34533, on the RTL frozen at 0b2d9a8 (run record Release 1.0), and match
those first measured at commit 80de413.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured, all queues
     - Measured, even queues only (one bank)
   * - Credit to decision
     - 6 cycles
     - 5
     - 5
   * - Enqueue to searchable
     - 8 cycles
     - 6
     - 6

A macro read takes 218 ps in the typical-only view, 240 ps with the 10%
derate, and its bank select and parity check fit the rest of that cycle, so
the release adds no cycle to either path.

Four-engine derivative
----------------------

The derivative ``sfq_slice4`` holds the slice under ``u_slice`` at four
engines, so four 256x64 instances are withdrawn and eight banks replace them.
The heads and tails keep their two-port files, eight of them.

.. list-table::
   :header-rows: 1

   * - Withdrawn instance
     - Replacement banks
   * - ``u_slice.g_engine[0].u_engine.u_qstate``
     - ``u_slice.g_engine[0].u_engine.u_qstate.u_bank0.u_ram``,
       ``u_slice.g_engine[0].u_engine.u_qstate.u_bank1.u_ram``
   * - ``u_slice.g_engine[1].u_engine.u_qstate``
     - ``u_slice.g_engine[1].u_engine.u_qstate.u_bank0.u_ram``,
       ``u_slice.g_engine[1].u_engine.u_qstate.u_bank1.u_ram``
   * - ``u_slice.g_engine[2].u_engine.u_qstate``
     - ``u_slice.g_engine[2].u_engine.u_qstate.u_bank0.u_ram``,
       ``u_slice.g_engine[2].u_engine.u_qstate.u_bank1.u_ram``
   * - ``u_slice.g_engine[3].u_engine.u_qstate``
     - ``u_slice.g_engine[3].u_engine.u_qstate.u_bank0.u_ram``,
       ``u_slice.g_engine[3].u_engine.u_qstate.u_bank1.u_ram``

Each bank is a ``fakeram7_128x64`` holding the even (bank 0) or odd (bank 1)
queues of its engine at word ``q[7:1]``. Each engine keeps 2 x 128 x 64 =
16,384 bits, the withdrawn macro's capacity, and the slice 65,536 bits.

At four engines the testbench loads all engines at once, so the enqueue link
carries an event every cycle, and it measures both latencies on every engine.
The figures are the worst over the four engines, and each engine measured the
same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured, all queues
     - Measured, even queues only (one bank)
   * - Credit to decision
     - 6 cycles
     - 5
     - 5
   * - Enqueue to searchable
     - 8 cycles
     - 6
     - 6
