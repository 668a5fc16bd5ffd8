Release 1.3
===========

Release 1.3 is revision C of both slices, laid out anew from the sources in
``rtl/``: ``sfq_slice`` and ``sfq_slice4`` from commit RELEASE_COMMIT. Revision
C mends three faults that the bench found on release 1.2, and the static drop
is now judged at SS.

- After a fabric reset the AHB slave took no address phase and answered none
  for the first four fabric edges after its synchronized reset, because it
  gated the address phase on its own ``HREADYOUT``, which a settle counter held
  low. On a bus where another slave drives ``HREADY`` such a transfer was lost.
  The slave now samples every address phase that ``HSEL``, ``HREADY`` and
  ``HTRANS`` select, answers ``ID``, ``STATUS`` and the fabric's own errors at
  once, and stretches only a core access until the busy flag has crossed.
- Under a periodic ``dec_ready`` the decision merge could leave one engine
  without decisions: a fresh credit's reserved turn that fell on a cycle with
  the merge closed was lost, and the other engines' reservations took every
  open cycle. For four cycles after a cycle in which the shaper held a
  decision, every turn now goes round robin.
- A requeue started from its stored tag whenever the tag led ``V`` by the
  modular compare, even one written three epochs back. Every event's stored
  tag is now judged by its age.

The revision B patch (``eco/revision_b.patch``) is applied to the sources, so
revision C holds revision B's change too. The revision B ECO lane, its make
files (now in ``eco/``) and its scripts run at commit eae9004.

Layouts
-------

Both slices were laid out twice from clean builds at eight threads, with the
slice's M8 and M9 straps at the derivative's pitch of 10.8 um (specification,
section Power grid). The first layout was of the RTL of commit 3572307; the
bench then showed that its merge, which gave the round robin a turn after
every reservation that had taken its pick, answered some fresh credits after
7 cycles at four engines with ``dec_ready`` high, and left the slot rounds
at 5 to 6 cycles. The second layout is of commit 83bd1bf, with the merge as
released.

The flow's own timing after its ECO stage, and the sign-off command's slack,
power and ir checks on the same layout (``signoff run --only``):

=================================  ===============  ===============  ===============  ===============
Figure                             slice, 3572307   slice, 83bd1bf   slice4, 3572307  slice4, 83bd1bf
=================================  ===============  ===============  ===============  ===============
Flow setup at SS, after the ECO    +20.4 ps         +26.6 ps         +29.2 ps         +22.0 ps
Flow hold at FF, after the ECO     +11.1 ps         +11.1 ps         +11.3 ps         +11.4 ps
ECO cells added                    31               4                1                2
Sign-off setup at SS, function     +32.6 ps         +32.5 ps         +35.3 ps         +29.8 ps
Sign-off hold at FF                +10.2 ps         +10.3 ps         +10.7 ps         +9.8 ps
Power at SS                        86.59 mW         87.37 mW         115.67 mW        115.75 mW
Static drop, worse rail            1.38% (8.7 mV)   1.38% (8.7 mV)   1.58% (10.0 mV)  1.58% (10.0 mV)
Final cells, utilization           77,777, 67.8%    79,236, 68.5%    99,047, 66.7%    99,000, 66.7%
=================================  ===============  ===============  ===============  ===============

Each stage took seconds to about a minute on this machine; a whole layout of
either slice took about five minutes.

Static drop at SS
-----------------

The locked limits now judge power and the static drop at SS, 0.63 V. The slice
of release 1.0 read 18.8 mV on VSS at TT with its 21.6 um straps, already
2.98% of 0.63 V. With the straps at 10.8 um the slice reads 1.38% on VSS
(8.72 mV at engine 0's heads) and 1.36% on VDD (8.57 mV at engine 1's tails),
with 87.37 mW at SS, 72.89 mW of it in the macros. Both rest on the SRAMs'
typical-only views.

Bench
-----

Four new runs, each failing on revision B (13da386) and passing on revision C
on both builds (verification document, sections on the revision C tests):

