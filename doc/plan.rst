Williwaw-SFQ specification
==========================

Williwaw-SFQ is one slice of a broadband gateway's traffic manager scheduler.
The slice ``sfq_slice`` holds ``ENGINES`` start-time fair queuing engines
behind one dispatcher, and each engine schedules the 256 subscriber-group
queues of one 100GbE access port over a circular calendar of 1,024 buckets.
The traffic manager carries eight slices. The block is closed flat, as one
level, on ASAP7 at 1.1 GHz. It was planned at four engines and 16 SRAM
macros; the size rule below sets three engines and 12 macros. A four-engine
derivative, ``sfq_slice4``, is described in its own section.

What the neighbours see (ports, link contract, register map, outcomes and
resets) is specified in the interface document (Williwaw-SFQ slice interface).
The engine's pipeline, cycle by cycle, is in the engine description
(Williwaw-SFQ engine). This document gives the structure, the memories, the
budgets and their derivation, the clocks, the floorplan, the power grid, the
clock trees and the scan plan.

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

Floorplan
---------

The measured figures here and in the next three sections come from the layout
of commit aaff129, from its stage logs, its placement DEF and its whole
sign-off run (run record Closure of the slice). The floorplan, the macros and
the pins are the same as at the RTL freeze, because the outline is a setting
and the floorplan stage rebuilds the freeze layout's floorplan exactly.

Outline
^^^^^^^

The slice is a rectangle 1.5 times as wide as it is high, sized for 63%
utilization at the floorplan. We count the cell area after synthesis, the area
that the swap to scan flip-flops adds and the macros, so the core needs
(10,111.1 + 1,176.6 + 3,852.3) / 0.63 = 24,031.7 um2. At 1.5:1 that is
sqrt(1.5 x 24,031.7) = 189.86 um by 126.57 um. Rounded to whole sites
(0.054 um) and an even number of rows (0.27 um), the core is 3,516 sites by
468 rows, 189.864 by 126.360 um. The top and bottom margins are 8 rows
(2.16 um), the fewest whole rows that give at least 2 um. The die keeps the
1.5:1 aspect instead of growing by the same margin all round, so it is
1.5 x 130.68 = 196.02 um wide, and each side takes
(196.02 - 189.864) / 2 = 3.078 um (57 sites). That is why the sides are wider.

These figures were derived once, from the netlist at the RTL freeze, and are
now settings of the floorplan (die ``0 0 196.02 130.68``, core
``3.078 2.16 192.942 128.52``), so an ECO or spare cells cannot move the
outline. The floorplan stage prints the utilization that they give for the
netlist it reads, and the floorplan check holds it within 3 points of 63%.

===============================  ================================  ======================
Figure                           Value                             Run
===============================  ================================  ======================
Core                             189.864 x 126.360 um, 23,991 um2  Derived, then set
Die                              196.020 x 130.680 um, 25,616 um2  Derived, then set
Utilization at the floorplan     63.11%                            Floorplan stage
Utilization, final layout        66.8% (75,995 cells)              ``make check-outline``
===============================  ================================  ======================

Macros
^^^^^^

Each engine's four macros stand in one row along its outer edge, engines 0 and
1 at the north edge and engine 2 at the south edge. The south-east quarter,
where a fourth engine would stand, holds no macro. Both macro kinds have their
signal pins on the west edge, on M4, so the western macro of each pair is
mirrored to face east. The banks (16.72 x 21.6 um) then face each other across
one channel and the heads and tails (8.36 x 33.6 um) across another, while
bank 1 and the heads stand back to back, two halos apart. The south row is the
north row mirrored north to south. The north rows reach down to y 106.94 um
(banks) and 94.94 um (heads and tails), the south row up to 23.78 and
35.78 um. A row is 2 x 16.72 + 2 x 8.36 + 2 + 2 x 12.0 = 76.16 um long, so it
fits half the core's width (94.93 um).

==========================  ====================  ====================  ============  =========
Macro                       x, engines 0, 2 (um)  x, engine 1 (um)      North, south  Pins face
==========================  ====================  ====================  ============  =========
Bank 0, fakeram7_128x64     3.078 to 19.798       116.782 to 133.502    MY, R180      East
Bank 1, fakeram7_128x64     31.798 to 48.518      145.502 to 162.222    R0, MX        West
Heads, fakeregfile_128x64   50.518 to 58.878      164.222 to 172.582    MY, R180      East
Tails, fakeregfile_128x64   70.878 to 79.238      184.582 to 192.942    R0, MX        West
==========================  ====================  ====================  ============  =========

