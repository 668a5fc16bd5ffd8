Revision B: metal-only ECO of releases 1.0 and 1.1
==================================================

Revision B changes one rule of the engine and adds a revision field to the
slice's ``ID`` register, on the released layouts of both slices, by metal
alone. This record gives the reason for the RTL change after freeze, the start
databases, the patch, its route and the proof that only metal changed, and the
timing that it reaches, which misses setup on one engine of the three-engine
slice and on every engine of the four-engine one.

Why the RTL changed after freeze
--------------------------------

A reading of the RTL against the interface document found that the engine
counted its calendar as busy while any event was in its read cycle,
``calendar_empty = !backlog_any && !read_valid``. An event of length 0 is in
that cycle too, though it is never filed. So on an empty engine, in the cycle
after it takes such an event, ``STATUS.CALENDAR_EMPTY`` read 0 and a
``GRANULARITY`` write completed with ERROR, where the interface document gives
1 and OKAY. The bench accepted either answer in that window, so no run saw
it. The interface document is the contract with software, so it stands.
Revision B computes ``!backlog_any && !(read_valid && !drop_zero)``: an event
of length 1 or more still refuses the write in its read cycle, because the
write would race its quantization, and one of length 0 does not. The slice's
``ID[7:4]`` carries the revision (0 for A, 1 for B). The change is the patch
``eco/revision_b.patch``, which make applies to a copy of the frozen RTL and
bench in each slice's build folder (``build/revision_b``, ``build/sfq_slice4/revision_b``); ``rtl/`` stays as released.

A form that also let a duplicate leave the calendar empty,
``!(read_valid && !drop_zero && !drop_duplicate)``, was tried first. It brings
the queue's backlog lookup (a 256-to-1 select) into the path, and its patch
missed setup by 235.1 ps on the three-engine slice, so the plain form was kept.
A duplicate taken in its queue's commit cycle with no other queue backlogged
therefore still refuses the write for one cycle, as the interface document now
says (section Where requests meet).

The failing test came first. The errors run opens with calendar rounds on
every engine (verification document, section Calendar in an event's read
cycle). Built with revision A's RTL and the new bench, the three-engine errors
run failed on every engine::

    CHECK FAILED errors: write 0x1000 with the calendar empty completed with ERROR, OKAY expected (core edge 713)
    CHECK FAILED errors: engine 0: granularity write refused with an event of length 0 sent at offset 2, decoded in its read cycle (core edge 713)
    CHECK FAILED errors: engine 0: STATUS read  0x0 with an event of length 0 sent at offset 2, decoded in its read cycle (core edge 1109)

and on revision B's RTL both slices pass (``signoff run signoff/sfq_slice_b.toml
--only lock,design,bench``: 16 of 16 bench items).

Start databases
---------------

Revision A's routed databases were rebuilt on main and in clean clones of the
release commits, at eight threads, and compared by MD5:

=========================  ================================  ================================
File                       ``sfq_slice`` (aa34533 and main)  ``sfq_slice4`` (cb40620 and main)
=========================  ================================  ================================
``6_final.v``              797199dce924076843391c79545cc8ee  96d5387bf264a1f4b814c7239ca16f05
``6_final.def``            9aed30b283d148de43fbe15959dca8a5  b36202bbc4f95faefbb055e326a2fafd
``6_final.odb``            d192ba0c5e824aaa79faadd1ffba35ba  ce202ef20438d744d043097d849453b2
``5_3_eco.odb``            5993c605798568427ae89afa61fe45b1  d766d9f5617ed33254e4d3166b16f8ec
``6_final.spef``           7e511ef9da41b6075cde1eb6de95cac3  1e8e909e318ef91624212728e42443d1
=========================  ================================  ================================

Each pair was equal, so the ECO starts from the released layouts. The ECO's
make rules read the released database and never rebuild it under the ECO.

The patch
---------

``flow/eco_patch.py`` computes the patch. It simulates the released netlist
and the revision B netlist, resynthesized from the patched copy with the
release's synthesis script, on 4 rounds of 16,384 random patterns in which
registers, ports and macro outputs of the same name get the same values (each
register group is all 0, all 1, sparse or dense in a pattern, so that a 256-bit
backlog is empty often enough). Endpoints whose next state differs form one
group an engine and one for the AHB slave. For each group it tries every net
and gate input in the group's logic cone as the point to change, keeps the
points where some new value puts every endpoint behind them right, and looks
for an existing net, or a spare OR2, AND2, AO21, OA211, AO32 or OA331 (with the
spare inverter where an operand is inverted) on the old signal and up to three
existing nets, that gives that value on all four rounds. The point and fix
with the most estimated setup slack win: the time required at the point in the
released layout's timing at SS, less the fix's operands' arrival and 45 ps a
spare gate. The spares come from the nearest cluster that has them. Its output
on the three-engine slice:

