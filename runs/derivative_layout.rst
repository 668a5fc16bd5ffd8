Layout of the four-engine derivative
====================================

This record takes ``sfq_slice4``, the frozen slice at four engines under
``u_slice``, from synthesis to its sign-off record. The RTL did not change.
The flow is the slice's, with the derivative's own outline, M8 and M9 pitch,
scan order and clock taps (specification, section Four-engine derivative).
Every stage ran at 8 threads from the layout commit 17fff69, whose flow
inputs equal those of commit 234e2b0, where the layout was first built.

Outline and placement
---------------------

Synthesis gave 90,537 standard cells and 16 macros. The floorplan stage,
first run on a trial outline, printed the areas from which the outline was
derived::

    floorplan: cells 13464.1 um2 after synthesis, 1561.3 um2 more with scan, macros 5136.4 um2

On the derived outline it reads 63.11%, and the outline check holds it::

    PASS: die at 0.000 0.000 225.180 150.120 um, 33804.0 um2, setting 0 0 225.18 150.12
    PASS: core at 3.024 2.160 222.156 147.960 um, 31949.4 um2, setting 3.024 2.16 222.156 147.96

We judged the chain order at placement. Ordered by place alone, as in the
slice, 12,163 of the 21,401 neighbour pairs on the chains shared a clock net.
Ordered by clock net first, 20,038 did. Setup slack at placement fell by
4.4 ps and hold did not move, so we kept the order by clock net.

=====================  ===================  ===================
Placement (3_place)    Chains by place      Chains by clock net
=====================  ===================  ===================
Neighbours on one net  12,163 (56.8%)       20,038 (93.6%)
Setup slack at SS      +32.1 ps             +27.7 ps
Hold slack at FF       +13.3 ps             +13.2 ps
Cells                  96,339               96,500
=====================  ===================  ===================

Global routing left 3 tracks of overflow on 3 gcell edges, and detailed
routing ended with no violation.

Clock tree
----------

Each engine's 5,300 or so clock pins hang from its own tap. The tree stage
put 8,116 pins on their engine's tap, the macros' buffers included, and the
rest by place::

    cts: core_clk tap southwest, 2115 sinks
    cts: core_clk tap northwest, 2135 sinks
    cts: core_clk tap southeast, 2291 sinks
    cts: core_clk tap northeast, 2221 sinks

The tree has 1,675 buffers and 1,184 clock gates, 145 of them with a tree of
their own. On the extracted final layout ``make check-clock`` reads
``core_clk`` at 269.7 to 321.5 ps at SS (mean 295.4 ps, skew 51.8 ps) against
the limit of 380 ps, and the largest clock-pin slew at TT is 49.8 ps.

``make report-taps`` lists the core paths under 50 ps of setup slack at SS
whose two ends hang from different taps. On the slice's release layout it
finds 20 of 89, led by the slice's known worst path::

    22.6  g_engine[1].u_engine.granularity[3]  northeast  g_engine[1].u_engine.u_tag.tag_start[23]  southeast

On the derivative it finds none of 98. Every path under 50 ps starts and ends
on one tap.

================================  ===============  ===============
Paths under 50 ps at SS           ``sfq_slice``    ``sfq_slice4``
================================  ===============  ===============
Between core registers            89               98
Ends on different taps            20               0
================================  ===============  ===============

The placement keeps most of each engine in its quarter, but not all of it.
Counted over the registers of the final DEF, 89.5%, 94.1%, 86.7% and 90.1% of
engines 0 to 3 lie in their own quarter. The rest lie near the middle lines,
where the tag units and bitmaps reach toward the dispatcher. They still hang
from their engine's tap. The slice's release layout had 55.6%, 24.6% and
69.1% for its three engines.

Post-route ECO and hold
-----------------------

The ECO stage found five endpoints under its 11 ps margin at FF on the
flow's extraction, and put one ``BUFx2`` ahead of each::

    eco: hold slack from 5.9 to 11.5 ps at fast, ...; 5 added, 0 resized, 0 removed and 0 moved cells,
    10 nets rerouted, 0 router violations, 0 antenna violations

All five are scan inputs. One is the first flop of the fabric chain behind
``scan_in[15]``, three are shifts between link-array entries behind different
clock gates (``g_link[129]`` to ``g_link[232]``, ``g_link[1]`` to
``g_link[0]``, ``g_link[231]`` to ``g_link[230]`` of engine 2) and one runs
from engine 1's ``cand[4]`` to ``group_first_q[55]``. A link entry is nine
flip-flops behind a gate of its own, so a chain must change gate at least
every nine flops there.

