Release 1.2
===========

Release 1.2 is revision B of both slices: the released layouts of release 1.0
(``sfq_slice``) and release 1.1 (``sfq_slice4``) with the metal-only patch of
runs/eco_revision_b.rst. This record gives the runs of each slice's sign-off
target from a clean clone, with the release bars: one of the three-engine
slice at ceba4ee, and two of the four-engine slice, the first at e17237a,
which failed on setup, and the second at ed88728, with the rebuilt zero tests,
which passed. ``sfq_slice`` is released from ceba4ee and ``sfq_slice4`` from
ed88728.

The runs
--------

Each slice was cloned into an empty folder and built with an empty home folder
and a bare environment (the search path, the flow and kit folders and
``TMPDIR`` only), at eight threads::

    env -i PATH=... HOME=<empty folder> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk TMPDIR=/tmp make signoff THREADS=8
    env -i PATH=... HOME=<empty folder> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk TMPDIR=/tmp make signoff-slice4 THREADS=8

Both clones were taken at commit 246e6dd, which has the same revision A flow,
and built the kit, synthesis and every layout stage of revision A to GDS, the
project's own checks and equivalence there (``make kit``, then ``ci-flow``,
``ci-release``, ``ci-checks`` and ``ci-equivalence``). Each was then
fast-forwarded, before its sign-off target ran, to the commit that it releases:
``sfq_slice`` to ceba4ee and ``sfq_slice4`` to e17237a. Those commits change the
patch computation, its small case, ``signoff/pending`` and documents, and no
input of revision A's flow; the sign-off targets then ran revision B's whole
lane (the patch computed afresh, its route, fill and GDS, the flow check, the
held-wire check and its failing case, the patch computation's small case, the
frozen check, equivalence and its refusals, the X check and the views) and the
sign-off command with the release bars.

Both clones rebuilt revision A's ``6_final.def`` and ``6_final.v`` with the
same MD5 sums as the release commits (runs/eco_revision_b.rst, section Start
databases), and revision B's ``patch.txt`` and ``7_final.def`` identical to
those built on main (three-engine 7_final.def MD5
5014249aaad9dd1ffc1a172b62156f2f, four-engine 0fe56823d51d8c2da7edf766e8ce608a).

``sfq_slice``
~~~~~~~~~~~~~

The revision A build took 14 minutes (14:40 to 14:54 UTC on 2026-12-25). The
first ``make signoff`` ran revision B's lane and then stopped inside the
sign-off command at about 15:34, when the machine's disk filled
(``OSError: [Errno 28] No space left on device``); old clones outside the
project were deleted and ``make signoff`` was run again in the same clone. That
run took 56 minutes (15:35 to 16:31): 12 minutes for the project's checks,
which make runs every time, and 44 minutes in the sign-off command at eight
jobs. A sign-off slack check of the four-engine slice ran beside the first
attempt and stopped with it; nothing else ran beside the second but the
four-engine clone's own build, which ended at 16:22.

The command ended::

    PASS  frozen       10 of 10 items passed, 487 s
    PASS  slack        42 of 42 items passed, 509 s
    PASS  rtl          7 of 7 items passed, 2120 s
    PASS  bench        16 of 16 items passed, 2138 s
    PASS  gatesim      24 of 24 items passed, 2404 s
    PASS  drc          3 of 3 items passed, 2416 s
    PASS  mutants      2 of 2 items passed, 2572 s
    PASS  ir           2 of 2 items passed, 2632 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS sfq_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

**SIGNOFF PASS** with the release bars. The lock check was not applicable in
this run: the clone's folder had no locked limits beside it ("there is no
../shared/lock, so nothing was compared"). In the same clone, once the locked
limits were beside it, ``signoff run signoff/sfq_slice_b.toml --only lock``
passed (2 of 2). The record check compared the run's figures with the rows of
``runs/signoff.csv`` that release 1.0 wrote, and all 29 lay within 2%.