The channel of a pair must hold five hold buffers (``BUFx2``, 0.0729 um2) on
every input of both macros, spread along the macro's height, plus the two
1 um halos. For the banks that is 5 x 146 x 0.0729 / 21.6 + 2 = 4.5 um, and
for the heads and tails 5 x 288 x 0.0729 / 33.6 + 2 = 5.1 um, as the
floorplan stage prints. The channels are 12.0 um. On a narrower die the
floorplan narrows them to fit, and it stops if they fall below the need.

Every macro has a 1 um keep-out on each side, where the rows are cut, so no
cell, tap or spare cell is placed in it. The macro power grid keeps its own
0.3 um halo inside it. While routing, M5 is kept out over the macros' pin
columns (0.06 um), so that the router reaches the M4 pins from the side (run
record First routing of the slice).

Pins
^^^^

Each interface has its pins near the middle of the edge that faces its
neighbour, in a region that the floorplan gives it and the pin placer packs.
Pins are 24 by 84 nm, on M4 at the east and west edges and on M5 at the others.
The placed spans are from the floorplan stage.

==================================  ==========  ===================  =============================================
Interface                           Edge        Region (um)          Placed (um)
==================================  ==========  ===================  =============================================
Enqueue link, 28 pins               West, M4    y 53.34 to 77.34     y 64.33 to 66.92
Credit and decision links, 18 pins  East, M4    y 53.34 to 77.34     y 60.97 to 64.62
AHB-Lite slave, 90 pins             South, M5   x 78.01 to 118.01    x 78.06 to 86.41, ``ahb_hwdata[31:30]`` at 118
``fab_clk``, ``fab_rst_n``          South, M5   x 97.01 to 99.01     x 97.07, 97.16
``core_clk``, ``core_rst_n``        North, M5   x 97.01 to 99.01     x 98.99, 97.07
Scan, 33 pins                       North, M5   x 82.01 to 114.01    ``scan_in`` x 82.19 to 83.63, others x 112.43 to 113.96
==================================  ==========  ===================  =============================================

Units
^^^^^

The units are placed freely around the macros. The table gives the box that
holds the middle 90% of each unit's registers in the placement DEF (3_place).

===============  =========================  =========================  ========================
Unit             Engine 0 (um)              Engine 1 (um)              Engine 2 (um)
===============  =========================  =========================  ========================
``sfq_bitmap``   x 4 to 48, y 71 to 118     x 152 to 191, y 58 to 118  x 97 to 130, y 4 to 52
``sfq_blist``    x 68 to 147, y 92 to 127   x 157 to 190, y 5 to 55    x 4 to 64, y 11 to 70
``sfq_tag``      x 63 to 123, y 63 to 95    x 132 to 156, y 4 to 81    x 18 to 80, y 22 to 60
``sfq_dequeue``  x 62 to 94, y 66 to 115    x 132 to 167, y 48 to 75   x 51 to 95, y 12 to 51
===============  =========================  =========================  ========================

The dispatcher lies as a band across the middle (x 71 to 130, y 41 to 71), and
the AHB slave and its crossing rise from the AHB pins at the south edge's
centre (x 80 to 93, y 3 to 54). The bitmaps of engines 0 and 1 sit below their
banks. Engine 1's bucket lists and tag unit fill the empty south-east quarter,
and engine 2's bitmap lies east of its macro row.

.. figure:: floorplan.png
   :width: 600px
   :alt: Floorplan of the slice with macros, units and pins

   The placed layout of commit aaff129 (stage 3_place), drawn by
   ``make floorplan-picture``. Registers are coloured by unit: dispatcher
   light green, AHB slave and crossing yellow, ``sfq_tag`` cyan,
   ``sfq_qstate`` magenta, ``sfq_blist`` red, ``sfq_bitmap`` dark green and
   ``sfq_dequeue`` purple. The banks are filled dark magenta and the heads and
   tails dark red, in their units' colours. Logic cells keep no unit's name
   and are grey. White dots are the pins.

Power grid
----------

The supply grid uses M1 and M2 rails, straps that reach the macros' M4 pins,
and M8 and M9 above them, with the block's supply pins on M9. Signals use M1
to M7. Static IR drop is at most 3% on each rail at SS (0.63 V), with 1.5 mW
for each macro.

The rails follow the rows, and each layer above them carries VDD and VSS
straps at the pitch in the table. The straps run across the whole core and
over the macros, except on M5, where they stop at the macros' halos.

