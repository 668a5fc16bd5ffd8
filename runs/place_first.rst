First placement of the slice
============================

This run took the first complete netlist of the slice (four engines, 90,220
synthesized cells, 20,944 registers) through the layout flow from the floorplan
to detailed placement and repair, on the release-applied kit, at 909 ps in the
functional mode. It decided that the floorplan of the plan holds the slice at
the placement stage, with no change of the RTL, and that the flow's stages
stand as they are.

The floorplan was sized from the netlist: 13,374 um2 of cells, 1,527 um2 more
once the flops become scan flops, and 5,136 um2 of macros give a core of
218.4 x 145.8 um at 62.9%. Each engine's four macros stand along its outer edge,
and the channels between facing macros are 12 um wide, where five hold buffers
on every macro input need 4.5 um (banks) and 5.1 um (heads and tails).

Global placement, timing-driven, ended at an overflow of 0.0995 with a worst
slack of -140 ps by its own estimate. After the scan stitching, repair found
3,450 endpoints that missed setup at the slow corner and closed all of them,
mostly by changing the threshold voltage of about 14,900 cells, and put 49
hold buffers in::

    place: utilization 64.6%, 95380 cells, 7.3% of them SLVT

The worst setup path (slack +16.0 ps) ran from the dequeue unit's current
bucket through the bitmap's group decode to ``u_bitmap.upper_first_q``, through
20 cells. The hold buffers went to the macros' address pins, which need 58 ps of
hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After repair
   * - Worst setup slack at SS
     - -178 ps
     - +16.0 ps
   * - TNS at SS
     - -209,543 ps
     - 0
   * - Worst hold slack at FF
     - not repaired
     - +11.7 ps
   * - Standard cells
     - not counted
     - 95,380

Clocks were ideal, and parasitics were estimated from placement, so the clock
tree and the routed wires are still to be paid for. The shift mode was not
timed in this run, and congestion was not measured.
