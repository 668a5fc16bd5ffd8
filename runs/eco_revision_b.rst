Revision B: metal-only ECO of releases 1.0 and 1.1
==================================================

Revision B changes one rule of the engine and adds a revision field to the
slice's ``ID`` register, on the released layouts of both slices, by metal
alone. This record gives the reason for the RTL change after freeze, the start
databases, the patch, its route and the proof that only metal changed, and the
timing that it reaches: both slices meet setup and hold in the ECO's own timing,
the four-engine one after its late zero tests were rebuilt on spare gates from
the length registers.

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

Rebuilding a late term. Where no place on the chain reaches 5 ps with the term
as it is, the computation reads the term's function over the register outputs
of its logic cone, exactly, by enumerating them (at most 20), and, where it is
a conjunction of those outputs, some inverted, builds it again on spare gates
from the registers themselves. Literals that ``s`` covers are dropped (the
term ``!read_valid | zero test`` needs only the 14 length registers, since ``s``
is ``!read_valid``). The literals are grouped by place (each within 15 um of
another of its group) and ANDed in threes near their registers, with groups far
from the join reduced again until at most four partial products remain. As
``s | (p1 & p2) = (s | p1) & (s | p2)``, ``s`` is ORed into each partial product
on the gate that takes it, so that no inverter and no level is spent on it: the
latest partial meets ``s`` on the final OA211, whose other inputs are the chain's
net and a side gate (AO21, AO32 with ``s`` on both B inputs, or OA332) of the other
partials. The final gate sits at the chain net's sinks, whose arrival and
required times in the released timing the estimate takes, and each gate is
the nearest free spare of a form that serves its role (an AND of three nets is
an OA211, AO32, OA331 or OA332 with its other inputs left on the cluster's
tie-low). The estimate times each form (45 to 75 ps) and each wire by its
driver (0.6 ps/um for the x2 spares, 1.0 for the x1 ones and for the registers
that the term taps). On the four-engine slice this is the fix of engines 0 and
2; the three-engine slice's joins all reach 5 ps with the term as it is, so its
patch is unchanged (the computation writes the same ``patch.txt``).

Before it writes the patch, the computation applies it to the start netlist
and compares every shared endpoint with the resynthesized netlist on all four
rounds, and writes nothing if one differs (``--check-patch`` runs this check
on a given patch alone). ``make check-eco-patch-cases`` runs it on a small
case (``tests/cases/eco_small``: an AND chain with a four-bit zero test and one
spare cluster): the fix must join at the chain's end and give the committed
patch, and the check must refuse a copy whose join takes the wrong net and one
that leaves ``s`` in the chain. With the zero test's timing made late
(``timing_late.tsv``), the term must be rebuilt from the four registers and give
the committed ``patch_rebuild.txt``, and the check must refuse that patch with
one bit of the test left out.

The patches, as ``patch.txt`` in each ECO folder gives them (distance from the
spare to the centre of the cells it joins):

==========  ======================================================================  ======================  ========
Slice       Old signal left, and the join                                           Spare cluster           Distance
==========  ======================================================================  ======================  ========
sfq_slice   engine 0: ``_086544_/D``; OA211 on ``_042340_``, 3 gates later          ``spare_engine0_0_7``   5.0 um
sfq_slice   engine 1: ``_085164_/A``; OA211 on ``_033744_``, 2 gates later          ``spare_engine1_3_0``   3.7 um
sfq_slice   engine 2: ``_088007_/B``; AO32 and AND2 on ``_036706_``, 2 gates later  ``spare_engine2_3_5``   2.2 um
sfq_slice   ``ahb_hrdata[4]`` data through OR2 with the ID read term                ``spare_engine2_0_6``   9.3 um
sfq_slice4  engine 0: ``_101269_/B``; rebuilt term, OA211 on ``_045080_``, 4 later   ``spare_engine0_1_4``   see below
sfq_slice4  engine 1: ``_117481_/E``; OA211 on ``_060665_``, 4 gates later          ``spare_engine1_0_2``   3.4 um
sfq_slice4  engine 2: ``_095954_/E``; rebuilt term, OA211 on ``net4534``, 6 later   ``spare_engine2_4_4``   see below
sfq_slice4  engine 3: ``_099545_/A``; OA211 on ``_065540_``, 3 gates later          ``spare_engine3_4_3``   3.0 um
sfq_slice4  ``ahb_hrdata[4]`` data through OR2 with the ID read term                ``spare_dispatch_0_4``  4.6 um
==========  ======================================================================  ======================  ========

On the three-engine slice and on engines 1 and 3 of the four-engine one, the
term is the zero test's last net, inverted on the cluster's spare inverter (on
engine 2 of the three-engine slice, three nets of the test on an AO32). On
engines 0 and 2 of the four-engine slice the term is rebuilt from the 14
length registers' outputs (their QN pins, which are 1 for a zero bit) on eight
spares each; the patch computation's report gives each gate, and the ECO's own
timing the worst setup slack at SS of the paths through its output:

