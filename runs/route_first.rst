First routing of the slice
==========================

The three-engine slice (75,131 cells after repair, 12 macros) was taken by
``make finish`` from the placement through the clock tree, global and detailed
routing on M2 to M7 with pin access on M1, fill and the GDS. It meets 909 ps at
every corner in sign-off's own timing of the final layout, with no router
marker and a clean grid::

    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  electrical   13 of 13 items passed, 478 s
    PASS  slack        42 of 42 items passed, 482 s
    PASS  routing      6 of 6 items passed, 753 s
    PASS  clocks       16 of 16 items passed, 1079 s
    figures: ... setup_slack_ns=0.022998 hold_slack_ns=0.009222

Global routing ended with one gcell edge one track above the capacity that
the kit's 25% adjustment leaves, next to the pins of engine 2's tails macro,
and with no edge short of real tracks. A hundred congestion rounds did not
move it, and detailed routing closed there, so it was left.

On the four-engine layout detailed routing first stopped at about 400
markers, all at the pin columns of the two east heads macros (x = 202.4 um),
none at the west ones. Moving the core's M5 straps 3.7 um away from those pins
left 376, and taking 30 to 60% of M4 and M5 from the global routes along every
pin edge left 388, so neither the straps nor congestion was the cause. A close
picture showed vias dropped into the M4 pins wherever an M5 track runs through
the pin column, as it does at the east heads and not at the west ones; their
enclosures end 0.009 um from the macro's own M4 supply stripes. With M5 kept
out over the pin columns (0.06 um) while routing, the pins are left sideways on
M4 and the route closed in 45 s. ASAP7 has no antenna rules, and
``check_antennas`` found nothing.

The router's own timer, on its own extraction of a database read afresh, puts
the clock 70 ps earlier than OpenROAD's extraction does, and reads hold as
-29.2 ps at FF on the scan inputs. On the four-engine layout a repair on
those wires added 1,731 hold buffers. Without it, sign-off finds hold met here,
so the flow has no repair after routing and sign-off's slack is the one that
counts.

Decap was not added: only static drop is judged, which decap does not change,
and it would add leakage. Fill cells of all three threshold voltages (255,401)
fill the rows. The fakeram and fakeregfile cells stay empty in the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack at SS
     - Hold slack at FF
     - Cells
     - SLVT
     - Wall time
     - Peak memory
   * - 3_place
     - +34.8 ps
     - +10.2 ps
     - 71,510
     - 3.3%
     - 24 s
     - 1.2 GB
   * - 4_cts
     - +13.1 ps
     - +10.0 ps
     - 73,918
     - 3.0%
     - 96 s
     - 1.8 GB
   * - 5_1_grt
     - +12.8 ps
     - +10.4 ps
     - 75,131
     - 3.8%
     - 27 s
     - 1.8 GB
   * - 5_2_route (router's timer)
     - +83.9 ps
     - -29.2 ps
     - 75,131
     - 3.8%
     - 31 s
     - 1.8 GB
   * - 6_final (sign-off)
     - +23.0 ps
     - +9.2 ps
     - 75,131
     - 3.8%
     - 14 s
     - 1.5 GB

The GDS merge takes about three minutes in KLayout, the clock check ten, and
the sign-off groups above 18. Power, IR drop, DRC, LVS and equivalence of the
final netlist were not run.