=========================  ======================  ======================
Hold                       ``sfq_slice``, 1.0      ``sfq_slice4``
=========================  ======================  ======================
ECO hold buffers           21                      5
Hold at FF, sign-off       +10.3 ps                +11.6 ps
=========================  ======================  ======================

The derivative's FF figure is from a sign-off run of slack, electrical,
clocks and ir alone on this layout. Its worst hold path is again a shift
between two link entries of engine 1 (``g_link[235].entry[5]`` to
``g_link[234].entry[4]``).

Sign-off record
---------------

``make signoff-record-slice4`` on this layout rebuilt nothing, ran the
project's checks and equivalence, and then the sign-off command with 4 jobs,
which wrote 83 figures of ``sfq_slice4`` into ``runs/signoff.csv``. It took
about two hours, 40 minutes of it beside a CI dry run. The verdict::

    FAIL  mutants      1 of 2 items passed, 6263 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 33804 (at most 33804)
    SIGNOFF FAIL sfq_slice4 (not signed off): 26 passed; failed: mutants, goals

The goal's bound was wrong, not the die: 225.18 x 150.12 um is 33,804.02 um2,
and the derivation had written 33,803.0. The bound is now 33,805 um2, the
ceiling of the die, as for the slice, and a run of placement, bench and goals
passed it. The outline did not change.

The mutant draw of the four-engine design left six survivors in the all draw,
each on one instance: the crossing's outstanding flag, engine 0's skid room,
engine 3's set bit of link entry 99, engine 1's backlog by bit 3 of the read
queue, engine 1's status clear and engine 3's queue-state access error. They
need sharper tests, and stand in ``signoff/pending``. The control draw passed
(18 of 20).

================================  ==================  ==================
Figure                            ``sfq_slice``, 1.0  ``sfq_slice4``
================================  ==================  ==================
Setup at SS, core clock           +30.6 ps            +30.5 ps
Setup at SS, fabric clock         +805.2 ps           +853.9 ps
Hold at SS, TT, FF                +33.4, +18.3,       +34.3, +20.1,
                                  +10.3 ps            +11.6 ps
Clock latency, skew at SS         258.3, 36.0 ps      273.9, 46.0 ps
Clock-pin slew at TT              46.8 ps             48.4 ps
IR drop, VDD and VSS              1.97%, 2.69%        1.20%, 1.28%
Power at TT (macros)              90.1 (72.9) mW      119.6 (97.2) mW
Placed cells, logic cells         75,995, 67,680      99,534, 90,087
Wire length                       456,500 um          637,328 um
Coverage, lines and branches      99.9%, 99.7%        99.9%, 99.7%
Mutants, all and control          93.3%, 100%         80.0%, 90.0%
================================  ==================  ==================

The worst setup path at SS runs inside engine 1, from its bucket list's
``choose_to_cur`` to its dequeue unit's ``virtual_time[18]``, with both ends
on the north-east tap. The worst hold path at SS and TT is a shift inside
engine 3's dequeue unit (``cur[4]`` to ``cur[9]``). Both IR figures peak at
engine 1's tails file (x 217.98 um), as the derivation expected, at less than
half of the slice's drop. The IR drop and power rest on the SRAMs'
typical-only views and are estimates. DRC ran on 74 of the die's 368 windows,
and LVS traced metal and vias without extracting devices.

Sharper tests
-------------

Five of the six survivors were then caught by sharper runs of the bench
(commit caf2b43, verification document, section Four-engine mutants). The
mutant check alone on the same layout then read::

    all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Its only failure was the pending row, which nothing failed under any more, so
the row is gone.

``make signoff`` of release 1.0 from a clean clone of commit 985696d with an
empty home gave ``SIGNOFF PASS sfq_slice: 29 passed`` with its record check
at 29 of 29, in 66 minutes, so the derivative left release 1.0 as released.

The derivative's whole sign-off with the release bars from a clean clone of
commit cb40620, with the sharper tests, followed and gave SIGNOFF PASS with
its record check at 85 of 85 (runs/release_1_1.rst); runs/signoff.csv holds
no mutant figures, so the record run's rows stood. The CI dry run of commit 10c0fc8 (both slices side by side, empty
home, 42 minutes beside the record run) passed and rebuilt release 1.0's
final DEF and netlist identical to the released ones, and the derivative's
identical to this layout.