======  ===========================  ======================================  ========  =========
Engine  Spare                        Role                                    Farthest  Slack
======  ===========================  ======================================  ========  =========
0       ``spare_engine0_2_4_AO32``   AND of bits 4, 7 and 9                  7.2 um    +171.9 ps
0       ``spare_engine0_2_4_OA211``  AND of bits 1, 6 and 12                 10.1 um   +134.0 ps
0       ``spare_engine0_1_4_OA331``  AND of bits 5, 8 and 10                 7.1 um    +210.0 ps
0       ``spare_engine0_1_4_AO32``   AND of bits 0, 11 and 13                8.3 um    +87.7 ps
0       ``spare_engine0_5_6_AO32``   AND of bits 2 and 3, across the engine  32.6 um   +62.8 ps
0       ``spare_engine0_1_4_OA332``  AND of three partial products           13.2 um   +134.0 ps
0       ``spare_engine0_3_4_AO32``   side gate: ``s`` OR two partials        48.1 um   +62.8 ps
0       ``spare_engine0_1_4_OA211``  final: ``(s | p) & chain & side``       24.1 um   +34.6 ps
2       ``spare_engine2_2_3_OA332``  AND of bits 1 to 3                      36.9 um   +60.0 ps
2       ``spare_engine2_1_2_OA332``  AND of bits 4, 5 and 9                  34.9 um   +107.0 ps
2       ``spare_engine0_0_4_OA331``  AND of bits 11 to 13                    7.2 um    +112.9 ps
2       ``spare_engine2_4_4_AO32``   AND of bits 0, 7 and 10                 7.4 um    +157.5 ps
2       ``spare_engine2_4_3_AND2``   AND of bits 6 and 8                     6.0 um    +176.7 ps
2       ``spare_engine2_1_2_AND2``   AND of the two far partials             24.8 um   +60.0 ps
2       ``spare_dispatch_0_0_AO32``  side gate: ``s`` OR three partials      10.0 um   +112.9 ps
2       ``spare_engine2_4_4_OA211``  final: ``(s | p) & chain & side``       60.6 um   +18.7 ps
======  ===========================  ======================================  ========  =========

"Farthest" is the distance from the spare to its farthest input's driver
(Manhattan, from the report); the clusters are named by the grid of the region
that holds them, so ``spare_engine0_0_4`` lies at the edge of engine 0's region
beside engine 2's length registers. Engine 2's bits 1 to 5 and 9 lie in the 12 um
channel between its two list macros at the die's lower edge, where the nearest
clusters are 35 um away; their products travel up on an AND2 (x2) to the final
gate beside the other registers. The three-engine slice uses 9 spare cells (2 OA211, 1 AO32, 1
AND2, 1 OR2 and 4 INV) and the four-engine one 21 (5 OA211, 6 AO32, 3 OA332,
2 OA331, 2 AND2, 2 INV and 1 OR2). Inputs of a used spare that the patch does
not connect stay on their cluster's tie-low net; no tie cell is used or
moved. On engine 2 of the four-engine slice the chain starts with a pair of
inverters, which the patch leaves driving nothing (``net458``).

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
Touched nets routed                         29                  79
Held nets unchanged (held-wire check)       76,336 of 76,336    100,036 of 100,036
Layers with new or removed wire             M1 to M7, V1 to V6  M1 to M7, V1 to V6
Layers unchanged                            M8, M9, V7, V8      M8, M9, V7, V8
Router, whole-layout rule, antenna          0, 0, 0             0, 0, 0
Open pins of touched nets                   0                   0
Fill cells added                            0                   0
Stage times 7_1, 7_2, 7_3 (s)               2.8, 9.8, 16.0      2.9, 13.6, 15.4
==========================================  ==================  ==================

M1 changes only where vias land on cell pins. The route stage also reports
new wire closer to a clock net than that net's routing rule asks, which is no
rule violation: two places on the three-engine slice and five on the
four-engine one. The route ran up to M7, the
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
nets_rerouted         29              79
====================  ==============  ===============

It kept base layers, clock tree, pins, pin order, outline and ports, and
found M8, M9, V7 and V8 unchanged. The three-engine figures are from
``make frozen-b`` on main at commit ceba4ee, the four-engine ones from ``make
frozen-b-slice4`` on main at commit 435c580.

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
at SS of the paths through each engine's touched nets (function mode); the
four-engine figures are from ``make eco-final-slice4`` on main at commit
435c580:

