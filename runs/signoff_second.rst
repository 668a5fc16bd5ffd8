Second whole sign-off run
=========================

The second whole run judged the routed three-engine slice in both modes at SS,
TT and FF, this time with the final netlist readable. Both the layout and the
configuration were those of commit a1ee5ec (``make ci-flow`` found every stage
current, and only the GDS was merged again). It ran with eight cores and
``--record``, and took 37 minutes.

Everything that the first run could not judge now passed its check. The nine
rows that signoff/pending held for them failed only because nothing failed
under them any more::

    FAIL  equiv        6 of 7 items passed, 455 s
            fail pending/*: nothing fails under the pending row sfq_slice:equiv: remove the row
    FAIL  power        4 of 5 items passed, 1995 s
            fail pending/*: nothing fails under the pending row sfq_slice:power: remove the row
    FAIL  ir           2 of 3 items passed, 2200 s
            note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
    SIGNOFF FAIL sfq_slice (not signed off): 18 passed; failed: gatesim, equiv, rtl, power, ir,
      parasitics, electrical, sdc, record; open: structure, crossings

The same held for gatesim, rtl, parasitics, electrical, sdc and record.
runs/signoff.csv was written by this run (``--record``). Two checks found
something new:

- structure: "17 unread inputs not listed under [[allow]]", which were
  ``ahb_htrans[0]`` and ``ahb_hwdata[31:16]``. The slave treats SEQ like NONSEQ,
  and no register is wider than 16 bits, so synthesis leaves these pins
  unconnected. They are now listed with that reason.
- crossings: "75 crossings with no [[crossing]] entry". These were the two
  reset pins into their synchronizers, each domain's released reset into the
  other's synchronizer, the request, acknowledge and busy toggles of the
  register crossing, and the held address, data and answer that those toggles
  qualify. Each group now has an entry.

With those entries, ``signoff run --only structure,crossings`` on the same
layout passed both checks (8 of 9 and 7 of 8 items, the remaining item being
the stale pending row). The rows are gone from signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (1a40e50)
     - This run (a1ee5ec)
   * - Setup slack, func at SS
     - +31.8 ps
     - +23.0 ps
   * - Hold slack, func at TT and FF
     - +9.5 ps
     - +17.0 ps and +9.2 ps
   * - Shift mode, setup at SS
     - +7.69 ns
     - +7.63 ns
   * - Core clock arrival, mean at SS, FF
     - 226 ps
     - 265.7 ps, 160.9 ps
   * - Clock skew, port skew
     - 44.8 ps, 27.0 ps
     - 36.8 ps, 20.1 ps
   * - Clock-pin slew at TT
     - 46.6 ps
     - 48.4 ps
   * - Power at TT (function workload)
     - not read
     - 90.0 mW, of which macros 72.9 mW and clock 7.3 mW (estimate)
   * - Static IR drop
     - not read
     - 2.64% (18.5 mV), limit 3%
   * - Die, core
     - 25,616 um2, 23,978 um2
     - 25,616 um2, 23,978 um2
   * - Placed cells, utilization
     - 75,183, 66.9%
     - 75,788, 67.1%
   * - Wire length, vias
     - 472,025 um, 810,317
     - 470,019 um, 807,386
   * - Coverage, lines and branches
     - 99.6%, 99.4%
     - 99.9%, 99.7%
   * - Mutants caught, all and control
     - 70%, 80%
     - 90%, 90%

Left unchecked or resting on estimates:

- The SRAM views are typical only, so paths through the macros, their power
  and the IR drop are estimates. Activity comes from a simulation without cell
  delays, so glitch power is left out.
- The drc deck ran on 56 of the die's 280 windows, and 34,744 markers fell in
  the twelve rule classes that stock blocks break too. ASAP7 has no LVS deck,
  so lvs traced metal and vias to the cells' pins and extracted no device.
- rtl rests 72 of its 49,791 compare points (bit 62 of the macros' write data)
  on 20,000 random cycles rather than a proof. equiv proved every point.
- Crossings were searched in function mode only; shift mode only shifts the
  chains.
- Five mutants survived: 10 (the AHB settling count, whose longer wait the
  interface allows), 19 and 22 (age and moved distance in the tag and list
  units) and 93 and 103 (the epoch-moved condition of the tag unit). They are
  listed in the verification document.
