First whole sign-off run
========================

The first whole run of the sign-off command judged the routed three-engine
slice in both modes at SS, TT and FF. The layout came from the flow through
``6_final`` (clock tree, global and detailed routing, fill, GDS) on the RTL
and scripts of commit 1a40e50; the configuration was that of commit 80de413.
It took 32 minutes at eight cores.

What passed: lock, design, bench (twelve runs), coverage (99.6% of lines and
99.4% of branches), size, placement, macros, grid, routing (no router
violation, no open or short), drc (no marker outside the classes that stock
blocks show), lvs, corners, slack (every mode and corner), clocks,
constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +31.8 ps
   * - Hold slack, worst (func and shift at FF)
     - +9.5 ps
   * - Clock latency, mean
     - 226 ps (limit 380 ps)
   * - Clock skew
     - 44.8 ps
   * - Clock-pin slew at TT
     - 46.6 ps (limit 60 ps)
   * - Port skew
     - 27.0 ps
   * - Die
     - 196.02 x 130.68 um (25,616 um2), core 23,978 um2
   * - Placed cells, utilization
     - 75,183 cells, 66.9%
   * - Synthesized cells
     - 67,748
   * - Wire length, vias
     - 472,025 um, 810,317

What failed, and why:

- equiv, rtl, structure, crossings, gatesim on the final netlist, power and
  ir could not read the final netlist: "Cannot add cell
  `\core_clk_centre' because a signal with the same name was already
  created". The clock trunk's buffers and their output nets shared names. The
  trunk nets now carry a suffix (commit ee363fb).
- parasitics: "27 of 76529 loaded nets have no or partial parasitics
  (unrouted or open?): core_clk_centre, core_clk_east, ...", the same trunk
  nets, whose SPEF nodes read as pins of the like-named buffers. Same fix.
- electrical: "68 ports meet logic with no buffer or pad between". Every
  port now gets a buffer at placement (commit 448fbac).
- sdc: the scan ports had no budget in the configuration (commit 33bd382).
- mutants: 21 of 30 caught over all modules (85% needed), 80% in control
  logic (passes).
- record: no runs/signoff.csv yet.

Not checked here: the flow's own report after routing read -29.2 ps of hold
at FF while sign-off's read +9.5 ps on the same layout; the difference was
not traced in this run.
