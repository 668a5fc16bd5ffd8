Revision B: metal-only ECO of releases 1.0 and 1.1
==================================================

Revision B changes one rule of the engine and adds a revision field to the
slice's ``ID`` register, on the released layouts of both slices, by metal
alone. This record gives the reason for the RTL change after freeze, the start
databases, the patch, its route and the proof that only metal changed, and the
timing that it reaches: the three-engine slice meets setup, and the four-engine
one misses it on two of its four engines.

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

``flow/eco_patch.py`` compares the start netlist (the released ``6_final.v``)
and the revision B netlist, resynthesized from the patched copy with the
release's synthesis script, on 4 rounds of 16,384 random patterns in which
registers, ports and macro outputs of the same name get the same values (each
register group is all 0, all 1, sparse, one-hot or dense in a pattern, so that
a 256-bit backlog is empty, or holds one bit, often enough). Endpoints whose
next state differs form one group an engine and one for the AHB slave. For
each group it tries every net and gate input in the group's logic cone as the
point to change, keeps the points where some new value puts every endpoint
behind them right, and looks for an existing net, or a spare OR2, AND2, AO21,
OA211, AO32 or OA331 (with the spare inverter where an operand is inverted) on
the old signal and up to three existing nets, that gives that value on all
four rounds. A point whose old signal comes straight from a register is taken
first, then the most estimated setup slack: the time required at the point in
the released layout's timing at SS, less the fix's operands' arrival and 45 ps
a spare gate.

