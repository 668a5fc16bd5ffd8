Williwaw-SFQ slice integration notes
====================================

The slice ``sfq_slice`` is a hard block of three start-time fair queuing
engines behind one dispatcher, with an AHB-Lite slave for configuration. It is
placed and routed flat on ASAP7, 196.02 um wide and 130.68 um high, with
76,007 instances in its netlist, 12 of them SRAM macros. The core runs at
909 ps and the AHB slave at 2.5 ns on a clock of its own. Signals are routed on
M2 to M7 and the supply grid reaches M9, where the block's supply pins are.
The notes also cover the four-engine derivative ``sfq_slice4``, whose figures
are given in the section Four-engine derivative.

These notes are for the chip team that places the slice. The behaviour at the
ports is in the interface document (Williwaw-SFQ slice interface), and the
derivation of the budgets in the specification (Williwaw-SFQ specification,
section Timing budgets).

Every figure of ``sfq_slice`` was read from the views of the layout of commit
``aaff129``, built by ``make views``. Release 1.0 (commit ``aa34533``)
rebuilds the same views from a clean clone, with the same contents (run record
Release 1.0). These figures, and those of the four-engine derivative below,
belong to revision A (releases 1.0 and 1.1). Revision C is a new layout of each
slice (section Revision C), and its figures are in the README (section
Release 1.3).

Views
-----

``make views THREADS=4`` writes the views into ``build/views`` from the
flow's final database, ``build/pnr/6_final.odb``. Its six sessions take 52 s
in all, and none needs more than 1.2 GB. Each view is written again only when
the content of the database, the views script, the kit or the constraints
changes. The same target then checks the views and writes their SHA-256 sums
into ``sfq_slice.sha256``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - Corner
   * - Layout
     - ``sfq_slice.gds``
     - Copy of the flow's GDS, in which KLayout merged the final DEF with the
       kit's cell layouts
     - 
   * - Abstract
     - ``sfq_slice.lef``
     - Abstract of the final database, with the signal pins, the supply pins
       and the routed metal as merged obstructions
     - 
   * - Netlist
     - ``sfq_slice.v``
     - Copy of the flow's final netlist, written with the database, with fill
       and tap cells left out
     - 
   * - Parasitics
     - ``sfq_slice.spef``
     - Extraction with the kit's rules, written as SPEF (76,301 nets)
     - Every corner
   * - Timing models
     - ``sfq_slice_SS.lib``, ``sfq_slice_TT.lib``, ``sfq_slice_FF.lib``
     - Extracted timing model in function mode, one session for each corner,
       on the SPEF above
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - Constraints
     - ``sfq_slice_func.sdc``, ``sfq_slice_shift.sdc``
     - Written out after the project's constraints were read in that mode on
       the routed clock tree and the SPEF above
     - SS and FF, as the flow reads them

The kit has one set of extraction rules, so there is one SPEF, and it serves
every corner. There are no separate maximum and minimum RC corners.

Each timing model is written in a session that has read only that corner's
cell libraries and the macros' typical views. With several corners loaded, the
fast model would get the slow corner's clock-to-output and hide hold misses at
the top. The constraints for the models leave out the ports' driving cells,
because a driving cell on the clock port would be counted into every arc.

``make check-views`` repeats the check on ``build/views``. It fails when a view
is missing or empty, when a port of the netlist has no pin in the abstract,
the SPEF or a model, when the abstract has no power or ground pin, when an
output or a used input has no arc in a model, when a mode's SDC creates no
clock on a clock pin of the models, and when a model's clock-to-output is not
below that of the next slower corner. ``make check-views-cases`` shows it
refusing four damaged copies: an empty SPEF, an abstract without
``enq_valid``, a fast model without arcs and a fast model of the slow corner.

Ports and budgets
-----------------

