Closure of the slice
====================

This record takes the layout of the RTL freeze (commit 056bf70) to the one that
is handed over. The RTL did not change. Three things were added to the flow: the
outline became a setting, spare cells are inserted after global placement, and
a scripted ECO stage repairs the routed database before fill. The figures come
from the layout of commit aaff129 unless a column says otherwise.

Outline
-------

The die and core were derived once from the netlist at the freeze (see the
specification, section Floorplan) and are now the settings ``DIE_AREA`` and
``CORE_AREA``. The floorplan stage prints the utilization they give, 63.11%,
and the floorplan and outline checks hold the die and core to the settings::

    PASS: die at 0.000 0.000 196.020 130.680 um, 25615.9 um2, setting 0 0 196.02 130.68
    PASS: core at 3.078 2.160 192.942 128.520 um, 23991.2 um2, setting 3.078 2.16 192.942 128.52

The floorplan, power grid, scan swap and global placement databases came out
identical to those of the freeze layout. The locked goal ``die_area_um2`` at
most 25,616 passes (25,616).

Spare cells
-----------

The spare cell stage puts 130 clusters of nine cells on a 12 um grid over each
engine and the dispatcher, between global placement and scan stitching::

    spares: engine0 box 12.1 69.3 142.9 125.2 um, grid 11 x 5, 39 clusters
    spares: engine1 box 132.6 5.5 189.7 99.6 um, grid 5 x 8, 37 clusters
    spares: engine2 box 6.4 7.7 126.3 68.3 um, grid 10 x 5, 44 clusters
    spares: dispatch box 70.9 41.3 130.5 70.8 um, grid 5 x 2, 10 clusters
    spares: 130 clusters, 1170 cells, 115.6 um2, 1.01% of the 11488.3 um2 of standard cells

The outline check counts them on the final layout (115.6 um2, 0.95% of the
final cell area). Equivalence of the final netlist with the RTL, the structure
check and the scan shift simulation all pass with the spares in place. The
flow's final report moved from +21.5 to +17.6 ps of setup slack, and the
sign-off's from +31.1 to +30.6 ps.

Post-route ECO
--------------

The first round, at commit dce21aa, repaired hold to the flow's 10 ps margin on
the flow's own extraction. It found five endpoints under the margin, all AHB
write data and ``scan_in[15]`` into the fabric-side crossing registers, and
resized their five input buffers::

    eco: hold slack from 9.4 to 10.1 ps at fast, setup slack from 17.6 to 17.6 ps ...;
    0 added, 5 resized, 0 removed and 0 moved cells, 10 nets rerouted, 0 router violations, 0 antenna violations

A whole sign-off with the release bars passed on that layout (29 passed), but
read hold at FF as +9.5 ps. Its worst path was the scan shift from
``g_engine[1].u_engine.u_blist.g_link[252].entry[6]`` to ``g_link[253]``, which
the flow timed at +10.1 ps. Both clock arrivals are about 2.3 ps later at
sign-off and the reconvergence credit is 0.2 ps larger, which leaves 0.6 ps
less. Five endpoints were under 10 ps at sign-off and 51 under 11 ps.

So the ECO got a hold margin of its own, 11 ps (commit aaff129). The second
round ran on the same routed database::

    [INFO RSZ-0046] Found 27 endpoints with hold violations.
    [INFO RSZ-0132] Resized 8 instances.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    eco: hold slack from 9.4 to 11.1 ps at fast, setup slack from 17.6 to 17.6 ps ...;
    21 added, 8 resized, 0 removed and 1 moved cells, 60 nets rerouted, 0 router violations, 0 antenna violations

All 21 hold buffers drive the scan input of a register, 19 in the bucket lists'
link arrays and one each in a tag unit and a bitmap. The resized cells are
input buffers of ``ahb_hwdata`` and ``scan_in[15]``. One more input buffer was
moved 0.108 um, which the stage reports as moved. A comparison of the routed
DEF before and after the stage found wiring changed on 38 nets and 21 new nets,
and on no other net. The detailed router needed one pass to clear one
violation. The stage takes 36 s and 2.2 GB at eight threads.

To see the other branch, the stage was run once more by hand with the
repaired database as its input and a scratch results folder. It found no
violation and wrote the input back unchanged (the two databases compare equal
byte for byte)::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    eco: nothing to repair, the routed database is written unchanged

Sign-off
--------

