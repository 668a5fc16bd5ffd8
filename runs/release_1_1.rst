Release 1.1
===========

Release 1.1 is the four-engine derivative ``sfq_slice4`` at commit cb40620.
Its layout is that of commit 17fff69: the commits between them change only
documents, records, the bench, the outline goal's bound and signoff/pending,
and the clean clone below rebuilt a final netlist and ECO database with the
same MD5 sums as those of 17fff69's record run. Release 1.0 (``sfq_slice``,
runs/release_1_0.rst) is unchanged beside it. This record is the sign-off of
the release commit from a clean clone.

The run
-------

Commit cb40620 was cloned into an empty folder beside the locked limits, and
the derivative's target was run with an empty home folder and a bare
environment (the search path, the flow and kit folders and ``TMPDIR`` only),
at eight threads::

    env -i PATH=... HOME=<empty folder> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk TMPDIR=/tmp make signoff-slice4 THREADS=8

It built the kit, ran synthesis of the four-engine netlist and every layout
stage to GDS in ``build/sfq_slice4``, the project's own checks (floorplan,
outline, threshold voltage, clock, clock taps, scan shift, X-propagation, link
throttle, memory release, flow), the hand-off views and their check,
equivalence of the final netlist with the RTL and its refusal of a faulty
netlist, and then the sign-off command with the release bars at four jobs.
It took 116 minutes (6,973 s): 22 minutes to the sign-off command and 93
minutes in it (from 00:52 to 02:25 UTC on 2026-12-25). Nothing else ran on the
machine while it did.

=============  ========  ===========
Stage          Time (s)  Memory (GB)
=============  ========  ===========
2_floorplan    3.8       0.6
2_pdn          2.5       0.5
2_scan_swap    2.2       0.5
3_gplace       26.0      1.5
3_spares       2.1       0.5
3_scan         4.2       0.5
3_place        33.7      1.6
4_cts          144.0     2.4
5_1_grt        36.9      2.4
5_2_route      35.1      2.2
5_3_eco        31.4      2.7
6_final        15.1      2.0
=============  ========  ===========

The flow check read::

    check-flow: PASS: flow_setup_slack 23.6
    check-flow: PASS: flow_hold_slack 11.5
    check-flow: PASS: flow_router_drc 0

The command ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  slack        42 of 42 items passed, 2090 s
    PASS  clocks       16 of 16 items passed, 3289 s
    PASS  ir           2 of 2 items passed, 4246 s
    PASS  drc          3 of 3 items passed, 5304 s
    PASS  mutants      2 of 2 items passed, 5544 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       85 of 85 items passed, 0 s
    SIGNOFF PASS sfq_slice4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars every check must pass in function and shift mode at SS,
TT and FF, no item may be open and every goal must be met, the outline goal
``die_area_um2`` at most 33,805 included (33,804 read). signoff/pending is
empty. The record check compared the 85 recorded figures of ``sfq_slice4``
with runs/signoff.csv, written by the record run of 17fff69
(runs/derivative_layout.rst), and every one was within 2%. The clone stood
beside the locked limits, so lock was judged and passed.

Figures
-------