The SDC budgets count from the mean clock arrival at the block's registers.
In the SDC views this appears as ``-reference_pin`` on the clock pin of the
register nearest that mean, so a top that times the block flat gets the
budgets that the block was closed to. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF. Delays are in ps, and
every minimum input and output delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer
     - Clock
     - Input delay, max
     - Output delay, max
   * - Enqueue link
     - ``enq_valid``, ``enq_data[25:0]`` in, ``enq_ready`` out
     - West, M4
     - ``core_clk``
     - 360
     - 360
   * - Credit link
     - ``crd_valid``, ``crd_engine[2:0]`` in, ``crd_ready`` out
     - East, M4
     - ``core_clk``
     - 455
     - 455
   * - Decision link
     - ``dec_ready`` in, ``dec_valid``, ``dec_engine[2:0]``,
       ``dec_queue[7:0]`` out
     - East, M4
     - ``core_clk``
     - 455
     - 455
   * - AHB-Lite slave
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready`` in, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata[31:0]`` out
     - South, M5
     - ``fab_clk``
     - 1000
     - 1000
   * - Scan, chains 0 to 14
     - ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - North, M5
     - ``core_clk``
     - 181 in function, 2000 in shift
     - 181 in function, 2000 in shift
   * - Scan, chain 15
     - ``scan_in[15]`` in, ``scan_out[15]`` out
     - North, M5
     - ``fab_clk``
     - 500 in function, 2000 in shift
     - 500 in function, 2000 in shift
   * - Scan enable
     - ``scan_en`` in
     - North, M5
     - 
     - Held at 0 in function, 1 in shift
     - 
   * - Core clock and reset
     - ``core_clk``, ``core_rst_n`` in
     - North, M5
     - 
     - 
     - 
   * - Fabric clock and reset
     - ``fab_clk``, ``fab_rst_n`` in
     - South, M5
     - 
     - 
     - 

Each signal pin is a 24 nm by 84 nm shape on the block's edge.
``ahb_htrans[0]`` and ``ahb_hwdata[31:16]`` drive nothing inside the block,
because the slave needs only ``HTRANS[1]`` and no register is wider than 16
bits, so they have no arcs in the models. They are still pins of the
abstract, and the top can connect them to the bus as usual.

Timing models
-------------

The models are written in function mode. Their arcs count from the clock edge
at the block's clock pin, so they contain the block's own insertion delay.
This is why the inputs need long hold times and the outputs come late. A top
that clocks the neighbouring registers at about that insertion delay, as the
budgets assume, sees the budgets as the SDC states them.

The arcs carry no on-chip variation derate. The block is closed with 0.95
early and 1.05 late on cells and wires (0.90 and 1.10 on the macros), and the
top should put its own derate on the slice's instance. In the TT model, for
example, ``enq_ready`` leaves 424.9 ps after the clock pin (no clock
transition, 4 fF).

The table gives the worst figure over each group's bits, read from the models
at 20 ps on clock and data and at the 4 fF load. Setup and hold are the
models' constraints at the input, and clock-to-output gives the latest and the
earliest arc.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Figure (ps)
     - SS
     - TT
     - FF
   * - ``enq_valid``, ``enq_data``
     - ``core_clk``
     - Setup, hold
     - 111.5, 145.7
     - 56.2, 120.6
     - 30.2, 106.4
   * - ``enq_ready``
     - ``core_clk``
     - Clock to output, latest and earliest
     - 605.0, 483.6
     - 430.2, 347.9
     - 331.6, 269.1
   * - ``crd_valid``, ``crd_engine``
     - ``core_clk``
     - Setup, hold
     - 24.8, 163.5
     - -0.8, 129.3
     - -12.1, 110.8
   * - ``crd_ready``
     - ``core_clk``
     - Clock to output, latest and earliest
     - 567.0, 454.0
     - 412.2, 328.2
     - 324.8, 254.7
   * - ``dec_ready``
     - ``core_clk``
     - Setup, hold
     - 20.9, 175.9
     - 2.3, 135.5
     - -3.9, 114.1
   * - ``dec_valid``, ``dec_engine``, ``dec_queue``
     - ``core_clk``
     - Clock to output, latest and earliest
     - 569.6, 438.7
     - 414.2, 315.7
     - 326.3, 244.0
   * - AHB inputs
     - ``fab_clk``
     - Setup, hold
     - 538.7, 24.0
     - 344.5, 24.8
     - 240.2, 22.4
   * - AHB outputs
     - ``fab_clk``
     - Clock to output, latest and earliest
     - 458.6, 207.0
     - 309.6, 146.2
     - 225.9, 111.3
   * - ``scan_in[14:0]``
     - ``core_clk``
     - Setup, hold
     - 49.6, 170.1
     - 14.1, 130.7
     - -11.0, 112.7
   * - ``scan_out[14:0]``
     - ``core_clk``
     - Clock to output, latest and earliest
     - 620.7, 428.7
     - 436.5, 307.7
     - 334.5, 237.8
   * - ``scan_in[15]``
     - ``fab_clk``
     - Setup, hold
     - 60.7, 12.7
     - 34.6, 13.4
     - 16.7, 14.0
   * - ``scan_out[15]``
     - ``fab_clk``
     - Clock to output, latest and earliest
     - 381.0, 361.3
     - 259.8, 247.6
     - 190.9, 182.5

