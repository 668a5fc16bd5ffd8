Clock trees of the slice
========================

The clock tree stage was first tried on the four-engine placement (97,489
cells, 16 macros, 21,062 flops of which 13,460 sit behind 1,180 clock gates).
The limit is 380 ps of insertion delay at SS at every flop and macro clock pin.
All figures here are at SS with late derates and wires estimated from
placement, before timing repair, unless a row says otherwise.

The tree builder alone, run from the core_clk pin with its own settings, gave
333 to 369 ps and 1,926 buffers, most of them small RVT ones. That leaves 11 ps
for routing, so the tree was designed instead. core_clk now runs from its north
pin to a buffer at the die centre and on through an H to a tap in the middle of
each quarter, so every tap is four BUFx16f and the same length of wire from the
pin. The tree builder then builds only below the taps, with LVT buffers and
clock wires estimated on M5. fab_clk gets a root buffer at its south pin.

Two things had to be solved on the way. With the gate outputs handed to the
tree builder as roots of their own, the gated flops came 190 ps after the
others, because the register tree did not know the time behind the gates. Each
gate now gets the smallest size that drives its flops within 50 ps of slew
(measured behind a first tree), and only the gates that no size serves keep a
buffer tree, built before the register tree so that the register tree is
balanced against it. Second, macro clock pins hung on a leaf net after the
tree came 10 to 35 ps after the flops, and one regfile pair 40 ps after them
once globally routed. Each macro clock pin now sits behind a buffer of its own
before the tree, which the tree builder balances like a clock gate::

    cts-tree: core_clk at slow, insertion 271.4 to 305.0 ps (mean 289.5), skew 33.6 ps over 21086 flops and macro pins

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at SS
     - Skew
     - Buffers
     - Setup before repair
     - Hold before repair
   * - Tree builder from the pin
     - 333 to 369 ps
     - 36 ps
     - 1,926
     - -24.1 ps
     - -27.8 ps
   * - H trunk, macros hung after the tree
     - 282 to 323 ps
     - 41 ps
     - 1,565
     - -0.9 ps
     - -25.1 ps
   * - H trunk, macros behind own buffers
     - 271 to 305 ps
     - 34 ps
     - 1,574
     - +2.1 ps
     - -23.4 ps

A double width is no width of ASAP7's layer tables (0.024 um, then 0.12 um with
wide cuts), and the router wrote such clock wires as taper, so the inner clock
nets (those that reach no register or macro) keep to M5 to M7 at double spacing
only. The leaf nets keep the default rule.

The flow now runs at three engines (12 macros, 16,006 flops, 888 clock gates).
There the gates took ICGx2 312 times, ICGx3 388, ICGx4 66, ICGx5 2 and ICGx8DC
25, and 95 kept a tree of their own. The stage ended with 1,151 clock buffers
and met timing after repair::

    cts: setup WNS 0.0 ps, TNS 0.0 ps at slow; worst setup slack 13.1 ps; worst hold slack 10.0 ps at fast
    cts: core_clk at slow, insertion 283.9 to 321.8 ps (mean 298.5), skew 37.9 ps over 16024 flops and macro pins
    cts: fab_clk at slow, insertion 89.1 to 91.1 ps (mean 90.3), skew 2.0 ps over 135 flops and macro pins

The clock check measures the same on the routed and extracted final layout, at
each corner, and refuses a copy of the clock tree stage with ten buffers ahead
of one flop (563.7 ps)::

    check-clock: core_clk at slow, 16024 flop and macro clock pins, insertion 275.9 to 315.2 ps (mean 288.1), skew 39.3 ps
    check-clock: core_clk at fast, 16024 flop and macro clock pins, insertion 161.8 to 191.4 ps (mean 173.6), skew 29.6 ps
    check-clock: largest clock-pin slew 48.4 ps at typical, at g_engine[0].u_engine.u_bitmap.g_group[22].word[0]$_SDFF_PP0_/CLK

The constraints set no slew limit on clock paths, so there is no clock slew
check of our own; the check prints the worst clock-pin slew at the typical
corner against sign-off's 60 ps. The first extracted check read the trunk 40 ps
short, because its nets had the names of their buffers and SPEF nodes such as
``core_clk_west:69`` were read as pins; the nets are now named apart.