=====  ==========  ==========  ==========  ====================================
Layer  Direction   Width (um)  Pitch (um)  Job
=====  ==========  ==========  ==========  ====================================
M1     Along rows  0.018       0.54        Cell rails, one at each row edge
M2     Along rows  0.018       0.54        Doubles the M1 rails
M5     Vertical    0.12        5.4         First straps, stacked vias to M2
M6     Horizontal  0.288       5.4
M7     Vertical    0.544       10.8
M8     Horizontal  1.6         10.8
M9     Vertical    1.6         10.8        Supply pins of the block
=====  ==========  ==========  ==========  ====================================

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
0.114 um, because closer cuts break the deck's via spacing on V6 and the GDS
wires on V8.

Each macro has a grid of its own, M5 straps 0.12 um wide at a 2.16 um pitch
across its M4 supply pins, joined to M4 below and M6 above. Its halo of 0.3 um
lies inside the rows' 1 um keep-out, so the rails next to a macro still get
their vias up to M5.

The supply pins are the M9 straps, 1.6 um wide at a 10.8 um pitch and running
from y 2.151 to 128.529 um: 17 for VDD, at x 9.678 to 182.478 um, and 18 for
VSS, at x 7.078 to 190.678 um. Each VSS strap but the last lies 2.6 um west of
a VDD strap (1.0 um apart). The top must feed every strap.

Static drop
^^^^^^^^^^^

The limit is 3% of 0.63 V, 18.9 mV on each rail, since the targets stand at
SS, 0.63 V and 100 C. The ir check loads every instance with its power in the
workload at SS, and each macro carries the plan's 1.5 mW on top of its view's
own figure. At 0.63 V those 1.5 mW draw 2.4 mA, 11% more current than at
0.7 V. The M9 straps are the sources, so the drop builds up from V8 down.

The pitch of M8 and M9 is set by the macros at the die's edges. With 21.6 um
the last pair of M9 straps would stand about 9 um west of engine 1's tails
file (x 184.6 to 192.9 um), which draws about 10.8 mA. Its VSS current would
then run sideways through one M8 strap (8.8 um, 5.5 squares at 0.401 ohm,
2.2 ohm) and six M6 straps from the M7 strap at x 177.9 um (each 37.5 squares
at 0.38 ohm, 2.4 ohm for the six), about 1.1 ohm in parallel, so the file
alone would drop about 12 mV. With the cells around it, release 1.0's
sign-off read 18.8 mV on VSS at TT at that pitch, the whole margin at SS.

M8 and M9 carry no signals, so a denser grid there costs no routing. At
10.8 um, and the width kept at 1.6 um because M9 is thin (0.4 ohm a square),
every macro has a pair of M9 straps within 5.4 um of any of its points. The
tails file's sideways path shrinks to about 4.5 um, and two or three M8 pairs
cross each 33.6 um file instead of one or two, so its resistance falls to
about 0.3 ohm and its share of the drop to about 3 mV. These sheet resistances
are the ones that the ir check uses.

=================================  ==============================  ==========================
Figure                             Value                           Run
=================================  ==============================  ==========================
Limit on each rail                 18.9 mV (3% of 0.63 V)          Plan
Drop on VSS                        1.38% (8.7 mV)                  Sign-off of release 1.3
Drop on VDD                        1.36% (8.6 mV)                  Sign-off of release 1.3
Worst place, VSS                   Engine 0's heads, x 54.70 um    Sign-off of release 1.3
Worst place, VDD                   Engine 1's tails, x 188.76 um   Sign-off of release 1.3
Power at SS, of it macros          87.4 mW, 72.9 mW                Sign-off of release 1.3
Sideways drop of the tails file    About 3 mV                      Derived above
=================================  ==============================  ==========================

The macros have typical views only, so their power and with it the drop are
estimates.

Clock trees
-----------

On the four-engine placement, a tree that the tree builder grew alone from the
``core_clk`` pin came within 11 ps of the 380 ps limit before routing (run
record Clock trees of the slice). So we build the top of the tree ourselves
and let the tree builder build only below it. The clock buffers are LVT,
``BUFx4f`` to ``BUFx16f``.

Trunk
^^^^^

``core_clk`` runs from its north pin to a root buffer one row inside the core,
down to a buffer at the die centre, out to a buffer in the middle of each half
and from there to a tap in the middle of each quarter. Every tap is therefore
four ``BUFx16f`` and, by these places, about 149 um of wire from the pin. The
trunk buffers are fixed and not touched by repair. Each clock pin joins the tap
of the quarter it lies in.