The models were written without driving cells, so only the top's own drivers
count. The pins load the top with at most 5.5 fF on signals and 2.5 to 3.0 fF
on the clocks. The exception is ``scan_en`` with up to 34.2 fF, of which
31.9 fF is the block's own wire to the four buffers at the root of its tree.

Clocks and resets
-----------------

``core_clk`` enters at the north edge and ``fab_clk`` at the south edge. The
two are asynchronous, and they meet only in the block's own crossing, whose
bounds are inside the SDC. Neither clock needs a relation to the other at the
top.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, function and shift
     - Uncertainty, setup and hold
     - Insertion in the models, SS
     - TT
     - FF
     - Minimum period in the models, SS, TT, FF
   * - ``core_clk``
     - 909 ps, 10 ns
     - 27 ps, 8 ps
     - 227.5 to 280.2 ps
     - 171.1 to 210.9 ps
     - 138.9 to 173.4 ps
     - 891.4, 681.6, 590.5 ps
   * - ``fab_clk``
     - 2.5 ns, 10 ns
     - 75 ps, 8 ps
     - 74.0 to 79.8 ps
     - 57.2 to 62.4 ps
     - 47.6 to 52.4 ps
     - 750.7, 522.4, 395.3 ps

The insertion is the models' shortest and longest clock tree path for a rising
edge at 20 ps, without derate. The minimum period is the block's own, with its
derates and uncertainty, so at SS the core has 17.6 ps to spare at 909 ps.
The top's tree should reach the neighbours of each link at about the core
clock's insertion, so that the budgets above hold.

``core_rst_n`` (north) and ``fab_rst_n`` (south) are active low, asserted
asynchronously and released through synchronizers inside the block. The SDC
bounds each by one period of its clock from the pin and gives it no hold
check. In the models each reset shows as a setup arc to its clock and as
combinational arcs to the outputs that it drives directly. ``core_rst_n``
forces ``enq_ready``, ``crd_ready`` and ``dec_valid`` low (195.8 to 218.7 ps
at SS). ``fab_rst_n`` holds ``ahb_hreadyout`` at 1 while it is low and forces
it to 0 from its release until the synchronized reset follows (161.4 ps at
SS), as the interface document gives (section Resets). Each reset must be held
low for at least 8 ns.

After a fabric reset the AHB slave takes its first address phase at the third
``fab_clk`` edge after ``fab_rst_n`` rises. On a bus where another slave
drives ``HREADY``, the top must not address the slice before the second edge
(interface document, section Resets).

Supply
------

``VDD`` and ``VSS`` are pins on M9, nine straps each, 1.6 um wide at a
21.6 um pitch. Each ``VSS`` strap lies 1.0 um west of a ``VDD`` strap, and
all run north to south from 2.151 um to 128.529 um. The supply is fed at
these M9 pins, so the top must connect every strap. Below them the grid has M8 straps of the same width and pitch, M7 at
10.8 um, M6 and M5 at 5.4 um, and rails on M1 and M2 along the rows. The
macros' M4 supply pins are crossed by M5 straps at 2.16 um. The abstract
obstructs M8 and M9 only at the grid's straps, so the top may route over the
block on those layers between them.

Scan
----