.. code-block:: text

   eco-patch: 113 endpoints differ
   eco-patch: g_engine[0]: 51 covers; the chosen one has an estimated slack of -44 ps with 0 spare gates
   eco-patch: g_engine[1]: 8 covers; the chosen one has an estimated slack of 13 ps with 2 spare gates
   eco-patch: g_engine[2]: 6 covers; the chosen one has an estimated slack of 31 ps with 1 spare gates
   eco-patch: u_ahb: 1 covers; the chosen one has an estimated slack of 797 ps with 2 spare gates

In each engine the changed endpoints are ``local_error``, ``local_rdata[3:0]``,
``granularity[3:0]`` and the dequeue unit's ``cur`` and ``virtual_time``
registers, which a granularity write rounds. The ID change is one read-data
register, ``ahb_hrdata[4]``.

The patches, as ``patch.txt`` in each ECO folder gives them (distance from the
spare to the centre of the cells it joins):

===========  ==========================================================  ==========================  ========
Slice        Point and fix                                               Spare cluster               Distance
===========  ==========================================================  ==========================  ========
sfq_slice    engine 0: read_valid input of ``_086544_`` through OR2       ``spare_engine0_0_6``       5.1 um
sfq_slice    engine 1: read_valid input of ``_085164_`` through OR2       ``spare_dispatch_0_4``      7.0 um
sfq_slice    engine 2: read_valid input of ``_088007_`` through AO32      ``spare_engine2_2_5``       4.0 um
sfq_slice    ``ahb_hrdata[4]`` data through OR2 with the ID read term     ``spare_engine2_0_6``       9.3 um
sfq_slice4   engine 0: read_valid input of ``_101269_`` through OR2       ``spare_engine0_1_3``       4.9 um
sfq_slice4   engine 1: read_valid input of ``_117481_`` through OR2       ``spare_engine1_1_2``       6.3 um
sfq_slice4   engine 2: read_valid input of ``_095725_`` through OR2       ``spare_dispatch_0_0``      3.0 um
sfq_slice4   engine 3: read_valid input of ``_099545_`` through OR2       ``spare_engine3_4_2``       0.8 um
sfq_slice4   ``ahb_hrdata[4]`` data through OR2 with the ID read term     ``spare_dispatch_0_4``      3.6 um
===========  ==========================================================  ==========================  ========

Each engine's fix joins the inverted read_valid to the event's zero test
(through the cluster's spare inverter where the test's net has the other
polarity), which is ``!(read_valid && !drop_zero)`` where the old signal was
``!read_valid``. The three-engine slice uses 8 spare cells (3 OR2, 1 AO32 and
4 INV) and the four-engine one 9 (5 OR2 and 4 INV); the fixes needed no tie
cell.

No cell is added, removed, moved, resized or swapped. The used spares lose
``dont_touch``, and no other cell does.

Route
-----