``make signoff-record`` on the layout of aaff129 rebuilt nothing in the flow,
ran the project's own checks, the views, equivalence and the command with
``--record``, in 48 minutes at eight threads::

    PASS  slack        42 of 42 items passed, 719 s
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS sfq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds its figures. The release bars were run on the same
layout by ``make signoff`` from a clean clone (run record Release 1.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze (056bf70)
     - Spares, first ECO (dce21aa)
     - Final (aaff129)
   * - Setup slack, func at SS
     - +31.1 ps
     - +30.6 ps
     - +30.6 ps
   * - ``fab_clk`` setup slack at SS
     -
     - +804.7 ps
     - +805.2 ps
   * - Hold slack at SS, TT, FF
     - +30.7, +17.3, +9.0 ps
     - +31.9, +17.0, +9.5 ps
     - +33.4, +18.3, +10.3 ps
   * - Hold endpoints under 10 and 11 ps at FF
     -
     - 5, 51
     - 0, 29
   * - Shift mode, setup at SS
     - +7.59 ns
     - +7.60 ns
     - +7.60 ns
   * - Core clock arrival, mean at SS and FF
     - 255.3, 154.3 ps
     - 258.3, 156.3 ps
     - 258.3, 156.3 ps
   * - Clock skew, port skew
     - 40.6, 20.5 ps
     - 36.0, 18.0 ps
     - 36.0, 18.0 ps
   * - Clock-pin slew at TT
     - 47.2 ps
     - 46.8 ps
     - 46.8 ps
   * - Power at TT (estimate)
     - 89.7 mW
     - 90.1 mW
     - 90.1 mW (macros 72.9, clock 7.4, leakage 1.6)
   * - Static IR drop (estimate)
     - 2.69%
     - 2.69%
     - 2.69% (18.8 mV), limit 3%
   * - Die, core
     - 25,616, 23,991 um2
     - 25,616, 23,991 um2
     - 25,616, 23,991 um2
   * - Placed cells, cell area
     - 74,572, 12,011.7 um2
     - 75,974, 12,162.0 um2
     - 75,995, 12,163.6 um2
   * - Wire length, vias
     - 455,635 um, 796,437
     - 456,492 um, 804,179
     - 456,500 um, 804,255
   * - DRC markers in stock rule classes
     - 35,327
     - 35,460
     - 35,460

``make check-clock`` reads core clock insertion of 257.7 to 299.5 ps at SS
(limit 380 ps) with 41.8 ps of skew, and ``make check-outline`` 66.8%
utilization with 75,995 cells.

Worst paths
-----------

The worst setup path at SS runs from engine 1's bucket granularity register to
its tag unit's start tag, at +30.6 ps::

    g_engine[1].u_engine.granularity[3]/CLK    0.2709  (launch clock, north-east tap)
    _084769_/Y (AND2x2)                        0.4101  fanout 19
    _109582_ .. _113361_ (four FAx1)           0.7107
    _120078_/Y (AO331x1)                       1.0674  arrival at tag_start[23]/D
    tag_start[23]/CLK                          1.1482  (capture, south-east tap, ICGx1 with its own tree)
    slack                                      0.0306

The 797 ps from the launch clock to the data pin, the flip-flop and 25 cells,
are the clamp start of the tag unit
(``virtual_time + (1023 << granularity)``): the decode of the shift, the add,
whose carry passes four full adders, and the start select. The launch register sits in the north-east
quarter and the tag unit in the south-east one, so the capture clock comes 32 ps
earlier than the launch clock. The next two paths are the same cone, and the
third is engine 0's virtual time into its start tag (+40.1 ps). Two endpoints
are under 40 ps and 28 under 50 ps. For more margin we would next place a copy of
the granularity register beside the tag unit, so that both clocks come from
one tap. Beyond that, registering ``1023 << granularity`` when the register is
written would take the shift out of the path, which is an RTL change.

The worst ``fab_clk`` setup path, from ``ahb_haddr[11]`` through the address
decode to ``ahb_hrdata[8]``, has +805 ps, because the AHB budget leaves 1.5 ns
of the 2.5 ns period to the block.

The worst hold paths at FF are scan shift paths in the bucket lists' link
arrays, from one entry's output to the next entry's scan input, at +10.3 ps.
From ``g_link[109].entry[2]`` to ``g_link[106].entry[0]`` of engine 0 the data
path is one flip-flop (38.1 ps) and 0.1 ps of wire. The two entries sit behind
different clock gates and leaf buffers of one branch, and the capture clock is
31 ps later.
The 8 ps hold uncertainty and the 7.6 ps hold time against 18.6 ps of
reconvergence credit leave +10.3 ps. All 29 endpoints under 11 ps are scan
inputs. The worst functional hold path is the AHB address into
``u_ahb.cfg_addr[3]`` at +11.2 ps, through one input buffer and one gate, with
7.8 ps of clock skew against it. For more margin on the scan paths we would
order each chain so that neighbours share a clock gate, since the stitcher now
orders by place alone, before adding delay cells.

Not checked, or estimates
-------------------------

* The macros' views are typical only, so every path through a macro, the power
  and the IR drop are estimates.
* The drc deck ran on 56 of 280 windows, and 35,460 markers fell in the stock
  rule classes that the kit's own blocks break too.
* lvs traced metal and vias to the cells' pins, and extracted no device.
* rtl rests 72 of 49,800 compare points on 20,000 random cycles.
* crossings searched function mode only.
* Mutants 10 and 19 survive, as in the earlier runs (see the verification
  document, section Mutants).
* The ECO stage has only repaired hold and resized buffers. A round that
  repairs setup, slew or capacitance on the routed database has not run, and
  its fall-back when the detailed router cannot clear a change is untested.
* There are no spare flip-flops.
