Release 1.2
===========

Release 1.2 is revision B of both slices: the released layouts of release 1.0
(``sfq_slice``) and release 1.1 (``sfq_slice4``) with the metal-only patch of
runs/eco_revision_b.rst. This record gives one run of each slice's sign-off
target from a clean clone, with the release bars.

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

``sfq_slice4``
~~~~~~~~~~~~~~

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
release 1.1's row. Every other check passed, the lock among them. The
four-engine slice's revision B is not released, and ``runs/signoff.csv`` keeps
release 1.1's rows for it. Setup at SS +30.5 ps in release 1.1 became -66.6
ps; hold +34.2, +20.1 and +11.6 ps at SS, TT and FF; shift setup +7.55 ns;
core clock latency 273.9 ps and skew 46.0 ps; power 119.64 mW and IR drop 1.28%
(9.0 mV), estimates, all as in release 1.1 within the record's 2%; mutants
96.7% (control 95.0%).

Figures
-------

From the sign-off command's reports of these runs, against the releases of
revision A (runs/release_1_0.rst, runs/release_1_1.rst):

==========================================  ====================  ====================
Figure                                      1.0 (``sfq_slice``)   1.2 (``sfq_slice``) 
==========================================  ====================  ====================
Setup at SS, function mode                  +30.6 ps              +28.7 ps
Hold at SS, TT and FF                       +33.4, +18.3, +10.3   +33.3, +18.3, +10.3
Shift mode setup at SS                      +7.60 ns              +7.60 ns
Core clock latency and skew at SS           258.3 ps, 36.0 ps     258.3 ps, 36.0 ps
Power at TT (estimate)                      90.08 mW              90.08 mW
IR drop (estimate)                          2.69% (18.8 mV)       2.69% (18.8 mV)
Synthesized cells                           67,978                67,762
Wire length                                 456,500 um            456,640 um
Mutants, all and control                    93.3%, 100%           93.3%, 100%
==========================================  ====================  ====================

What was left unchecked or rests on estimates
---------------------------------------------

* The SRAM macros have typical views only, so the timing of paths that touch
  them, their power and the IR drop are estimates.
* DRC ran on a sample of the die's windows (56 of 280 on the three-engine
  slice), and LVS traces metal and vias to cell pins without extracting
  devices, since the kit has no LVS deck.
* The rtl check rests 72 of 49,800 compare points of the three-engine slice on
  20,000 random cycles.
* Crossings were searched in function mode only.
* Revision B's mutant score is 93.3% on the three-engine slice (all) and 100%
  (control); the two survivors are listed by the command.