The ECO stages run after the released final stage in ``build/eco_b`` and
``build/sfq_slice4/eco_b``: ``7_1_patch`` applies the edits, ``7_2_route``
routes only the touched nets (nets that gained or lost a pin, new nets and the
clusters' low nets) while every other routed net is held as special wire, and
``7_3_final`` places fill, extracts, times and writes the DEF, netlist and GDS.
A plain incremental route moved a held neighbour, which is why the other nets
are held. Nets that only gained a pin keep their wire and get a branch.

==========================================  ==================  ==================
Route (``make eco-final`` at 8 threads)     ``sfq_slice``       ``sfq_slice4``
==========================================  ==================  ==================
Touched nets routed                         22                  24
Held nets unchanged (held-wire check)       76,342 of 76,342    100,078 of 100,078
Layers with new or removed wire             M1 to M7, V1 to V6  M1 to M7, V1 to V6
Layers unchanged                            M8, M9, V7, V8      M8, M9, V7, V8
Router, whole-layout rule, antenna          0, 0, 0             0, 0, 0
Open pins of touched nets                   0                   0
Fill cells added                            0                   0
Stage times 7_1, 7_2, 7_3 (s)               3.6, 13.4, 17.5     4.4, 18.1, 22.4
==========================================  ==================  ==================

M1 changes only where vias land on cell pins. The route stage also reports
new wire closer to a clock net than that net's routing rule asks, which is no
rule violation: two places on the three-engine slice (the AO32's output 0.018
um from a core clock leaf net on M3, where its rule asks 0.036 um, and one net
at 0.024 um from the fabric clock root on M5) and three on the four-engine
one. The route ran up to M7, the flow's top signal layer; a route held below
M6 was not tried, so M6 and M7 are not among the held masks.

Proof that only metal changed
-----------------------------

The project's held-wire check compares every net but the touched ones, the
cells, pins, vias and supply nets of the final DEF with the released DEF, and
refuses a copy in which one held wire was moved by a track. The sign-off
command's ``frozen`` check, run alone against the released DEF:

====================  ==============  ===============
``frozen``            ``sfq_slice``   ``sfq_slice4``
====================  ==============  ===============
Verdict               PASS, 10 of 10  PASS, 10 of 10
cells_added           0               0
cells_removed         0               0
cells_resized         0               0
cells_moved           0               0
nets_rerouted         22              24
====================  ==============  ===============

It kept base layers, clock tree, pins, pin order, outline and ports, and
found M8, M9, V7 and V8 unchanged.

Equivalence
-----------

``files.synth`` of each revision B configuration is the resynthesized netlist.
eqcheck proves the patched final netlist equal to revision B's RTL on both
slices. Against revision A it refuses it, register by register: the patched
netlist against the released one differs at ``u_ahb.ahb_hrdata[4]$_DFF_P_:data``
first, and the released netlist with only the AHB edits against the
resynthesized one differs at the engines' ``cur`` and ``virtual_time``
registers (22 points named for engine 0 on the three-engine slice). eqcheck
names the points near its first difference only, so these lists are not every
changed register; the patch computation's report lists all of them.

Timing
------

Both ECOs' own timing after extraction (``7_3_final.log``), worst slack of
the paths through each engine's patch at SS:

=======================  ===============  ===============
Figure                   ``sfq_slice``    ``sfq_slice4``
=======================  ===============  ===============
Setup WNS at SS          -116.7 ps        -268.4 ps
Setup TNS at SS          -4,888.8 ps      -27,475.0 ps
Engine 0                 -116.7 ps        -222.9 ps
Engine 1                 -106.6 ps        -194.4 ps
Engine 2                 -80.5 ps         -268.4 ps
Engine 3                                  -63.8 ps
ID bit (fabric clock)    +776.9 ps        +855.2 ps
Hold at FF               +11.1 ps         +11.5 ps
Release's setup at SS    +30.6 ps         +30.5 ps
=======================  ===============  ===============

The release figures are the sign-off command's; the ECO's are the flow's. On
release 1.1 the flow read 23.6 ps where the sign-off command read 30.5 ps.

The sign-off command's slack check alone on the three-engine slice
(``signoff run signoff/sfq_slice_b.toml --only slack``) read::

    fail setup/func/SS: -0.0989 ns (at least 0), g_engine[0].u_engine.u_tag.event_length[12]$_DFF_P_/QN to
    g_engine[0].u_engine.u_dequeue.cur[7]$_SDFFE_PP0P_/D; 86 of 34424 endpoints miss, by 3.43 ns in all
    figures: period_ns=0.909 setup_slack_ns=-0.0989 hold_slack_ns=0.01027

and marked the check open, as ``signoff/pending`` lists it. On the four-engine
slice the same check read setup -0.2501 ns and hold 0.011552 ns (198 of 45692 endpoints miss, by 24.15 ns),
also open.

The misses are one path an engine: the event's length registers, a 14-bit zero
test (the first register's output drives eight loads and an inverter, then
OR4, OR4 and OR2 on the three-engine slice, an OR5 on the four-engine one),
the register decode, the granularity write and the rounding of ``V`` and the
current bucket, all in one cycle. In revision A the same path started at the
``read_valid`` register and had about 100 ps more. On metal alone no flip-flop
can take the zero test a cycle early, because the spares hold none, and no cell
can be resized. What was tried, on the three-engine slice:

==================================================================  ===============================
Patch (three-engine slice)                                          Setup at SS (ps)
==================================================================  ===============================
Duplicate also leaves the calendar empty, first fit                 -235.1, proved equal
Plain form, first fit (an existing net at the read_valid input)     -129.2, proved equal
Point and operand with the fewest logic levels                      -65.3, refused
Old input tied to 1 and the test joined later by spare gates        none found: no later point put
                                                                    more than 4 of 35 endpoints right
Point and fix chosen by the released timing                         -65.3, refused
Points at a register's output first, then timing (the patch kept)   -116.7, proved equal
==================================================================  ===============================

"Refused" means that the patched netlist, compared register by register with
the resynthesized one, differed at engine registers (``cur``), and that eqcheck
against revision B's RTL had not proved it after 15 minutes, where correct
patches are proved in under two. Those fixes had passed four rounds of random
stimulus: they dropped terms of the backlog's zero test that matter only when
a few chosen backlog bits are set and all others clear. One-hot patterns were
added to the stimulus, which then refused such fixes, and points whose old
signal comes straight from a register are now taken first.

These misses stand in ``signoff/pending``. No target is relaxed, and no base
layer changes.

What was not run
----------------

The whole sign-off of revision B (``make signoff``, ``make signoff-slice4``)
was not run, so ``runs/signoff.csv`` still holds revision A's rows, and
revision B has not been released.