=======================  ===============  ===============
Figure                   ``sfq_slice``    ``sfq_slice4``
=======================  ===============  ===============
Setup WNS at SS          +10.1 ps         +7.7 ps
Setup TNS at SS          0                0
Engine 0                 +10.1 ps         +15.4 ps
Engine 1                 +17.4 ps         +7.7 ps
Engine 2                 +18.0 ps         +8.6 ps
Engine 3                                  +39.5 ps
Hold at FF               +11.1 ps         +11.5 ps
Release's setup at SS    +30.6 ps         +30.5 ps
=======================  ===============  ===============

The release figures are the sign-off command's; the ECO's are the flow's,
which read 7 to 19 ps less than the sign-off command on these layouts. On the
three-engine slice the worst path is now engine 0's chain itself: the
backlog's zero test through the AND chain and the OA211 to ``cur[7]``. On the
four-engine slice the worst paths are engine 1's join (its zero test through
the OA211 to ``cur[1]``, +7.7 ps) and, on engines 2 and 0, the length
registers' own paths to the tag unit's multiplier (``event_length[4]`` to
``tag_increment[13]``, +8.6 ps; ``event_length[6]`` to ``tag_increment[21]``,
+15.4 ps), which the rebuilt terms' taps slowed by the load of their new
wires; the rebuilt terms' own paths have +18.7 ps (engine 2) and +34.6 ps
(engine 0) through their final gates. The sign-off command's figures are in
section Release 1.2 runs.

Why the four-engine slice needed the rebuilt term: there the chain ends arrive
with 74 to 90 ps to spare in the released timing, less than the OA211 and the
late zero test need. On engine 2 the test runs from the length registers in
the engine's upper part down to an OR4 and an OR5 in the channel at the
lower edge and back up (the OR5 is x1, 97 ps on its long wire), so it ends in
its OR3 at 714 ps, and the join's output must be back by about 746 ps. The
rebuilt term starts at the registers' outputs (355 to 403 ps) and stays
beside them, apart from the six bits in the lower channel. What was tried,
in the flow's timing at SS:

===================================================================  ==============  ==========================================
Patch                                                                ``sfq_slice``   ``sfq_slice4``
===================================================================  ==============  ==========================================
Duplicate also leaves the calendar empty, first fit                  -235.1          not run
Plain form, first fit (an existing net at the read_valid input)      -129.2          not run
Point and operand with the fewest logic levels                       -65.3, refused  not run
Point and fix chosen by the released timing                          -65.3, refused  not run
Points at a register's output first, then timing                     -116.7          -268.4
Later join, cluster by a centre that left out resizer cells          +10.1           -53.1 (engine 0 -25.9)
Later join, the test's two halves inverted on an OA331               not chosen      -54.2 (engine 0 -4.7, engine 3 +0.4)
Later join, products on spares wired as ANDs, then an OA211          not chosen      -141.2 (engine 0), -92.9 (engine 2)
Later join, cluster nearest the chain net                            +10.1, kept     -81.6 (engine 0 -25.9, engine 2 -81.6)
Rebuilt term, final gate at the chain net's driver                   not chosen      -23.6 (engine 0 +12.8, engine 2 -23.6)
Rebuilt term, final gate at the chain net's sinks                    not needed      +7.7 (engine 0 +15.4, engine 2 +8.6), kept
===================================================================  ==============  ==========================================

"Refused" means that eqcheck against revision B's RTL did not prove the
patched netlist (those fixes had passed random stimulus without one-hot
patterns). The earlier products were the two halves of the test inverted
(engine 0) and the 14 length registers (engine 2), each built whole and then
joined by an OA211 at the chain: the spare OA331 and OA332 are x1 cells, 70 to
100 ps with the slews that they met, and a product built next to the length
registers drove its result over the engine on an x1 gate, so both came out 30
to 140 ps worse than their estimates. The kept form differs in three ways: it
ORs ``s`` into each partial product instead of adding a level for it, it puts
the final gate at the chain net's sinks, which on engine 2 lie beside the
registers, so that the chain's own strong driver carries the long wire, and it
times the spares by their form and drive. Its first version put the final
gate at the chain net's driver, so that engine 2's chosen net was one gate
earlier, at the dispatcher, 110 um from the lower channel: -23.6 ps. In the
three-engine slice every join reaches 5 ps with the term as it is, so no term
is rebuilt and its patch is the one released. No target is relaxed, and no
base layer changes.

Release 1.2 runs
----------------

Both slices' sign-off targets were run from clean clones with the release
bars (runs/release_1_2.rst). The three-engine slice gave SIGNOFF PASS at SS, TT
and FF in both modes at ceba4ee, with setup +28.7 ps and hold +10.3 ps. The
four-engine slice's first run, at e17237a, found setup -66.6 ps at SS on
engine 2 and ended in SIGNOFF FAIL; its second, at ed88728 with the rebuilt
zero tests, gave SIGNOFF PASS (30 checks, record 85 of 85), with setup +15.7 ps
and hold +11.6 ps. Both are release 1.2.