``sfq_slice4``, first run (e17237a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision A build took 21 minutes (14:21 to 14:42 UTC). After the
fast-forward to e17237a, the sign-off target's prerequisites (``ci-flow``,
``ci-release``, ``ci-checks``, ``ci-equivalence`` and ``ci-eco`` of the
derivative) first stopped on the full disk too, and were run again from 15:35
to 16:22 (exit 0): its ECO lane gave the flow check OPEN on setup (-81.6 ps,
listed) and PASS on hold and routing, the held-wire check PASS, frozen PASS
10 of 10, equivalence with revision B's RTL and the refusals. ``make
signoff-slice4`` was then started, and stopped by hand ten minutes in, while it
was re-running the project's checks that make runs every time, so that the
sign-off command would end in time; the command was started directly in the
same clone with the same bare environment at 16:42 UTC, as the target's
recipe gives it::

    signoff run signoff/sfq_slice4_b.toml -j 4 --release

It ran 92 minutes (16:42 to 18:14 UTC) and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       10 of 10 items passed
    PASS  bench        16 of 16 items passed
    FAIL  slack        41 of 42 items passed, 3369 s
            fail setup/func/SS: -0.066626 ns (at least 0), u_slice.g_engine[2].u_engine.u_tag.event_length[13]$_DFF_P_/QN to
            u_slice.g_engine[2].u_engine.u_dequeue.cur[4]$_SDFFE_PP0P_/D; 23 of 45692 endpoints miss, by 0.4321 ns in all [open: ...]
    PASS  ir           2 of 2 items passed, 3980 s
    PASS  gatesim      24 of 24 items passed, 4859 s
    PASS  drc          3 of 3 items passed, 5237 s
    PASS  mutants      2 of 2 items passed, 5527 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       84 of 85 items passed, 0 s
            fail setup_slack_ns: -0.066626, recorded as 0.030509 (within 0.0182)
    SIGNOFF FAIL sfq_slice4 (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

**SIGNOFF FAIL**: the setup miss is open and listed, and with the release bars
an open item fails; the record check failed on the same figure against
release 1.1's row. Every other check passed, the lock among them. That
layout was not released. Setup at SS +30.5 ps in release 1.1 became -66.6
ps; hold +34.2, +20.1 and +11.6 ps at SS, TT and FF; shift setup +7.55 ns;
core clock latency 273.9 ps and skew 46.0 ps; power 119.64 mW and IR drop 1.28%
(9.0 mV), estimates, all as in release 1.1 within the record's 2%; mutants
96.7% (control 95.0%).

``sfq_slice4``, second run (ed88728)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 435c580 rebuilds the late zero tests of engines 0 and 2 on spare gates
from the length registers (runs/eco_revision_b.rst, section The patch), and
ed88728 drops the pending rows of the setup miss. The same clone, clean when
it was made at 246e6dd and holding revision A's build from the first run, was
fast-forwarded to 435c580, and the sign-off target's prerequisites were run
there with a new empty home folder and the bare environment from 20:00 to
20:31 UTC (exit 0): the patch computed afresh, its route, fill and GDS, the
flow check (PASS on setup +7.7 ps, hold +11.5 ps and routing), the held-wire
check and its failing case, the patch computation's small cases, frozen,
equivalence with revision B's RTL and the refusals against revision A's, the
X check and the views. The clone then took ed88728 (the pending rows only),
and ``make signoff-slice4`` ran with another new empty home folder::

    env -i PATH=... HOME=<empty folder> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk TMPDIR=/tmp make signoff-slice4 THREADS=8

A first start of it, at 20:56, had the prerequisites' home folder, which held
what the tools had written there, and was stopped a minute in. The run with
the empty home took 87 minutes (20:58 to 22:25 UTC): 13 minutes for the
project's checks that make runs every time, and 73 minutes in the sign-off
command at four jobs. Beside it ran only main's ``signoff run
signoff/sfq_slice4_b.toml --only slack,size,routing,power --record`` until
21:24. The clone rebuilt revision A's ``6_final.def`` and ``6_final.v``
with the release's MD5 sums, and ``patch.txt`` and ``7_final.def``
(MD5 65d813eda909b3ef65d1b36d4d6fb621) identical to main's at 435c580.

The command ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       10 of 10 items passed, 531 s
    PASS  equiv        6 of 6 items passed, 1351 s
    PASS  slack        42 of 42 items passed, 1938 s
    PASS  bench        16 of 16 items passed, 2521 s
    PASS  rtl          7 of 7 items passed, 3135 s
    PASS  power        4 of 4 items passed, 3562 s
    PASS  gatesim      24 of 24 items passed, 3776 s
    PASS  ir           2 of 2 items passed, 3833 s
    PASS  drc          3 of 3 items passed, 4062 s
    PASS  mutants      2 of 2 items passed, 4383 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       85 of 85 items passed, 0 s
    SIGNOFF PASS sfq_slice4: 30 passed; not applicable: antenna, rebuilt, levels, faults

(other lines, every one a PASS, left out). **SIGNOFF PASS** with the release
bars, in both modes at SS, TT and FF, with every goal, the outline goal
(die area 33,804 um2 against at most 33,805) and frozen (79 nets rerouted;
no cell added, removed, resized or moved). The record check compared the
run's figures with release 1.1's rows of ``runs/signoff.csv``, as the clone
held them, and all 85 lay within their tolerances (setup +15.7 ps against
+30.5 ps, within 18.2 ps). Those rows were then renewed on main from the same
layout (README, section Release 1.2). Setup at SS is +15.7 ps, on
``event_length[4]`` to ``tag_increment[13]`` of engine 2; hold +34.3, +20.1
and +11.6 ps at SS, TT and FF; shift setup +7.55 ns; core clock latency 274.8
ps and skew 46.0 ps; power 119.64 mW and IR drop 1.28% (9.0 mV), estimates;
mutants 96.7% (control 95.0%), with release 1.1's survivors 9 and 91.

Figures
-------

From the sign-off command's reports of these runs, against the releases of
revision A (runs/release_1_0.rst, runs/release_1_1.rst):

==========================================  ===================  ===================  ====================  ====================
Figure                                      1.0 (``sfq_slice``)  1.2 (``sfq_slice``)  1.1 (``sfq_slice4``)  1.2 (``sfq_slice4``)
==========================================  ===================  ===================  ====================  ====================
Setup at SS, function mode                  +30.6 ps             +28.7 ps             +30.5 ps              +15.7 ps
Hold at SS, TT and FF                       +33.4, +18.3, +10.3  +33.3, +18.3, +10.3  +34.3, +20.1, +11.6   +34.3, +20.1, +11.6
Shift mode setup at SS                      +7.60 ns             +7.60 ns             +7.55 ns              +7.55 ns
Core clock latency and skew at SS           258.3 ps, 36.0 ps    258.3 ps, 36.0 ps    273.9 ps, 46.0 ps     274.8 ps, 46.0 ps
Power at TT (estimate)                      90.08 mW             90.08 mW             119.6 mW              119.64 mW
IR drop (estimate)                          2.69% (18.8 mV)      2.69% (18.8 mV)      1.28% (9.0 mV)        1.28% (9.0 mV)
Synthesized cells                           67,978               67,762               90,537                90,297
Wire length                                 456,500 um           456,640 um           637,328 um            637,999 um
Mutants, all and control                    93.3%, 100%          93.3%, 100%          96.7%, 95.0%          96.7%, 95.0%
==========================================  ===================  ===================  ====================  ====================

The 1.2 figures of ``sfq_slice4`` are from its second run (ed88728).

What was left unchecked or rests on estimates
---------------------------------------------

* The SRAM macros have typical views only, so the timing of paths that touch
  them, their power and the IR drop are estimates.
* DRC ran on a sample of the die's windows (56 of 280 on the three-engine
  slice, 74 of 368 on the four-engine one), and LVS traces metal and vias to
  cell pins without extracting devices, since the kit has no LVS deck.
* The rtl check rests 72 of 49,800 compare points of the three-engine slice,
  and 96 of 66,071 of the four-engine one, on 20,000 random cycles.
* Crossings were searched in function mode only.
* Revision B's mutant score is 93.3% on the three-engine slice (all) and 100%
  (control); the two survivors are listed by the command. On the four-engine
  slice it is 96.7% and 95.0%, with release 1.1's survivors 9 and 91.
* The four-engine slice's setup margin is +15.7 ps at SS, half of release
  1.1's; its worst path is a register path slowed by a tap of the rebuilt
  term. The patch computation's own delay estimate chose the joins; the
  figures here are the sign-off command's, on the routed layout.
* The SDC views of the four-engine slice differ from release 1.1's in the
  reference pin of the port budgets only (doc/integration.rst, section
  Revision B).