==============================  =========================  ================
Buffer                          Place (um)                 Sinks on its net
==============================  =========================  ================
``core_clk_root``               98.39, 127.71
``core_clk_centre``             97.69, 65.07
``core_clk_west``, ``_east``    48.38 and 146.02, 65.07
Tap south-west                  48.22, 32.40               2,076
Tap north-west                  48.22, 97.74               947
Tap south-east                  146.39, 32.40              2,195
Tap north-east                  146.39, 98.01              1,398
==============================  =========================  ================

The places (cell origins) and sink counts are those that the clock tree stage
of aaff129 prints. The sinks are the flip-flops, clock gates and macro buffers
that hang on the tap before the tree is built.

Macros and clock gates
^^^^^^^^^^^^^^^^^^^^^^

Left to itself, the tree builder gives the macros a tree of their own, clocked
well ahead of the flip-flops. So each of the 18 macro clock pins (``clk`` of a
bank, ``wclk`` and ``rclk`` of a two-port file) is put behind a ``BUFx8`` of
its own, 2 um out from the pin into the channel, and the tree builder balances
that buffer like a clock gate.

Each of the 888 clock gates gets the smallest size that drives its registers
within 50 ps of slew, measured behind a first tree. A gate that no size serves
goes back to ``ICGx1`` with a buffer tree of its own, which is built before the
register trees so that they are balanced against it.

=========  ======  ============================================
Gate       Count   Note
=========  ======  ============================================
ICGx2      319
ICGx3      372
ICGx4      53
ICGx5      24
ICGx8DC    36
ICGx1      84      With its own tree, 65.9 to 94.2 ps deep
=========  ======  ============================================

Inner clock nets, those that reach no register or macro, are routed on a
rule of double spacing at the default width (216 nets in aaff129). A double
width is no width of ASAP7's layer tables, so only the spacing is doubled. The
leaf nets keep the default rule to reach the pins. Clock nets use M5 to M7.

``fab_clk`` has one ``BUFx16f`` root at its south pin, one row inside the core
(96.44, 2.16 um). Below it the tree builder uses 19 buffers for the 135 sinks,
58.1 to 59.1 ps deep.

Insertion budget
^^^^^^^^^^^^^^^^

The limit is 380 ps at SS at every flip-flop and macro clock pin. We split it
into the trunk (the four trunk buffers and their wire), the branches (the tree
builder's three to five levels below a tap, down to a clock gate, a macro
buffer or a leaf buffer) and the leaves (that gate or buffer and whatever lies
behind it), and keep the rest for routing and spread.

The clock tree stage reports the tree builder's latency below each tap,
branches and leaves together, and the latency behind each gate that has a tree
of its own. The trunk is derived as the stage's insertion less the latency
below the taps.

==============================  ========  ==================================================
Part                            Budget    Clock tree stage, aaff129, SS
==============================  ========  ==================================================
Trunk, pin to tap               140 ps    About 135 ps (derived)
Branches                        100 ps    135.8 to 172.4 ps with the leaves, below the taps
Leaves                          100 ps    65.9 to 94.2 ps behind an ICGx1 with a tree
Routing and spread              40 ps
Whole tree                      380 ps    269.8 to 308.8 ps, mean 287.7, skew 39.0 ps
==============================  ========  ==================================================

The stage estimates wires from placement. After routing, on extracted wires,
the tree came out earlier and left 80 ps of the budget at the latest pin.

======================================  ============================  =============================
Figure                                  Value                         Run
======================================  ============================  =============================
``core_clk`` insertion at SS            257.7 to 299.5 ps             ``make check-clock``, aaff129
``core_clk`` skew at SS                 41.8 ps                       ``make check-clock``, aaff129
Clock latency, mean arrival at SS       258.3 ps                      Release 1.0 sign-off
Clock skew                              36.0 ps                       Release 1.0 sign-off
Clock-pin slew at TT                    46.8 ps (limit 60 ps)         Release 1.0 sign-off
``fab_clk`` mean arrival at SS          80.7 ps                       Release 1.0 sign-off
Clock buffers                           1,072                         Clock tree stage, aaff129
======================================  ============================  =============================

Spare cells
-----------

The block will see metal-only ECOs after it is handed over, so it carries
spare gates. We insert them by script after global placement, before the scan
chains are stitched, so that the detailed placement and every later stage
treat them like any other cell.