The block has 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
shift on ``core_clk`` and chain 15 on ``fab_clk``. In shift mode ``scan_en``
is 1 and both clocks run at 10 ns. The scan flip-flop has only an inverted
output, so a chain may invert, and the reset synchronizers are on no chain.
In function mode ``scan_en`` must be held at 0, and the scan ports keep a
fifth of their clock's period (181 ps on the core chains, 500 ps on chain 15).

There is no shift-mode model. The scan inputs and outputs have arcs in the
function models, because the scan flip-flop's checks on its scan input do not
depend on ``scan_en``, so those arcs also hold in shift. ``scan_en`` itself
has no arc, because it is a constant in each mode. Inside the block it drives
a buffer tree.

Memories
--------

Each engine has two ``fakeram7_128x64`` banks for its queue state and two
``fakeregfile_128x64`` files for its bucket heads and tails, 12 macros in
all, as the memory release note (Williwaw-SFQ memory release) describes. The
kit has typical views only for them, so every corner reads the typical view,
and the SDC derates the macros by 10% at every corner.

Every figure that rests on a macro's timing is therefore an estimate, such as
the minimum periods above and the block's internal slack. No port arc passes
through a macro. The only paths from a port to a macro pin are the clock's,
and no macro pin reaches an output, so the port figures do not rest on the
macros' views.

The kit's macro layouts are empty, so the GDS holds the macros as empty cells
at their places. The real memories must be merged into it before DRC and LVS
of the chip.

Spare cells
-----------

The netlist holds 1,170 spare cells for later metal-only changes, in 130
clusters of nine. A cluster has one cell for each of the eight gate functions
that the netlist uses most, each in the drive that the netlist uses most for
it, and a tie cell that holds every input of the cluster low. All are ASAP7
RVT cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Name suffix
   * - ``INVx1_ASAP7_75t_R``
     - ``INV``
   * - ``OA211x2_ASAP7_75t_R``
     - ``OA211``
   * - ``AO21x1_ASAP7_75t_R``
     - ``AO21``
   * - ``AO32x1_ASAP7_75t_R``
     - ``AO32``
   * - ``OA331x1_ASAP7_75t_R``
     - ``OA331``
   * - ``AND2x2_ASAP7_75t_R``
     - ``AND2``
   * - ``OA332x1_ASAP7_75t_R``
     - ``OA332``
   * - ``OR2x2_ASAP7_75t_R``
     - ``OR2``
   * - ``TIELOx1_ASAP7_75t_R``
     - ``tie``

The clusters were placed after global placement, on a 12 um grid
over each engine and over the dispatcher. Each grid spans the box that holds
the middle 90% of the unit's registers, and grid points on a macro or within
its 1 um halo were skipped.

.. list-table::
   :header-rows: 1

   * - Unit
     - Grid, columns by rows
     - Clusters
   * - Engine 0
     - 11 by 5
     - 39
   * - Engine 1
     - 5 by 8
     - 37
   * - Engine 2
     - 10 by 5
     - 44
   * - Dispatcher
     - 5 by 2
     - 10

Together the spares take 115.6 um2, which is 1.01% of the 11,488.3 um2 of
standard cells in the placed netlist before they were added. An instance is
named ``spare_<unit>_<row>_<column>_<suffix>``, where the unit is
``engine0``, ``engine1``, ``engine2`` or ``dispatch`` (for example
``spare_dispatch_0_0_AO21`` or ``spare_engine1_2_3_tie``). The tie cell of a
cluster drives the net ``spare_<unit>_<row>_<column>_low``. The cells and
their tie nets are dont_touch, and the outputs of the spare gates are left
unconnected. Since the spares are instances of ``sfq_slice.v``, a metal-only
change at the top can connect to them by name. There are no spare
flip-flops.

The final layout has already been through a post-route ECO stage, which
repaired hold to 11 ps at FF on the flow's own extraction. It added 21 hold
buffers on scan inputs of registers and resized eight input buffers (seven on
``ahb_hwdata`` and the one on ``scan_in[15]``). The views were written after
that stage.

Revision B
----------