==========================  ==========================================  ==========================================
Run                         Revision B                                  Revision C (83bd1bf)
==========================  ==========================================  ==========================================
``bus_reset``               111, 116 and 12 checks fail (fabric reset,  0 failed; the weight write reads back 77
                            both resets, core reset); ``ID`` reads 0
                            after 4 wait cycles
``decision_share``, three   one engine gets 1 of 597 decisions in 4 of  199 decisions for every engine; at most 2
engines                     8 cases                                     of others between two of one engine's
``decision_share``, four    one engine gets 0 of 2,245, every phase     560 fewest; at most 6 of others between two
``late_requeue``            ``FINISH_TAG[10]`` 7,411,968                3,221,760; the 0xFFC000 case starts at V
``late_random +seed=3``     fails at register reads on every engine     passes; 159 and 181 old tags refused
==========================  ==========================================  ==========================================

With the first merge (3572307) the same bench failed on four engines: fresh
credits after 7 cycles in ``resets`` and ``crossing +seed=2`` and in the
random phase of ``decision_share``, and a core access held after both resets
ended in a one-cycle ERROR, which the port rules of ``crossing +seed=2``
caught. Both are mended in 83bd1bf.

A scratch copy of the share case (not in the repository) swept ``dec_ready``
patterns of period 3 to 6 and 8, open on at least half their edges but not on
all, for every credit phase, with 600 cycles a case. It ran 99 cases on three
engines and 90 on four before its time-out. No engine fell below 0.98 of an
even share, and at most 4 (three engines) and 6 (four engines) decisions of
other engines left between two of one engine's. The whole set of 231 patterns
was not run.

Release runs
------------

Each slice was cloned into an empty folder and built with an empty home folder
and a bare environment (the search path, the flow and kit folders and
``TMPDIR`` only), at eight threads::

    env -i PATH=... HOME=<empty folder> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk TMPDIR=/tmp make signoff THREADS=8
    env -i PATH=... HOME=<empty folder> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk TMPDIR=/tmp make signoff-slice4 THREADS=8

Each target builds the kit, synthesis and every layout stage to GDS, the
project's own checks with their failing cases, the views and their check,
equivalence and its refusal of a faulty netlist, and then runs the sign-off
command with the release bars. The release bars compare the figures with
``runs/signoff.csv``, whose rows were renewed from main's build of the same
layouts (``signoff run --only
bench,size,placement,routing,slack,power,exceptions,constrained,clocks
--record``, then ``--only bench --record`` with the twelve chained runs).

``sfq_slice``
~~~~~~~~~~~~~

The clone of efc1a91 ran from 13:16 to 14:03 UTC on 2026-12-26 (2,816 s). A
bench-only record run of the four-engine slice ran beside it for its first
seven minutes, and the bench tests of the surviving mutants (below) beside it
throughout. Its ``6_final.def`` has the MD5 sum of main's,
1d5affc89ac812ef81983397174e3e2d. The command ended::

    PASS  rtl          7 of 7 items passed, 698 s
    PASS  coverage     3 of 3 items passed, 900 s
    PASS  bench        16 of 16 items passed, 963 s
    PASS  gatesim      24 of 24 items passed, 1198 s
    PASS  power        4 of 4 items passed, 1711 s
    PASS  ir           2 of 2 items passed, 1855 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       38 of 38 items passed, 0 s
    SIGNOFF PASS sfq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant check caught 28 of 30 (93.3%) and 20 of 20 control mutants. The two
survivors are mutant 19, bit 0 of ``calm_cycles`` inverted in the merge's
congestion test (``rtl/sfq_dispatch.sv``), which stretches the round robin's
window from four cycles to five, and mutant 20, bit 0 of the queue constant
inverted in engine 0's ``age_previous`` update (``rtl/sfq_tag.sv``), which
clears the previous-epoch mark of the neighbouring queue.

``sfq_slice4``
~~~~~~~~~~~~~~