A cluster holds one gate of each of the eight functions that the netlist uses
most, each in the drive that the netlist uses most for it, and one
``TIELOx1`` that ties every input of the cluster low. Registers, clock gates,
adders, ties and buffers are left out of the count. A flip-flop or a clock
gate would have to join the clock tree and a scan chain to be of use, and a
buffer can be made from a spare AND2 or OR2.

========  ===========================  ====================
Function  Spare cell                   Uses in the netlist
========  ===========================  ====================
INV       ``INVx1_ASAP7_75t_R``        13,509
OA211     ``OA211x2_ASAP7_75t_R``      4,253
AO21      ``AO21x1_ASAP7_75t_R``       4,200
AO32      ``AO32x1_ASAP7_75t_R``       4,125
OA331     ``OA331x1_ASAP7_75t_R``      2,971
AND2      ``AND2x2_ASAP7_75t_R``       2,666
OA332     ``OA332x1_ASAP7_75t_R``      2,316
OR2       ``OR2x2_ASAP7_75t_R``        1,911
========  ===========================  ====================

The clusters stand on a 12 um grid over the box that holds the middle 90% of
the registers of each engine and of the dispatcher, as global placement left
them. A grid point on a macro or its 1 um keep-out is skipped. At 12 um every
point of a unit's box has a spare of every function within 8.5 um. The cells and their tie nets are
``dont_touch``, so repair neither sizes nor removes them.

==========  ================================  ======  ========
Unit        Box, x and y (um)                 Grid    Clusters
==========  ================================  ======  ========
Engine 0    12.1 to 142.9, 69.3 to 125.2      11 x 5  39
Engine 1    132.6 to 189.7, 5.5 to 99.6       5 x 8   37
Engine 2    6.4 to 126.3, 7.7 to 68.3         10 x 5  44
Dispatcher  70.9 to 130.5, 41.3 to 70.8       5 x 2   10
==========  ================================  ======  ========

That gives 130 clusters and 1,170 cells, 115.6 um2 or 1.01% of the 11,488.3 um2
of standard cells in the placed netlist (spare-cell stage, layout of commit
aaff129). The outline is a setting, so the spares raise the utilization by
half a point and move nothing else.

Revision B was the first change made on them (runs/eco_revision_b.rst). It
used 9 spares on this slice and 21 on the four-engine derivative, and routed
only the touched nets. Each engine's new term is ANDed onto an existing chain
of ANDs, whose first gate takes a second copy of one of its inputs in place of
the old signal. On this slice and on two engines of the derivative the term is
an existing net on the cluster's inverter (an OA211, or an AO32 and an AND2,
each within 9.3 um of the logic it joins). On the derivative's other two
engines that net, the end of a 14-bit zero test that wanders across the
engine, arrived too late, so the term was built again from the 14 length
registers' outputs on eight spares each, ANDed in threes beside the
registers. Six of engine 2's length registers lie in the channel between its
list macros, 35 um from the nearest cluster, since the grid places no cluster
over a macro; their product climbs to the others on an x2 AND2. Because the clusters hold no
flip-flop, a change that needs a register, such as taking a late test a cycle
early, cannot be made on metal alone.

Scan
----

Every flip-flop except those of the reset synchronizers is on a chain. Chains
stay in one clock domain: 15 chains on ``core_clk`` and one on ``fab_clk``,
stitched by location after the first global placement, with the flip-flops
swapped for scan flip-flops after the floorplan. The kit's scan flip-flop has
only an inverted output, so chains invert, and the scan shift simulation
allows for it. No chain ends on a synchronizer's first stage.

Four-engine derivative
----------------------

``sfq_slice4`` is the slice at four engines and 16 macros, for gateways that
serve four access ports with one slice. Its top instantiates the frozen
``sfq_slice`` with ``ENGINES`` = 4 as ``u_slice`` and has the same ports,
clocks and modes, so every instance name carries the prefix ``u_slice.``. Its
constraints are those of the slice with that prefix, and the flow, checks and
sign-off are the slice's with the settings below. It is built in
``build/sfq_slice4`` by the make targets with ``-slice4`` appended, such as
``make place-slice4``.

==================  ====================================  ====================================
Setting             ``sfq_slice``                         ``sfq_slice4``
==================  ====================================  ====================================
Die, core           ``0 0 196.02 130.68``,                ``0 0 225.18 150.12``,
                    ``3.078 2.16 192.942 128.52``         ``3.024 2.16 222.156 147.96``