Revision B (the interface document, section Revision history) is a metal-only
change of both slices' released layouts: a few existing nets are rewired and a
few spare gates joined in, with no cell added, moved or resized (run record
runs/eco_revision_b.rst). Its hand-off sets are built at its release commits,
``ceba4ee`` for ``sfq_slice`` and ``ed88728`` for ``sfq_slice4``, where
``make views`` writes them in ``build/eco_b/views`` and
``build/sfq_slice4/eco_b/views``. Against release 1.0's set, read by SHA-256:

* the SDC views keep every constraint; on the three-engine slice they are
  unchanged, and on the four-engine slice only the reference pin of the port
  budgets differs (``u_bitmap.g_group[18].word[2]`` of engine 2 in place of
  ``word[1]``); the constraints take the register nearest the mean clock
  arrival, and the ECO's new extraction most likely tipped that choice to
  the neighbouring register of the same group;
* the abstract LEF keeps its size, pins and pin shapes; only obstruction
  rectangles on the routing layers move where the patch's wires lie (every
  line that differs is a RECT of an obstruction, in both slices);
* the netlist, SPEF and GDS change with the patch;
* the timing models change in the arcs whose paths the patch touches, since
  the block's inside is retimed.

The software-visible difference is ``ID[7:4]`` (1 in revision B) and the
calendar rule of the interface document. Revision B of both slices is signed
off as release 1.2 (runs/release_1_2.rst).

Revision C
----------

Revision C (the interface document, section Revision history) changes the AHB
slave after a fabric reset, the decision merge and the start tag. It is laid
out anew from its RTL for each slice, not patched onto an earlier layout.
``make views`` writes its hand-off sets into ``build/views`` (three engines)
and ``build/sfq_slice4/views`` (four engines), in the files and by the checks
given under Views and Four-engine derivative. Its ports, clocks, budgets and
modes are those described in these notes, and ``ID[7:4]`` reads 2. The
enqueue event's ``new`` flag, ``enq_data[0]``, drives nothing inside the block
in revision C, like ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``. It stays a
pin, and the top can connect it as usual.

The slice's supply grid in revision C has the derivative's M8 and M9 pitch of
10.8 um, so that the static drop stays within 3% at SS (specification, section
Power grid). Its M9 supply pins are 17 ``VDD`` straps, at x 9.678 um to
182.478 um, and 18 ``VSS`` straps, at x 7.078 um to 190.678 um, 1.6 um wide
and running from y 2.151 um to 128.529 um. Each ``VSS`` strap but the last
lies 1.0 um west of a ``VDD`` strap. The top must connect every strap. The
derivative's supply pins are as given in its section.

Four-engine derivative
----------------------

``sfq_slice4`` is a top that holds the same slice, built with four engines,
as its instance ``u_slice``. It has the ports, clocks and modes of
``sfq_slice``, and its constraints differ only in the ``u_slice.`` prefix of
the crossing's cells. The budgets, periods, uncertainties, reset rules and scan
protocol given above therefore apply to it unchanged. It is placed and routed
as a block of its own, and this section gives its figures next to those of the
slice.