The clone of 3e42689 ran from 14:03 to 15:27 UTC (5,003 s), with two CI dry
runs beside it. Its ``6_final.def`` has the MD5 sum of main's,
5b6d7658debe990a3f3f205fad9db106. The command ended::

    PASS  rtl          7 of 7 items passed, 1777 s
    PASS  bench        16 of 16 items passed, 2439 s
    PASS  coverage     3 of 3 items passed, 2708 s
    PASS  power        4 of 4 items passed, 3025 s
    PASS  gatesim      24 of 24 items passed, 3217 s
    PASS  ir           2 of 2 items passed, 3348 s
    PASS  drc          3 of 3 items passed, 3590 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       94 of 94 items passed, 0 s
    SIGNOFF PASS sfq_slice4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is +29.8 ps (``cand[0]`` of engine 2's bitmap to its
``virtual_time[22]``), hold +33.9, +20.7 and +9.8 ps at SS, TT and FF; the FF
figure is a path into a queue-state bank's data input, an estimate on the
SRAM's typical view. The mutant check caught 27 of 30 (90.0%) and 19 of 20
control mutants (95.0%). Mutants 9 and 91 are release 1.1's survivors. Mutant
5 holds engine 2's ``group_below_q[7]`` at 0 in the bitmap, and mutant 26
holds ``!core_access`` at 1 in the AHB slave's ``HRDATA`` register, which puts
the fabric value on ``HRDATA`` during a core access's wait states, where the
bus ignores it. Neither has a test yet.

Figures of both runs
~~~~~~~~~~~~~~~~~~~~

==========================================  ======================  ======================
Figure                                      ``sfq_slice``           ``sfq_slice4``
==========================================  ======================  ======================
Setup at SS, function mode                  +32.5 ps                +29.8 ps
Hold at SS, TT, FF                          +27.2, +18.9, +10.3 ps  +33.9, +20.7, +9.8 ps
Shift setup at SS                           +7.63 ns                +7.63 ns
Clock latency, skew, port skew at SS        264.4, 38.6, 13.6 ps    265.9, 32.6, 12.0 ps
Clock-pin slew at TT                        47.0 ps                 45.0 ps
Power at SS, of it macros                   87.37 mW, 72.89 mW      115.75 mW, 97.18 mW
Static drop, VSS and VDD                    1.38%, 1.36%            1.58%, 1.48%
Synthesized cells, placed cells             71,013, 79,418          90,166, 99,254
Wire length                                 485,946 um              640,666 um
Coverage, lines and branches                99.9%, 99.7%            99.9%, 99.7%
Mutants, all and control                    93.3%, 100%             90.0%, 95.0%
rtl compare points on random cycles         72 of 49,770            96 of 66,029
DRC windows                                 56 of 280               74 of 368
==========================================  ======================  ======================


Not run or open
---------------

The two mutants that survived the slice's release run got sharper tests
after the release commit (commit 1feef74, verification document, sections
Reserved turns after a hold and Epoch marks of neighbouring queues). At that
commit ``signoff run signoff/sfq_slice.toml --only mutants`` caught 49 of 50:
mutant 19 fails the errors run, and mutant 20, which sets queue 240's own
previous-epoch mark beside its current one, survives, since the current mark
always decides the lookup and the next shift overwrites the stray bit. Dry runs of
CI from clean clones with an empty home passed at 3e42689 (1,074 s) and at
1feef74 (1,004 s), both beside the four-engine slice's release run.

- DRC ran on sampled windows and LVS extracted no device (the kit has no LVS
  deck); the SRAMs have typical views only, so paths through them, power and
  the static drop are estimates.
- The sweep of periodic ``dec_ready`` patterns ran 99 of its 924 cases at
  three engines and 90 at four, in a scratch copy of the bench, and is not
  part of the bench.
- The four-state bench (``make bench-four-state``) was not run on revision C;
  ``make xcheck`` ran in both release runs and in CI.