Scan order          By place                              By clock net, then by place
Clock taps          By place                              By engine, other pins by place
==================  ====================================  ====================================

Outline
^^^^^^^

The outline is derived as the slice's was, from the four-engine netlist
(90,537 standard cells after synthesis). The floorplan stage prints
13,464.1 um2 of cells, 1,561.3 um2 more with the scan flip-flops and
5,136.4 um2 of macros, so the core needs 20,161.8 / 0.63 = 32,002.9 um2. At
1.5:1 that is sqrt(1.5 x 32,002.9) = 219.10 um by 146.07 um. The core is
4,058 sites by 540 rows, 219.132 by 145.800 um. That is one site more than
the nearest count, so that the side margins come out in whole sites. With top
and bottom margins of 8 rows (2.16 um) the die is 150.12 um high and
1.5 x 150.12 = 225.18 um wide, and each side takes
(225.18 - 219.132) / 2 = 3.024 um (56 sites). The die is 33,804.02 um2, and
the sign-off configuration of the derivative holds it to at most 33,805 um2.
The floorplan stage reads 63.11% utilization.

Floorplan
^^^^^^^^^

Each engine holds one quarter. Engines 0 and 1 stand in the north half and
2 and 3 in the south half, with 0 and 2 in the west. Each engine's four
macros stand in one row along its outer edge, in the slice's order: the two
queue-state banks face each other across the channel where the tag unit and
the queue-state logic reach them, then the heads and tails face each other
across the bucket lists and the dequeue unit. A row is 76.16 um long and fits
half the core's width (109.57 um). The dispatcher lies as a band across the
middle, the enqueue pins at the west edge, the credit and decision pins at the
east edge and the AHB pins at the south edge's centre, between engines 2
and 3.

.. figure:: floorplan_slice4.png
   :width: 600px
   :alt: Floorplan of the four-engine derivative with macros, units and pins

   The placed layout of the derivative at commit 17fff69 (stage 3_place),
   drawn by ``make floorplan-picture-slice4`` in the colours of the slice's
   figure.

The placement keeps most of each engine in its quarter. In the final layout
89.5%, 94.1%, 86.7% and 90.1% of the registers of engines 0 to 3 lie in their
own quarter, and the rest near the middle lines, where the tag units and the
bitmaps reach toward the dispatcher. We set no fence, because repair and
clock buffers join no fence and would be pushed out of it.

Power grid
^^^^^^^^^^

The derivative has the slice's grid. Twenty M9 straps of each rail run from
x 9.624 to 214.824 um (VDD) and from x 7.024 to 212.224 um (VSS), and every
macro has a pair within 5.4 um of any of its points. At four engines the
workload draws about a third more than the slice's, most of it in the four
extra macros, so the drop rises by less than that.

=================================  ==============================  ==========================
Figure                             Value                           Run
=================================  ==============================  ==========================
Drop on VSS                        1.58% (10.0 mV)                 Sign-off of release 1.3
Drop on VDD                        1.48% (9.3 mV)                  Sign-off of release 1.3
Worst place, both rails            Engine 1's tails, x 217.98 um   Sign-off of release 1.3
Power at SS, of it macros          115.7 mW, 97.2 mW               Sign-off of release 1.3
=================================  ==============================  ==========================

Both figures rest on the SRAMs' typical-only views and are estimates.

Clock trees and scan
^^^^^^^^^^^^^^^^^^^^

The core clock keeps the slice's trunk and its four quarter taps, but each
engine has its own tap. Every clock pin of an engine, and the buffer of each
of its macros' clock pins, joins the tap of the engine's quarter wherever it
was placed, so that no path inside an engine runs between two taps. The
dispatcher, the AHB slave and the crossing join the tap of the quarter they
lie in.

The chains are cut by place as in the slice, but inside a chain the
flip-flops that share a clock net (a clock gate's output, or the ungated
clock) follow each other, and these groups are visited in bands by their
centres. A shift path between neighbours then sees no skew between two gates.
Of the 21,401 neighbour pairs of the first placement, 20,038 share a clock
net, against 12,163 when ordered by place alone. The chains stay balanced,
1,418 or 1,419 flip-flops on each of the 15 ``core_clk`` chains and 133 on the
``fab_clk`` chain.

Verification
------------

The testbench is written from this specification and the interface document,
and scores the slice against a reference model of the scheduler. The
backlog protocol and the list pipeline are model-checked in Murphi
(Williwaw-SFQ ordering models). The test plan and its runs are in the
verification document (Williwaw-SFQ verification).
