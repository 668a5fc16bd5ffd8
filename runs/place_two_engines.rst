Placement at two engines
========================

The floorplan must serve two and three engines as well as four, so we
synthesized the slice at ``ENGINES`` = 2 and 3 in a scratch folder and ran the
stages on them unchanged. Both floorplans, power grids and scan swaps passed,
and the two-engine netlist (45,960 cells) went on through detailed placement and
the floorplan check.

Two engines make a core of 155.7 x 103.7 um, where the two macro rows of
76.2 um leave only 3.3 um between them at the north edge. The rows still fit,
but a slightly smaller netlist would not have, so the floorplan now narrows the
channels to fit the core, down to the 5.1 um that the hold buffers need, and
stops only below that. The die was also 1.480:1 against the target of 1.5:1,
near the 2% bound, because equal margins on all four sides flatten it. The side
margins now follow the aspect, and the die came out at 1.4995:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two engines
     - Four engines (same scripts)
   * - Core (um)
     - 155.7 x 103.7
     - 219.7 x 146.3
   * - Die aspect, equal margins
     - 1.480
     - 1.482
   * - Die aspect, margins by aspect
     - 1.4995
     - 1.4996
   * - Worst setup slack at SS
     - +36.8 ps
     - +35.0 ps
   * - Worst hold slack at FF
     - +14.5 ps
     - +10.5 ps
   * - Cells after repair
     - 48,740
     - 97,489

The three-engine netlist was taken only to the scan swap. The north pins of the
two-engine die lie above the macros, which is allowed because the macros block
only M1 to M4, but routing has not been tried there.
