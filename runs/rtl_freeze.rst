RTL freeze and the first passing sign-off
=========================================

The RTL is frozen at commit 0b2d9a8. That covers rtl/, models/ and the design
description with ``ENGINES`` = 3. From here on an RTL change needs a reason
from a report, a review or a failing test, and the reason goes into its commit
message and its run record.

Last RTL change
---------------

The bench was sharpened to kill the mutants that the second whole run left
(see the verification document, section Mutants), and it was given the three
outcomes that the interface had settled. One of them failed on every engine.
An enqueue event taken in the cycle in which the decision of its queue commits
must be dropped as a duplicate, but the engine filed it::

    CHECK FAILED errors: engine 0 offset 0x010 read  0x2, reference:  0x3

The duplicate test read the backlog bit one cycle after the take, and by then
the commit had cleared it. Commit 0b2d9a8 registers the match of the take
against the commit together with the event. That adds one flop and an 8-bit
compare in each engine, and all twelve bench runs pass.

Sign-off on the frozen RTL
--------------------------

Synthesis and the flow ran again from the new RTL. The flow's final report
read setup +21.5 ps and hold +9.2 ps, with no router violation. Then one whole
``signoff run`` judged the layout of commit 056bf70 in both modes at SS, TT
and FF, with eight cores and ``--record``. It took 41 minutes::

    PASS  slack        42 of 42 items passed, 861 s
    PASS  ir           2 of 2 items passed, 2197 s
    PASS  mutants      2 of 2 items passed, 2450 s
    SIGNOFF PASS sfq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds that run's figures, as written by ``--record``.

``make signoff`` was then run from a clean clone of commit b88d7b0, with an
empty home folder. It rebuilt the kit, synthesis and every layout stage, ran
the project's own checks, the views and equivalence, and then ran the command,
all in 49 minutes at eight threads. It ended in ``SIGNOFF PASS sfq_slice: 28
passed``, with the same figures as the run above (setup +31.1 ps, hold
+9.0 ps, IR drop 2.69%, 74,572 placed cells), so the layout rebuilds exactly
from the committed files. lock was not applicable in the clone, which has no
lock folder beside it.

Before the fix, ``make signoff`` was run once from a clean clone of commit
afd7307 with an empty home folder. It rebuilt the kit, synthesis and every
layout stage, ran the project's own checks and equivalence, and then ran the
command. It took 62 minutes and ended in ``SIGNOFF PASS sfq_slice: 28
passed``. The clone had no lock folder beside it, so lock was not applicable
there. In the main checkout lock passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (a1ee5ec)
     - Frozen RTL (056bf70)
   * - Setup slack, func at SS
     - +23.0 ps
     - +31.1 ps
   * - Hold slack at SS, TT, FF
     - +32.7, +17.0, +9.2 ps
     - +30.7, +17.3, +9.0 ps
   * - Shift mode, setup at SS
     - +7.63 ns
     - +7.59 ns
   * - Core clock arrival, mean at SS and FF
     - 265.7, 160.9 ps
     - 255.3, 154.3 ps
   * - Clock skew, port skew
     - 36.8, 20.1 ps
     - 40.6, 20.5 ps
   * - Clock-pin slew at TT
     - 48.4 ps
     - 47.2 ps
   * - Power at TT (estimate)
     - 90.0 mW
     - 89.7 mW (macros 72.9, clock 7.0, leakage 1.6)
   * - Static IR drop (estimate)
     - 2.64%
     - 2.69% (18.8 mV), limit 3%
   * - Die, core (sign-off)
     - 25,616, 23,978 um2
     - 25,616, 23,991 um2
   * - Synthesized cells, placed cells
     - 67,748, 75,788
     - 67,978, 74,572
   * - Wire length, vias
     - 470,019 um, 807,386
     - 455,635 um, 796,437
   * - Coverage, lines and branches
     - 99.9%, 99.7%
     - 99.9%, 99.7%
   * - Mutants caught, all and control
     - 90%, 90%
     - 93.3%, 100%

The frozen outline is a die of 196.02 by 130.68 um (die_area_um2 25,616) and a
core of 189.864 by 126.360 um (core_area_um2 23,991). By the project's own
count (``make check-outline``) the 74,572 standard cells cover 12,011.7 um2
and the 12 macros 3,852.3 um2, which is 66.1% of the core. The SLVT share is
3.7% (``make check-vt``). ``make check-clock`` read core clock insertion of
253.6 to 297.7 ps at SS (limit 380 ps), with 44.0 ps of skew, and 49.7 ps of
clock-pin slew at TT. That is at commit 0d8b7df, where the check runs in the
layout tool. OpenROAD's extraction had read 254.9 to 300.4 ps and 47.2 ps.

Left unchecked or resting on estimates, as in the earlier runs: the macros'
views are typical only, so their paths, power and the IR drop are estimates.
The drc deck ran on 56 of 280 windows, and 35,327 markers fell in the twelve
rule classes that stock blocks break too. lvs extracts no device on ASAP7. rtl
rests 72 of 49,800 compare points on random cycles, and crossings searched
function mode only. Two mutants survive (10 and 19). Neither changes anything
that the interface states, and the verification document gives the reasons.