Every figure in this section was read from the views of the derivative's
release 1.1 layout, that of commit ``17fff69``, built by ``make views``. These
views are in ``build/sfq_slice4/views``, written from
``build/sfq_slice4/pnr/6_final.odb``. The clock check, the spare cells, the
chain order and the ECO figures are from the flow's reports on the same
layout. The figures of ``sfq_slice`` that appear here for the first time (pin
spans, strap centres and chain lengths) were read from its release 1.0 views.
The views that the release 1.1 sign-off built from a clean clone of commit
``cb40620`` have the same SHA-256 sums, except the GDS, which differs only in
the date fields of its headers (runs/release_1_1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sfq_slice``
     - ``sfq_slice4``
   * - Outline
     - 196.02 um by 130.68 um
     - 225.18 um by 150.12 um
   * - Instances in the netlist
     - 76,007
     - 99,550
   * - SRAM macros among them
     - 12
     - 16
   * - Nets in the SPEF
     - 76,301
     - 100,044
   * - Signal routing, supply pins
     - M2 to M7, M9
     - M2 to M7, M9

Views
~~~~~

``make views`` writes the views of the derivative into
``build/sfq_slice4/views`` together with those of the slice, and
``make slice-views-slice4`` writes them alone. They are made in the same six
sessions and in the same way as the slice's views, and the same check passes on
them. The files are ``sfq_slice4.gds``, ``sfq_slice4.lef``, ``sfq_slice4.v``,
``sfq_slice4.spef``, ``sfq_slice4_SS.lib``, ``sfq_slice4_TT.lib``,
``sfq_slice4_FF.lib``, ``sfq_slice4_func.sdc`` and ``sfq_slice4_shift.sdc``, at
the same corners, and their SHA-256 sums are in ``sfq_slice4.sha256``.
``make check-views-cases-slice4`` refuses the same four damaged copies.

For the derivative the six sessions took 81 s in all, and none needed more than
1.4 GB. Their logs do not record the thread count, so this time cannot be
compared exactly with the 52 s of the slice at four threads.

Ports
~~~~~

Every port keeps its edge, its layer and its 24 nm by 84 nm shape. Only the
pins' positions along the edges differ. The table gives the centres of the
outermost pins of each interface, as y on the west and east edges and as x on
the north and south edges.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge, layer
     - ``sfq_slice`` (um)
     - ``sfq_slice4`` (um)
   * - Enqueue link
     - West, M4
     - 64.332 to 66.924
     - 63.084 to 86.988
   * - Credit link
     - East, M4
     - 63.564 to 64.524
     - 76.812 to 77.868
   * - Decision link
     - East, M4
     - 60.972 to 64.620
     - 77.388 to 82.572
   * - AHB-Lite slave
     - South, M5
     - 78.060 to 117.996
     - 92.652 to 132.588
   * - Scan (``scan_in``, ``scan_out``, ``scan_en``)
     - North, M5
     - 82.188 to 113.964
     - 96.684 to 128.556
   * - Core clock and reset
     - North, M5
     - 97.068 to 98.988
     - 111.660 to 112.428
   * - Fabric clock and reset
     - South, M5
     - 97.068 to 97.164
     - 112.140 to 113.580

On the east edge of the derivative the two links overlap, because ``dec_valid``
(77.388 um) sits between ``crd_valid`` and ``crd_engine[0]``. As in the slice,
``ahb_htrans[0]`` and ``ahb_hwdata[31:16]`` drive nothing and have no arcs.

Timing models
~~~~~~~~~~~~~

The models of the derivative were read by the same method as those of the
slice, at 20 ps on clock and data and at the 4 fF load, with the worst figure
over the bits of each group. In the TT model, for example, ``enq_ready`` leaves
442.0 ps after the clock pin (no clock transition, 4 fF), against 424.9 ps in
the slice.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Figure (ps)
     - SS
     - TT
     - FF
   * - ``enq_valid``, ``enq_data``
     - ``core_clk``
     - Setup, hold
     - 132.8, 176.7
     - 72.6, 141.9
     - 42.5, 121.3
   * - ``enq_ready``
     - ``core_clk``
     - Clock to output, latest and earliest
     - 625.3, 431.8
     - 447.2, 315.5
     - 348.5, 247.8
   * - ``crd_valid``, ``crd_engine``
     - ``core_clk``
     - Setup, hold
     - 7.7, 164.0
     - -17.7, 134.1
     - -26.0, 118.8
   * - ``crd_ready``
     - ``core_clk``
     - Clock to output, latest and earliest
     - 525.1, 423.2
     - 387.1, 311.0
     - 310.3, 246.3
   * - ``dec_ready``
     - ``core_clk``
     - Setup, hold
     - 4.2, 190.8
     - -9.2, 147.8
     - -13.2, 125.6
   * - ``dec_valid``, ``dec_engine``, ``dec_queue``
     - ``core_clk``
     - Clock to output, latest and earliest
     - 521.1, 415.6
     - 384.1, 305.5
     - 308.1, 241.9
   * - AHB inputs
     - ``fab_clk``
     - Setup, hold
     - 458.6, 33.3
     - 295.0, 34.8
     - 206.7, 32.8
   * - AHB outputs
     - ``fab_clk``
     - Clock to output, latest and earliest
     - 486.9, 232.5
     - 332.5, 166.5
     - 246.9, 128.3
   * - ``scan_in[14:0]``
     - ``core_clk``
     - Setup, hold
     - 70.8, 190.0
     - 24.8, 147.0
     - -2.1, 124.7
   * - ``scan_out[14:0]``
     - ``core_clk``
     - Clock to output, latest and earliest
     - 678.0, 465.5
     - 471.2, 339.9
     - 353.4, 264.8
   * - ``scan_in[15]``
     - ``fab_clk``
     - Setup, hold
     - 44.3, 23.1
     - 20.3, 25.7
     - 5.2, 28.6
   * - ``scan_out[15]``
     - ``fab_clk``
     - Clock to output, latest and earliest
     - 371.8, 346.8
     - 259.3, 245.2
     - 195.4, 186.8

The pins load the top with at most 7.5 fF on signals (``dec_ready``) and 2.5 to
3.1 fF on the clocks. ``scan_en`` loads it with up to 41.0 fF, of which 38.7 fF
is the block's own wire to the four buffers at the root of its tree.

Clocks and resets
~~~~~~~~~~~~~~~~~

The insertion and the minimum period are read from the models as for the slice,
without derate for the insertion and with the block's derates and uncertainty
for the period.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, ``sfq_slice`` (ps)
     - Insertion, ``sfq_slice4`` (ps)
     - Minimum period, ``sfq_slice`` (ps)
     - Minimum period, ``sfq_slice4`` (ps)
   * - ``core_clk``
     - SS
     - 227.5 to 280.2
     - 234.8 to 301.0
     - 891.4
     - 885.4
   * - ``core_clk``
     - TT
     - 171.1 to 210.9
     - 176.1 to 225.2
     - 681.6
     - 685.6
   * - ``core_clk``
     - FF
     - 138.9 to 173.4
     - 143.0 to 183.5
     - 590.5
     - 596.7
   * - ``fab_clk``
     - SS
     - 74.0 to 79.8
     - 99.6 to 106.4
     - 750.7
     - 835.3
   * - ``fab_clk``
     - TT
     - 57.2 to 62.4
     - 76.9 to 82.6
     - 522.4
     - 579.3
   * - ``fab_clk``
     - FF
     - 47.6 to 52.4
     - 63.5 to 68.9
     - 395.3
     - 436.1

At SS the core of the derivative has 23.6 ps to spare at 909 ps.
``make check-clock``, which times the final layout on the flow's own extraction
with the block's derates, finds the 21,310 flop and macro clock pins of
``core_clk`` at 269.7 to 321.5 ps at SS (mean 295.4 ps, skew 51.8 ps) and the
135 of ``fab_clk`` at 115.2 to 116.9 ps. The top's tree should reach the
neighbours of each link at about the core clock insertion of the derivative.

The resets keep their arcs to the same outputs. At SS ``core_rst_n`` reaches
``enq_ready``, ``crd_ready`` and ``dec_valid`` in 142.9 to 215.5 ps, and
``fab_rst_n`` reaches ``ahb_hreadyout`` in 202.7 ps.

Supply
~~~~~~

The M9 straps of the derivative are twice as dense as in the slice, and M8
again has straps of the same width and pitch as M9. The grid below M8 is the
same in both blocks, as are the 1.0 um gap between each ``VSS`` strap and the
``VDD`` strap east of it and the obstructions on M8 and M9, which cover only
the straps. The top must connect every strap.

.. list-table::
   :header-rows: 1

   * - M9 supply pins
     - ``sfq_slice``
     - ``sfq_slice4``
   * - Straps of each rail
     - 9
     - 20
   * - Width, pitch
     - 1.6 um, 21.6 um
     - 1.6 um, 10.8 um
   * - ``VDD`` strap centres, x
     - 9.678 um to 182.478 um
     - 9.624 um to 214.824 um
   * - Extent, y
     - 2.151 um to 128.529 um
     - 2.151 um to 147.969 um

Scan
~~~~

Both blocks have 16 chains with the same ports and clocks. In the derivative
the chains keep flops that share a clock net (the output of a clock gate, or
the ungated clock) next to each other, so that few shift paths cross from one
clock gate to another, where the skew would take hold buffers. There, 20,038
of the 21,401 neighbour pairs share a clock net. ``scan_en`` drives four
``BUFx4_ASAP7_75t_R`` buffers at the root of its tree in both blocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - ``sfq_slice``
     - ``sfq_slice4``
   * - 0 to 14
     - ``core_clk``
     - 1,067 flops, 1,068 on chains 2 and 8 (16,007 in all)
     - 1,419 flops, 1,418 on chain 12 (21,284 in all)
   * - 15
     - ``fab_clk``
     - 133 flops
     - 133 flops

Memories
~~~~~~~~

Each of the four engines has the same four macros as in the slice, 16 in all.
The instances are listed below for each engine e from 0 to 3. They have the
same typical-only views and the same 10% derate as in the slice, and the GDS
again holds them without layouts, so the real memories must be merged before
DRC and LVS of the chip.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Count
   * - ``fakeram7_128x64``
     - ``u_slice.g_engine[e].u_engine.u_qstate.u_bank0.u_ram``,
       ``u_slice.g_engine[e].u_engine.u_qstate.u_bank1.u_ram``
     - 8
   * - ``fakeregfile_128x64``
     - ``u_slice.g_engine[e].u_engine.u_blist.u_heads.u_ram``,
       ``u_slice.g_engine[e].u_engine.u_blist.u_tails.u_ram``
     - 8

Spare cells
~~~~~~~~~~~

The clusters of the derivative have the same nine cells as in the slice, and
they were placed on the same 12 um grid over each engine and the dispatcher.
The area is compared with that of the standard cells in the placed netlist
before the spares were added. The instances stand at the top of
``sfq_slice4.v``, not under ``u_slice``, and their names take ``engine3`` as a
fifth unit (for example ``spare_engine3_0_0_AND2``).

.. list-table::
   :header-rows: 1

   * - Unit
     - ``sfq_slice``, grid and clusters
     - ``sfq_slice4``, grid and clusters
   * - Engine 0
     - 11 by 5, 39
     - 8 by 6, 40
   * - Engine 1
     - 5 by 8, 37
     - 8 by 5, 32
   * - Engine 2
     - 10 by 5, 44
     - 8 by 6, 39
   * - Engine 3
     - None
     - 8 by 6, 40
   * - Dispatcher
     - 5 by 2, 10
     - 7 by 2, 14
   * - All units
     - 130 clusters, 1,170 cells
     - 165 clusters, 1,485 cells
   * - Area of the spares
     - 115.6 um2, 1.01% of 11,488.3 um2
     - 146.7 um2, 0.96% of 15,299.1 um2

The final layout of the derivative has also been through the post-route ECO
stage on the flow's extraction, and its views were written after it.

.. list-table::
   :header-rows: 1

   * - Post-route ECO
     - ``sfq_slice``
     - ``sfq_slice4``
   * - Hold slack at FF afterwards
     - 11 ps
     - 11.5 ps, from 5.9 ps
   * - Hold buffers added on scan inputs of registers
     - 21
     - 5, one of them after the input buffer of ``scan_in[15]``
   * - Input buffers resized
     - 8
     - None

The views of the derivative leave out the same data as those of the slice,
listed below.

What the views leave out
------------------------

* On-chip variation derates. The top applies its own, as described under
  Timing models.
* Exceptions with ``-through`` or ``-to``. The models are written without
  them, so a model may be tighter than the block. In this block they bound
  only the internal crossing, so no port arc is affected.
* A shift-mode model, and any power or leakage data in the models.
* Separate RC corners. The SPEF is the one extraction of the kit's only rules.
* The macros' layouts, as described under Memories.
* Fill and tap cells, which only the GDS holds.
* Antenna data in the abstract. ASAP7 has no antenna rules.

The abstract also lists the threshold-voltage implant layers among its
obstructions. The constraint views name internal register pins in their
``-reference_pin`` options, so they apply only where the block's netlist is
read, as in flat timing.