In every engine the point so found is the ``read_valid`` input of the calendar
test, the first gate of a chain of ANDs that runs through the register decode
to the granularity write, and the fix is ``!read_valid | zero test``. Joined
there, the zero test (a 14-bit OR tree of the event's length registers, which
ends 580 to 720 ps after the clock's source edge) passes three to six more AND
levels, which is why the first patches missed setup by 117 and 268 ps.

Joining later. Where the point is an input of a chain of AND gates, each with
one sink (buffers and pairs of inverters pass), the old signal ``s`` is a
conjunct of every net along the chain, so ``s | term`` may be ANDed onto any of
them instead. The first AND gate of the chain takes a second copy of one of its
other inputs where ``s`` was, so that the chain computes the other conjuncts
alone, and a spare gate joins the chain net: an OA211 (``(s | term) & chain``)
for a term of one operand, or an AO21 or AO32 and an AND2 for more. The
computation estimates each net of the chain (its required time in the released
timing, less the latest of the chain net, ``s`` and the term, a wire and a gate)
and, of the places with at least 5 ps, takes the one with the fewest spare
gates, else the one with the most slack. Its cluster is the nearest to the
chain net's driver and sinks. Every engine of both slices joined at the end of
its chain or one net before it.

Before it writes the patch, the computation applies it to the start netlist
and compares every shared endpoint with the resynthesized netlist on all four
rounds, and writes nothing if one differs (``--check-patch`` runs this check
on a given patch alone). ``make check-eco-patch-cases`` runs it on a small
case (``tests/cases/eco_small``: an AND chain with a four-bit zero test and one
spare cluster): the fix must join at the chain's end and give the committed
patch, and the check must refuse a copy whose join takes the wrong net and one
that leaves ``s`` in the chain.

The patches, as ``patch.txt`` in each ECO folder gives them (distance from the
spare to the centre of the cells it joins):

==========  ======================================================================  ======================  ========
Slice       Old signal left, and the join                                           Spare cluster           Distance
==========  ======================================================================  ======================  ========
sfq_slice   engine 0: ``_086544_/D``; OA211 on ``_042340_``, 3 gates later          ``spare_engine0_0_7``   5.0 um
sfq_slice   engine 1: ``_085164_/A``; OA211 on ``_033744_``, 2 gates later          ``spare_engine1_3_0``   3.7 um
sfq_slice   engine 2: ``_088007_/B``; AO32 and AND2 on ``_036706_``, 2 gates later  ``spare_engine2_3_5``   2.2 um
sfq_slice   ``ahb_hrdata[4]`` data through OR2 with the ID read term                ``spare_engine2_0_6``   9.3 um
sfq_slice4  engine 0: ``_101269_/B``; OA211 on ``_045080_``, 4 gates later          ``spare_engine2_5_3``   5.8 um
sfq_slice4  engine 1: ``_117481_/E``; OA211 on ``_060665_``, 4 gates later          ``spare_engine1_0_2``   3.4 um
sfq_slice4  engine 2: ``_095954_/E``; OA211 on ``net4534``, 6 gates later           ``spare_dispatch_0_1``  4.9 um
sfq_slice4  engine 3: ``_099545_/A``; OA211 on ``_065540_``, 3 gates later          ``spare_engine3_4_3``   3.0 um
sfq_slice4  ``ahb_hrdata[4]`` data through OR2 with the ID read term                ``spare_dispatch_0_4``  4.6 um
==========  ======================================================================  ======================  ========

Each engine's term is the zero test's last net, inverted on the cluster's
spare inverter (on engine 2 of the three-engine slice, three nets of the test
on an AO32). The three-engine slice uses 9 spare cells (2 OA211, 1 AO32, 1
AND2, 1 OR2 and 4 INV) and the four-engine one 9 (4 OA211, 1 OR2 and 4 INV);
no tie cell. On engine 2 of the four-engine slice the chain starts with a pair
of inverters, which the patch leaves driving nothing (``net458``).

No cell is added, removed, moved, resized or swapped. The used spares lose
``dont_touch``, and no other cell does.

Route
-----

The ECO stages run after the released final stage in ``build/eco_b`` and
``build/sfq_slice4/eco_b``: ``7_1_patch`` applies the edits, ``7_2_route``
routes only the touched nets (nets that gained or lost a pin, and new nets)
while every other routed net is held as special wire, and ``7_3_final`` places
fill, extracts, times and writes the DEF, netlist and GDS. A plain incremental
route moved a held neighbour, which is why the other nets are held. Nets that
only gained a pin keep their wire and get a branch.

==========================================  ==================  ==================
Route (``make eco-final`` at 8 threads)     ``sfq_slice``       ``sfq_slice4``
==========================================  ==================  ==================
Touched nets routed                         29                  33
Held nets unchanged (held-wire check)       76,336 of 76,336    100,070 of 100,070
Layers with new or removed wire             M1 to M7, V1 to V6  M1 to M7, V1 to V6
Layers unchanged                            M8, M9, V7, V8      M8, M9, V7, V8
Router, whole-layout rule, antenna          0, 0, 0             0, 0, 0
Open pins of touched nets                   0                   0
Fill cells added                            0                   0
Stage times 7_1, 7_2, 7_3 (s)               2.8, 9.8, 16.0      3.8, 18.2, 25.3
==========================================  ==================  ==================

M1 changes only where vias land on cell pins. The route stage also reports
new wire closer to a clock net than that net's routing rule asks, which is no
rule violation: two places on the three-engine slice and three on the
four-engine one, all beside fabric clock nets. The route ran up to M7, the
flow's top signal layer; a route held below M6 was not tried, so M6 and M7 are
not among the held masks.

Proof that only metal changed
-----------------------------

The project's held-wire check compares every net but the touched ones, the
cells, pins, vias and supply nets of the final DEF with the released DEF, and
refuses a copy in which one held wire was moved by a track. The sign-off
command's ``frozen`` check, run against the released DEF:

====================  ==============  ===============
``frozen``            ``sfq_slice``   ``sfq_slice4``
====================  ==============  ===============
Verdict               PASS, 10 of 10  PASS, 10 of 10
cells_added           0               0
cells_removed         0               0
cells_resized         0               0
cells_moved           0               0
nets_rerouted         29              33
====================  ==============  ===============

It kept base layers, clock tree, pins, pin order, outline and ports, and
found M8, M9, V7 and V8 unchanged. The three-engine figures are from
``make frozen-b`` on main at commit ceba4ee, the four-engine ones from the ECO
lane of its release run (commit e17237a, section Release 1.2 runs). Both
clean clones rebuilt ``patch.txt`` and ``7_final.def`` identical to main's.

Equivalence
-----------

``files.synth`` of each revision B configuration is the resynthesized netlist.
eqcheck proves the patched final netlist equal to revision B's RTL on both
slices. Against revision A it refuses it, register by register: the patched
netlist against the released one differs at ``u_ahb.ahb_hrdata[4]$_DFF_P_:data``
first, and the released netlist with only the AHB edits against the
resynthesized one differs at the engines' ``cur`` and ``virtual_time``
registers. eqcheck names the points near its first difference only, so these
lists are not every changed register; the patch computation's report lists
all of them.

Timing
------

Both ECOs' own timing after extraction (``7_3_final.log``), worst setup slack
at SS of the paths through each engine's touched nets (function mode):

=======================  ===============  ===============
Figure                   ``sfq_slice``    ``sfq_slice4``
=======================  ===============  ===============
Setup WNS at SS          +10.1 ps         -81.6 ps
Setup TNS at SS          0                -895.6 ps
Engine 0                 +10.1 ps         -25.9 ps
Engine 1                 +17.4 ps         +8.4 ps
Engine 2                 +18.0 ps         -81.6 ps
Engine 3                                  +40.1 ps
Hold at FF               +11.1 ps         +11.5 ps
Release's setup at SS    +30.6 ps         +30.5 ps
=======================  ===============  ===============

The release figures are the sign-off command's; the ECO's are the flow's,
which read 7 to 19 ps less than the sign-off command on these layouts. On the
three-engine slice the worst path is now engine 0's chain itself: the
backlog's zero test through the AND chain and the OA211 to ``cur[7]``. The
sign-off command's figures are in section Release 1.2 runs.

On the four-engine slice the chain ends arrive with 74 to 90 ps to spare in
the released timing, less than the OA211 and the late zero test need: on
engine 2 the test ends in an OR5 (x1, 97 ps on its long wire) and an OR3 at
714 ps, and the join's output must be back by about 746 ps. What was tried, in
the flow's timing at SS:

===============================================================  ==============  ====================================
Patch                                                            ``sfq_slice``   ``sfq_slice4``
===============================================================  ==============  ====================================
Duplicate also leaves the calendar empty, first fit              -235.1          not run
Plain form, first fit (an existing net at the read_valid input)  -129.2          not run
Point and operand with the fewest logic levels                   -65.3, refused  not run
Point and fix chosen by the released timing                      -65.3, refused  not run
Points at a register's output first, then timing                 -116.7          -268.4
Later join, cluster by a centre that left out resizer cells      +10.1           -53.1 (engine 0 -25.9)
Later join, the test's two halves inverted on an OA331           not chosen      -54.2 (engine 0 -4.7, engine 3 +0.4)
Later join, products on spares wired as ANDs, then an OA211      not chosen      -141.2 (engine 0), -92.9 (engine 2)
Later join, cluster nearest the chain net (the patch kept)       +10.1           -81.6
===============================================================  ==============  ====================================

"Refused" means that eqcheck against revision B's RTL did not prove the
patched netlist (those fixes had passed random stimulus without one-hot
patterns). The products were the two halves of the test inverted (engine 0) and the 14
length registers (engine 2). The OA331 and product forms were dropped: the spare OA331 and
OA332 are x1 cells, 70 to 100 ps with the slews that they met, and a product
built next to the length registers drove its result over the engine on an x1
gate, so both came out 30 to 140 ps worse than their estimates. A cluster
chosen by a wire-length estimate was also tried; it changed the three-engine
slice's clusters, and it was not carried further. The four-engine misses stand
in ``signoff/pending``. No target is relaxed, and no base layer changes.

Release 1.2 runs
----------------

Both slices' sign-off targets were run once from clean clones with the release
bars (runs/release_1_2.rst). The three-engine slice gave SIGNOFF PASS at SS, TT
and FF in both modes, with setup +28.7 ps and hold +10.3 ps, and is release
1.2 of ``sfq_slice``. The four-engine slice's run found setup -66.6 ps at SS on engine 2 (23 of 45,692 endpoints), open as listed; it ended in SIGNOFF FAIL with 28 checks passed and slack and record failed on that figure.
