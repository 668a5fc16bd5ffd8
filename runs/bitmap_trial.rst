Bitmap trial synthesis
======================

The 1,024-bit bitmap and its circular search were built first, because the
search is the deepest logic of the engine and sits inside the fixed decision
latency. We synthesized ``sfq_bitmap`` alone with the SS LVT and RVT libraries
(0.63 V, 100 C), against one clock of 909 ps with 27 ps setup uncertainty and
5% late and early derates. Inputs that come from neighbouring registers arrive
at 80 ps, the set port at 350 ps and the clear port at 450 ps, because they
leave the list-write and commit logic late in their cycle. Registers keep their
polarity, as the equivalence check needs.

The first version searched in one stage, from the bitmap registers to the
registered candidate and its distance from ``cur``. It met 909 ps, but built
for speed it reached only 786 ps, and its latest path ran from a bitmap bit
through the group summaries, the group priority and the distance subtract. A
layout adds wire across a 1,024-bit array, so we split the search after the
group summaries (any bit set and first bit of each group, and the halves of
``cur``'s own group above and below ``cur``). That adds 214 flip-flops and
costs no area, because the logic no longer has to be sized for speed.

.. list-table::
   :header-rows: 1

   * - Version
     - Cells
     - Flip-flops
     - Area (um2)
     - Worst slack at 909 ps
     - Shortest period, built for speed
   * - One stage
     - 8,478
     - 1,046
     - 1,031.8
     - +4 ps
     - 786 ps
   * - Two stages (committed)
     - 7,908
     - 1,260
     - 1,028.3
     - +16 ps
     - 606 ps

Synthesis trades spare time for area, so the slack at 909 ps stays small in
both; the build for speed shows the margin. The committed version has 32 clock
gates, one a group, and its flip-flops take 367 um2 of the area. Its latest
path now runs from the registered ``cur`` of the second stage to the distance.

With two stages the candidate reflects the bitmap and ``cur`` of two cycles
before. The pop loop of 3 cycles still gives every choice a candidate for the
present ``cur``, and the choice bypasses the appends of the last two cycles
and of its own cycle. A unit check of 200,000 random cycles against a
reference search found no difference, and it failed on a mutant that did not
mask ``cur``.

Not checked here: hold, layout and the wires of the real floorplan, which the
slack above only estimates. Commit 585066d.