Release 1.0's figures are those of its own release run (runs/release_1_0.rst).
The fabric clock's slack of the derivative is read from the record run of the
same layout, since the release report names only the worst clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``sfq_slice``, aa34533)
     - Release 1.1 (``sfq_slice4``, cb40620)
   * - Engines, SRAM macros
     - 3, 12
     - 4, 16
   * - Setup slack, func at SS
     - +30.6 ps
     - +30.5 ps
   * - ``fab_clk`` setup slack at SS
     - +805.2 ps
     - +853.9 ps (record run)
   * - Hold slack at SS, TT, FF
     - +33.4, +18.3, +10.3 ps
     - +34.3, +20.1, +11.6 ps
   * - Shift mode, setup at SS
     - +7.60 ns
     - +7.55 ns
   * - Core clock arrival, mean at SS and FF
     - 258.3, 156.3 ps
     - 273.9, 166.8 ps
   * - Clock skew, port skew
     - 36.0, 18.0 ps
     - 46.0, 22.3 ps
   * - Clock-pin slew at TT
     - 46.8 ps
     - 48.4 ps
   * - Power at TT (estimate)
     - 90.1 mW (macros 72.9, clock 7.4, leakage 1.6)
     - 119.6 mW (macros 97.2, clock 9.7, leakage 2.1)
   * - Static IR drop (estimate), worst rail
     - 2.69% (18.8 mV)
     - 1.28% (9.0 mV) on VSS, 1.20% (8.4 mV) on VDD
   * - Die, core
     - 25,616, 23,991 um2
     - 33,804, 31,949 um2
   * - Placed cells, cell area
     - 75,995, 12,163.6 um2
     - 99,534, 16,061.7 um2
   * - Utilization, final
     - 66.8%
     - 66.8%
   * - Spare cells
     - 1,170 in 130 clusters
     - 1,485 in 165 clusters
   * - ECO hold buffers
     - 21
     - 5
   * - Wire length, vias
     - 456,500 um, 804,255
     - 637,328 um, 1,075,583
   * - Synthesized cells
     - 67,978
     - 90,537
   * - Coverage, lines and branches
     - 99.9%, 99.7%
     - 99.9%, 99.7%
   * - Mutants caught, all and control
     - 93.3%, 100%
     - 96.7%, 95.0%
   * - Credit to decision, enqueue to searchable
     - 5, 6 cycles
     - 5, 6 cycles on every engine
   * - DRC windows run
     - 56 of 280
     - 74 of 368

The worst setup path runs inside engine 1, from its bucket list's
``choose_to_cur`` to its dequeue unit's ``virtual_time[18]``. The worst hold
path at FF is a scan shift between two link-array entries of engine 1. The IR
drop peaks at engine 1's tails file on both rails.

The hand-off set
----------------

``make views`` (run by the target) wrote the set into ``build/sfq_slice4/views``
of the clone. Its abstract, netlist, SPEF, the three timing models and both
SDC files have the same SHA-256 sums as the views of 17fff69 from which the
integration notes were read. The GDS differs from that copy only in the date
fields of its library and cell headers: a record-by-record comparison with the
dates blanked found none of its 17,362,683 records different.

Mutants
-------

The draw had 30 mutants in the all set and 20 in the control set. One of each
survived:

* All, 9: the crossing's ``outstanding`` flag held at 0. It cannot be seen at
  the ports (verification document, section Four-engine mutants).
* Control, 91: the dispatcher's stage-1 reservation bit not cleared by the core
  reset. The mutant's netlist keeps that bit through reset and changes nothing
  else; the stale bit reaches stage 2 in the first cycle after reset, when no
  engine has a decision pending, so it grants nothing and does not move the
  merge's pointer. It cannot be seen at the ports either (same section).

Left unchecked or resting on estimates
--------------------------------------

* The SRAMs have typical views only. Paths through them, the power and the IR
  drop are estimates, and their GDS cells are empty.
* The drc deck ran on 74 of 368 windows, and 56,345 markers fell in 14 stock
  rule classes that the kit's own blocks break too.
* lvs traced metal and vias to the cells' pins and extracted no device, since
  the kit has no LVS deck.
* rtl rests 96 of 66,071 compare points (88 registers' next states and 8 macro
  inputs) on 64 random runs of 20,000 cycles, and compares with ``scan_en`` at
  0 only.
* crossings searched function mode only.
* Hold at FF is +11.6 ps, where the flow read 11.5 ps. The ECO stage inserted
  the same 5 hold buffers as in 17fff69's run.
* The placement keeps 86.7% to 94.1% of each engine's registers in its quarter;
  no fence holds them.
* The ECO stage has repaired hold only. A setup, slew or capacitance round on
  the routed database has not run.
* The bench's slot rounds (verification document, section Fixed decision
  slots) were added after this commit, so this run did not include them.
