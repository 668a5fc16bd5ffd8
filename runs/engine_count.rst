Engine count
============

The specification sets ``ENGINES`` to the count from 2 to 4 whose instance
count after placement and repair (standard cells, leaving out fill, taps and
decap) comes nearest 80,000. Five engines are never used, because the links
could not feed them. We synthesized the slice at 2, 3 and 4 engines (record
Trial synthesis) and placed it at 3 and 4, with the same floorplan script,
scan insertion and repair, at 909 ps.

.. list-table::
   :header-rows: 1

   * - Engines
     - Macros
     - Synthesized standard cells
     - Placed standard cells
     - Taps
     - Distance from 80,000
     - Setup slack at placement
   * - 2
     - 8
     - 45,164
     - not placed at this RTL
     -
     -
     -
   * - 3
     - 12
     - 69,954
     - 74,477
     - 3,576
     - 5,523
     - +41.6 ps
   * - 4
     - 16
     - 91,993
     - 97,557
     - 4,512
     - 17,557
     - +35.0 ps

Each engine adds about 23,000 placed cells, most of them in the 1,024-bit
bitmap and its search (7,900 cells an engine), the 256-entry link array and
the three epoch vectors. Three engines come nearest 80,000, so ``ENGINES`` is
3 from here on: the RTL's default, the flow's and the testbench's. The slice
then has 12 macros. The clock tree, hold repair and the scan enable tree will
add some thousands of cells, which brings three engines nearer still.

The placed counts were read from the DEF of each ``3_place`` stage by counting
its components by master. Placements from RTL commit 5d1f48e, flow commit
602b1fc. The three-engine run is ``make place ENGINES=3`` in a separate build
folder; its other settings are the committed ones.
