Release 1.0
===========

Release 1.0 is commit aa34533. Its layout is that of commit aaff129, because
the commits between them change only documents. This record is the sign-off of
the release commit from a clean clone.

The run
-------

The release commit was cloned into an empty folder and ``make signoff`` was run
with an empty home folder and a bare environment (the search path, the flow and
kit folders and ``TMPDIR`` only), at eight threads::

    env -i PATH=... HOME=<empty folder> FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk TMPDIR=/tmp make signoff THREADS=8

It built the kit, ran synthesis and every layout stage to GDS, the project's
own checks, the hand-off views and their check, equivalence of the final
netlist with the RTL, and then the sign-off command with the release bars. It
took 58 minutes (3,484 s). A CI run of the same commit ran beside it on the
same machine and passed in 30 minutes.

=============  ========  ===========
Stage          Time (s)  Memory (GB)
=============  ========  ===========
2_floorplan    3.9       0.5
2_pdn          2.1       0.5
2_scan_swap    1.3       0.5
3_gplace       19.2      1.3
3_spares       1.9       0.5
3_scan         2.5       0.5
3_place        24.3      1.4
4_cts          129.3     2.0
5_1_grt        37.0      1.8
5_2_route      68.4      1.8
5_3_eco        37.9      2.2
6_final        14.2      1.6
=============  ========  ===========

The ECO stage repeated its work on the rebuilt routed database exactly (21 hold
buffers, eight resized input buffers, hold from 9.4 to 11.1 ps at FF in the
flow's own timing). The flow check read::

    check-flow: PASS: flow_setup_slack 17.6
    check-flow: PASS: flow_hold_slack 11.1
    check-flow: PASS: flow_router_drc 0

The command ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 708 s
    PASS  ir           2 of 2 items passed, 2342 s
    PASS  mutants      2 of 2 items passed, 2506 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS sfq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars every check must pass, no item may be open and every goal
must be met, the outline goal ``die_area_um2`` at most 25,616 included.
signoff/pending is empty. The record check compared the 29 recorded figures
with runs/signoff.csv, written by the sign-off of aaff129 (run record Closure
of the slice), and every one was within 2%. In fact all 130 figures of the two
runs are equal, except the simulator's run time. The clone stood beside the
locked limits, so lock was judged and passed.

Figures
-------

The previous sign-off is that of the RTL freeze (056bf70).

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze (056bf70)
     - Release 1.0 (aa34533)
   * - Setup slack, func at SS
     - +31.1 ps
     - +30.6 ps
   * - ``fab_clk`` setup slack at SS
     -
     - +805.2 ps
   * - Hold slack at SS, TT, FF
     - +30.7, +17.3, +9.0 ps
     - +33.4, +18.3, +10.3 ps
   * - Shift mode, setup at SS
     - +7.59 ns
     - +7.60 ns
   * - Core clock arrival, mean at SS and FF
     - 255.3, 154.3 ps
     - 258.3, 156.3 ps
   * - Clock skew, port skew
     - 40.6, 20.5 ps
     - 36.0, 18.0 ps
   * - Clock-pin slew at TT
     - 47.2 ps
     - 46.8 ps
   * - Power at TT (estimate)
     - 89.7 mW
     - 90.1 mW (macros 72.9, clock 7.4, leakage 1.6)
   * - Static IR drop (estimate)
     - 2.69% (18.8 mV)
     - 2.69% (18.8 mV), limit 3%
   * - Die, core
     - 25,616, 23,991 um2
     - 25,616, 23,991 um2
   * - Placed cells, cell area
     - 74,572, 12,011.7 um2
     - 75,995, 12,163.6 um2
   * - Spare cells
     - none
     - 1,170 in 130 clusters
   * - Wire length, vias
     - 455,635 um, 796,437
     - 456,500 um, 804,255
   * - Synthesized cells
     - 67,978
     - 67,978
   * - Coverage, lines and branches
     - 99.9%, 99.7%
     - 99.9%, 99.7%
   * - Mutants caught, all and control
     - 93.3%, 100%
     - 93.3%, 100%
   * - Credit to decision, enqueue to searchable
     - 5, 6 cycles
     - 5, 6 cycles

The hand-off set
----------------

``make views`` wrote the set into ``build/views`` of the clone. Its netlist is
byte for byte the final netlist of the flow, and it holds the 1,170 spare cells
and the 21 hold buffers that the ECO added (``hold9653`` to ``hold9673``). The
abstract, netlist, SPEF, the three timing models and both SDC files have the
same SHA-256 sums as the views of aaff129 from which the integration notes
were read. The GDS differs from that copy only in the date fields of its
library and cell headers, as a record-by-record comparison showed. The final
database and DEF of the clone are identical to those of aaff129.

Left unchecked or resting on estimates
--------------------------------------

* The SRAMs have typical views only. Paths through them, the power and the IR
  drop are estimates, and their GDS cells are empty.
* The drc deck ran on 56 of 280 windows, and 35,460 markers fell in the stock
  rule classes that the kit's own blocks break too.
* lvs traced metal and vias to the cells' pins and extracted no device, since
  the kit has no LVS deck.
* rtl rests 72 of 49,800 compare points on 20,000 random cycles, and compares
  with ``scan_en`` at 0 only.
* crossings searched function mode only.
* Mutants 10 and 19 survive (see the verification document, section Mutants).
* Hold at FF is +10.3 ps. Sign-off reads the flow's 11.1 ps as 10.3 ps, so the
  ECO's 11 ps margin keeps the flow's 10 ps at sign-off with 0.3 ps to spare.
* The ECO stage has repaired hold and resized buffers only. A setup, slew or
  capacitance round on the routed database has not run.
