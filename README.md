# Williwaw-SFQ

Williwaw-SFQ is one slice of a broadband gateway traffic manager's scheduler:
start-time fair queuing engines behind one dispatcher, each scheduling the 256
subscriber-group queues of one 100GbE access port over a calendar of 1,024
buckets. The buffer manager sends enqueue events, the port shaper sends
credits, and the slice answers each credit with the next queue to serve.
Software sets weights and bucket granularity over AHB-Lite. The slice
(`sfq_slice`) is closed flat on ASAP7 at 1.1 GHz, with three engines and 12
SRAM macros (the size rule of the specification picks three; see
runs/engine_count.rst). Its four-engine derivative (`sfq_slice4`), for
gateways that serve four access ports with one slice, is the same frozen RTL
at four engines under a top of its own, with 16 SRAM macros, closed flat the
same way.

![Final layout, registers coloured by unit](doc/layout.png)

The picture is the final layout of commit aaff129 (`make picture`). Registers
are coloured by unit: dispatcher light green, AHB slave and its crossing
yellow, tag units cyan, queue-state units magenta, bucket lists red, bitmaps
dark green and dequeue units purple. The queue-state banks are the magenta
blocks and the bucket heads and tails the dark red ones. Logic cells keep no
unit's name and are grey. Engines 0 and 1 have their macros at the north edge,
engine 2 at the south-west.

![Final layout of the four-engine derivative](doc/layout_slice4.png)

The second picture is the final layout of `sfq_slice4` at commit 17fff69
(`make picture-slice4`), in the same colours. Each engine holds one quarter,
engines 0 and 1 in the north half and 2 and 3 in the south half, with its four
macros along its outer edge: the two queue-state banks (magenta) face each
other across the tag unit, and the heads and tails (dark red) across the
bucket lists. The dispatcher lies across the middle, and the AHB slave at the
south edge's centre between engines 2 and 3.

The slice is signed off at its targets as release 1.0, and the derivative as
release 1.1; the runs and their figures are below. Revision B of both, a
metal-only change of those layouts, is signed off as release 1.2 (sections
Revision B and Release 1.2).

| Revision | `ID[7:4]` | Layouts | Change | State |
|---|---|---|---|---|
| A | 0 | releases 1.0 (`sfq_slice`, aaff129) and 1.1 (`sfq_slice4`, 17fff69) | first release | signed off |
| B | 1 | revision A's base layers with a patch on metal and spare gates | an event of length 0 leaves the engine's calendar empty, as the interface document gives; revision field in `ID` | signed off, release 1.2 (`sfq_slice` from ceba4ee, `sfq_slice4` from ed88728) |

## Targets and results

The RTL is frozen at commit 0b2d9a8 (runs/rtl_freeze.rst). An RTL change
needs a reason from a report, a review or a failing test, written in its
commit and its run record.

### `sfq_slice`, release 1.0

`make signoff` from a clean clone of the release commit aa34533, whose layout
is that of commit aaff129, ran the sign-off command with the release bars in
both modes at SS, TT and FF and gave **SIGNOFF PASS** (29 checks passed;
runs/release_1_0.rst). The figures below are from that run unless another
command is named.

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +30.6 ps | met |
| Fabric clock, setup at SS, 75 ps uncertainty | 2.5 ns, slack >= 0 | +805.2 ps | met |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +33.4, +18.3, +10.3 ps | met |
| Shift mode, both clocks at 10 ns | slack >= 0 | setup +7.60 ns, hold +10.3 ps | met |
| Core clock insertion at SS | <= 380 ps | 258.3 ps mean; 257.7 to 299.5 ps by `make check-clock` | met |
| Clock skew, port skew | | 36.0 ps, 18.0 ps | |
| Clock-pin slew at TT | <= 60 ps | 46.8 ps | met |
| Credit to decision | <= 6 cycles | 5 | met |
| Enqueue to searchable | <= 8 cycles | 6 | met |
| Decision and enqueue interval | 4 cycles | 4.0, 4.0 | met |
| Port budgets (360, 455, 1,000 ps) | as locked | constraints and electrical checks pass | met |
| Size | planned about 80,000 instances and 16 macros at four engines | three engines by the size rule, 12 macros, 75,995 placed cells (67,680 logic cells) | met |
| Outline 1.5:1, 63% starting utilization | 1.5:1, 63%; die at most 25,616 um2 | die 196.02 x 130.68 um (25,616 um2), core 23,991 um2; 63.1% at the floorplan, 66.8% final by `make check-outline` | met |
| Spare cells | about 1% of the cell area | 130 clusters, 1,170 cells, 1.01% | met |
| Signal layers M1 to M7, supply on M8 and M9 | | routing check passed | met |
| SLVT share | <= 28% | 2.8% (`make check-vt`) | met |
| Static IR drop at 1.5 mW a macro, fed at the M9 pins | <= 3% | 2.69% (18.8 mV), estimate | met |
| Power at TT, function workload | | 90.1 mW (macros 72.9 mW), estimate | |
| Router violations, DRC, LVS | 0 | 0, 0 beyond stock classes, pass | met |
| Equivalence with the synthesized netlist and the RTL | pass | pass (rtl: 72 of 49,800 points by random cycles) | met |
| Gate-level simulation, crossings, structure | pass | pass | met |
| No 256x64 macro | none | none (make check-release) | met |
| Coverage, lines and branches | >= 90% | 99.9%, 99.7% | met |
| Mutants, all and control | >= 85%, >= 70% | 93.3%, 100% | met |

Figures that rest on the SRAMs' typical-only views (paths through the
macros, power and IR drop) are estimates.

### `sfq_slice4`, release 1.1

`make signoff-slice4` from a clean clone of the release commit cb40620, whose
layout is that of commit 17fff69, ran the sign-off command with the release
bars in both modes at SS, TT and FF and gave **SIGNOFF PASS** (29 checks
passed, the outline goal and the record check of 85 figures among them;
runs/release_1_1.rst). The figures below are from that run unless another
command is named; the fabric clock's slack is from the record run of the same
layout (runs/derivative_layout.rst).

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +30.5 ps | met |
| Fabric clock, setup at SS, 75 ps uncertainty | 2.5 ns, slack >= 0 | +853.9 ps | met |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +34.3, +20.1, +11.6 ps | met |
| Shift mode, both clocks at 10 ns | slack >= 0 | setup +7.55 ns, hold +11.6 ps | met |
| Core clock insertion at SS, every flop and all 16 macro clock pins | <= 380 ps | 273.9 ps mean; 269.7 to 321.5 ps by `make check-clock-slice4` | met |
| Clock skew, port skew | | 46.0 ps, 22.3 ps | |
| Clock-pin slew at TT | <= 60 ps | 48.4 ps | met |
| Credit to decision, every engine | <= 6 cycles | 5 | met |
| Enqueue to searchable, every engine | <= 8 cycles | 6 | met |
| Decision and enqueue interval, every engine, link busy every cycle | 4 cycles | 4.0, 4.0; link occupancy 1.0 | met |
| Port budgets (360, 455, 1,000 ps) | as locked | constraints and electrical checks pass | met |
| Size | planned about 80,000 instances and 16 macros | 16 macros, 99,534 placed cells (90,087 logic cells) | see below |
| Outline 1.5:1, 63% starting utilization | 1.5:1, 63%; die at most 33,805 um2 | die 225.18 x 150.12 um (33,804 um2), core 31,949 um2; 63.1% at the floorplan, 66.8% final | met |
| Spare cells | about 1% of the cell area | 165 clusters, 1,485 cells, 0.96% at the spare-cell stage, 0.91% of the final cell area | met |
| Signal layers M1 to M7, supply on M8 and M9 | | routing check passed | met |
| SLVT share | <= 28% | 3.5% (`make check-vt-slice4`) | met |
| Static IR drop at 1.5 mW a macro, fed at the M9 pins | <= 3% on each rail | VDD 1.20% (8.4 mV), VSS 1.28% (9.0 mV), estimate | met |
| Power at TT, function workload | | 119.6 mW (macros 97.2 mW), estimate | |
| Router violations, DRC, LVS | 0 | 0, 0 beyond stock classes, pass | met |
| Equivalence with the synthesized netlist and the RTL | pass | pass (rtl: 96 of 66,071 points by random cycles) | met |
| Gate-level simulation, crossings, structure | pass | pass | met |
| No 256x64 macro | none | none (`make check-release-slice4`) | met |
| Coverage, lines and branches | >= 90% | 99.9%, 99.7% | met |
| Mutants, all and control | >= 85%, >= 70% | 96.7%, 95.0% (80.0%, 90.0% in the record run, before the sharper tests) | met |

The size differs from the plan because each engine adds about 23,000 placed
cells, most of them in its 1,024-bit bitmap and search, its 256-entry link
array and its epoch vectors (runs/engine_count.rst). The planned 80,000 was
an estimate. The derivative stays well under the limit of 160,000 cells.

`signoff/pending` is empty.

## Release 1.0

Release 1.0 is commit aa34533, with the layout of commit aaff129. `make
signoff` rebuilds it from a clean clone and ends in the sign-off command with
the release bars, so any open item or unmet goal fails it. The release record
is runs/release_1_0.rst, and runs/closure.rst gives the closure work, the ECO
rounds and the worst paths.

The hand-off set is built by `make views` into `build/views` and is not
committed. The integration notes (doc/integration.rst) give each view's
figures, and doc/memory_release.rst the memory release.

| View | File | How it is built |
|---|---|---|
| Routed block | `sfq_slice.gds` | the final DEF merged with the kit's cell layouts by KLayout |
| Abstract | `sfq_slice.lef` | abstract of the final database, with signal and supply pins |
| Timing models | `sfq_slice_SS.lib`, `_TT.lib`, `_FF.lib` | one session a corner on the final SPEF, function mode, no port drivers |
| Netlist | `sfq_slice.v` | the final netlist, spares and ECO cells included |
| Parasitics | `sfq_slice.spef` | extraction of the final database with the kit's rules |
| Constraints | `sfq_slice_func.sdc`, `sfq_slice_shift.sdc` | the project's SDC read in each mode on the routed tree |

Closed: every check of the sign-off command, in function and shift mode at SS,
TT and FF, with the outline goal; the project's own floorplan, outline, clock,
threshold-voltage, scan shift, X-propagation, view and flow checks; and
equivalence of the final netlist with the RTL.

Open or resting on estimates:

- The SRAMs have typical views only, so paths through them, the power and the
  IR drop are estimates, and their GDS cells are empty. The real memories must
  be merged before chip DRC and LVS.
- DRC ran on 56 of 280 windows. LVS traced metal and vias to the cells' pins
  and extracted no device, because the kit has no LVS deck.
- Equivalence with the RTL rests 72 of 49,800 compare points on random cycles,
  and the crossing search ran in function mode only.
- Mutants 10 and 19 survive; the verification document gives why.
- The models carry no on-chip variation derate, and there is no shift-mode
  model.

Known weaknesses: the worst setup path (+30.6 ps, engine 1's granularity into
its tag unit's clamp start) crosses from one clock quarter to another. Hold at
FF is +10.3 ps, only on scan paths between link-array entries behind
different clock gates. There are no spare flip-flops. The ECO stage has run
hold and resize repairs only; a setup, slew or capacitance round on the routed
database has not been exercised.

## Release 1.1

Release 1.1 is the four-engine derivative `sfq_slice4` at commit cb40620,
with the layout of commit 17fff69, beside release 1.0, which is unchanged.
`make signoff-slice4` rebuilds it in `build/sfq_slice4` from committed files
and ends in the sign-off command with the release bars; run from a clean clone
with an empty home it gave SIGNOFF PASS in 116 minutes (runs/release_1_1.rst).
`make signoff-record-slice4` renews its rows of `runs/signoff.csv`. `make
signoff` still builds and signs off release 1.0: from a clean clone of commit
985696d with an empty home it gave SIGNOFF PASS (29 passed, its record check
29 of 29) in 66 minutes. The derivative's runs are in
runs/derivative_layout.rst.

The hand-off set is built by `make views` into `build/sfq_slice4/views`, with
the same files as release 1.0's under the name `sfq_slice4`; the integration
notes give its figures.

Closed: every check of the sign-off command, in function and shift mode at SS,
TT and FF, with the outline goal; the project's own floorplan, outline, clock,
clock-tap, threshold-voltage, scan shift, X-propagation, link, view and flow
checks; and equivalence of the final netlist with the RTL.

Open or resting on estimates:

- Mutants: 29 of 30 caught in the all draw and 19 of 20 in the control draw.
  Neither survivor can be seen at the ports (verification document, section
  Four-engine mutants).
- The SRAMs have typical views only, so paths through them, the power and the
  IR drop are estimates, and their GDS cells are empty. The real memories must
  be merged before chip DRC and LVS.
- DRC ran on 74 of 368 windows. LVS traced metal and vias and extracted no
  device.
- Equivalence with the RTL rests 96 of 66,071 compare points on random cycles,
  and the crossing search ran in function mode only.
- The models carry no on-chip variation derate, and there is no shift-mode
  model.

Known weaknesses: the placement keeps 86.7% to 94.1% of each engine's
registers in its quarter, not all of them, and no fence holds them (see the
specification, section Four-engine derivative). Hold at FF is +11.6 ps, on a
shift between link-array entries, which have a clock gate each; the ECO added
5 hold buffers, against 21 in release 1.0. There are no spare flip-flops, and
the ECO stage has again run only a hold repair on the routed database. The
bench's slot rounds (verification document, section Fixed decision slots)
came after the release commit, and its sign-off did not run them.

## Revision B

Revision B fixes revision A's erratum (interface document, section Revision
history): in the cycle after an empty engine takes an event of length 0,
`STATUS.CALENDAR_EMPTY` read 0 and a `GRANULARITY` write completed with ERROR,
where the document gives 1 and OKAY. The frozen RTL stays in `rtl/`; the
change is `eco/revision_b.patch`, which make applies to a copy with the bench.
`make eco-final` and `make eco-final-slice4` take the released database, rebuilt
from main with the same checksums as at the release commits, compute the patch
from the resynthesized netlist, apply it on existing nets and spare gates, route
only the touched nets with every other wire held, and write the ECO's
database, fill and GDS in `build/eco_b` and `build/sfq_slice4/eco_b`. Each
engine's fix joins the end of the engine's chain of ANDs from `read_valid` to
the granularity write, where the 14-bit zero test of the event's length meets
the most slack. On engines 0 and 2 of the four-engine slice that test still
arrives too late there, so the patch computation builds the term again from the
14 length registers' outputs on eight spare gates each, beside the registers.
The run record is runs/eco_revision_b.rst. The three-engine slice's ECO
figures are from commit ceba4ee (`make eco-final`, `check-flow-b`, `frozen-b`,
`equivalence-b` and `equivalence-b-refused` on main); the four-engine slice's
are from commit 435c580 (`make eco-final-slice4`, `check-flow-b-slice4` and
`frozen-b-slice4` on main, and equivalence from its release clone's ECO lane);
the sign-off figures are from the release 1.2 runs (runs/release_1_2.rst).

| Check | `sfq_slice` | `sfq_slice4` |
|---|---|---|
| Cells added, removed, resized, moved (sign-off's frozen check) | 0, 0, 0, 0 | 0, 0, 0, 0 |
| Spare cells used | 9 | 21 |
| Nets rerouted | 29 | 79 |
| Masks changed | M1 to M7, V1 to V6 (M8, M9, V7, V8 held) | M1 to M7, V1 to V6 (M8, M9, V7, V8 held) |
| Router and rule violations | 0 | 0 |
| Patched netlist against revision B's RTL (eqcheck) | equivalent | equivalent |
| Against revision A (eqcheck, register by register) | refused | refused |
| Setup at SS in the ECO's own timing | +10.1 ps (engines +10.1, +17.4, +18.0) | +7.7 ps (engines +15.4, +7.7, +8.6, +39.5) |
| Hold at FF in the ECO's own timing | +11.1 ps | +11.5 ps |

Releases 1.0 and 1.1 rebuild and sign off from their own commits: clone the
release commit (aa34533 or cb40620) and run `make signoff` or `make
signoff-slice4` there; their records are runs/release_1_0.rst and
runs/release_1_1.rst.

The spares hold no flip-flop, so a change that needs state cannot be made on
metal alone on these bases.

## Release 1.2

Release 1.2 is revision B of both slices: `sfq_slice` at commit ceba4ee and
`sfq_slice4` at commit ed88728, each the released layout of revision A with
the patch above; later commits add records and documents only. `make signoff`
and `make signoff-slice4` rebuild each from committed files (revision A's
base, the patch and its route) and end in the sign-off command on revision B
with the release bars. Run from a clean clone with an empty home at its
release commit, each gave **SIGNOFF PASS** (runs/release_1_2.rst, which also
gives the four-engine slice's earlier run at e17237a, which failed on setup). The hand-off sets are
`build/eco_b/views` and `build/sfq_slice4/eco_b/views` (`make views`); the
integration notes say which views differ from releases 1.0 and 1.1.

| Sign-off command, release bars, clean clone | `sfq_slice` | `sfq_slice4` |
|---|---|---|
| Verdict | **SIGNOFF PASS**, 29 checks passed, record 29 of 29 | **SIGNOFF PASS**, 30 checks passed, record 85 of 85 |
| Setup at SS, function mode | +28.7 ps (release 1.0: +30.6 ps) | +15.7 ps (release 1.1: +30.5 ps) |
| Hold at SS, TT and FF | +33.3, +18.3, +10.3 ps | +34.3, +20.1, +11.6 ps |
| Shift mode setup at SS | +7.60 ns | +7.55 ns |
| Core clock latency and skew at SS | 258.3 ps, 36.0 ps | 274.8 ps, 46.0 ps |
| Power at TT, IR drop (estimates) | 90.08 mW, 2.69% (18.8 mV) | 119.64 mW, 1.28% (9.0 mV) |
| Bench, gate-level simulation, mutants | 16 of 16, 24 of 24, 93.3% (control 100%) | 16 of 16, 24 of 24, 96.7% (control 95.0%) |
| Frozen against the released layout | 10 of 10, 29 nets rerouted | 10 of 10, 79 nets rerouted |

The three-engine slice's worst setup path runs through engine 1's new join
(`event_length[1]`, through the zero test and the OA211, to `cur[1]`). The
four-engine slice's is `event_length[4]` to `tag_increment[13]` in engine 2:
a path of release 1.1 that the rebuilt term's tap on that register slowed by
the load of its new wire. Each slice's `runs/signoff.csv` rows for the figures
that moved (setup slack, synthesized cells, wire length, power) were renewed
from main's build by `signoff run signoff/<slice>_b.toml --only
slack,size,routing,power --record` (the three-engine slice's at ceba4ee, the
four-engine slice's at 435c580, the same layout as ed88728); the release runs'
record checks compared against the rows of releases 1.0 and 1.1, and every
figure lay within its tolerance.

Closed: every check of the sign-off command on revision B of both slices, in
function and shift mode at SS, TT and FF, with every goal, the outline goal
and the frozen check; equivalence of each patched netlist with revision B's
RTL and its refusal against revision A's; the project's held-wire, flow,
X-propagation and view checks on the patched layouts.

Open or resting on estimates:

- The SRAMs have typical views only, so paths through them, the power and the
  IR drop are estimates, and their GDS cells are empty.
- DRC ran on a sample of windows (56 of 280 and 74 of 368). LVS traced metal
  and vias and extracted no device.
- The rtl check rests 72 of 49,800 and 96 of 66,071 compare points on random
  cycles; the crossing search ran in function mode only.
- Mutants: the four-engine slice's survivors are release 1.1's (mutants 9
  and 91, verification document, section Four-engine mutants); the
  three-engine slice's two are listed by the command.
- The patch computation chose its joins by its own delay estimate; the figures
  above are measured on the routed layouts.

Known weaknesses: the four-engine slice's setup margin is +15.7 ps, half of
release 1.1's, and its worst path is a register path slowed by a tap of the
rebuilt term; the spares on engine 2 reach into the channel between two macros
over 35 um of wire.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs both slices side by side, four recipes at a time (`CI_JOBS`), and on
each the revision B lane after the released layout. A dry run of commit 12f44cd
from a clean clone with an empty home passed in 44 minutes (2,643 s), with a
sign-off slack run beside it for part of the time; its patches and ECO DEFs
were identical to those built on main (runs/runs.csv). Before revision B, a
dry run of 41dfa76 alone on the machine passed in 24 minutes. A dry run of
commit 2f17c4f, with the later join, the rebuilt terms and the patch
computation's small cases, passed from a clean clone with an empty home alone
on the machine in 36 minutes (2,156 s); its patches and ECO DEFs of both slices
were identical to main's.

| Target | What it does |
|---|---|
| `make kit` | builds the release-applied kit in `build/kit` (no 256x64 views) |
| `make check-release` | fails if the kit or a netlist holds a 256x64 macro |
| `make synth` | synthesis to `build/synth/sfq_slice.v` |
| `make place` | floorplan, power grid, scan swap, global placement, spare cells, scan stitching, repair |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree, routing, the post-route ECO, fill, GDS |
| `make bench` | the testbench runs in the simulator |
| `make model` | the Murphi ordering models (outside CI) |
| `make views` | revision B's hand-off views of both slices in `build/eco_b/views` and `build/sfq_slice4/eco_b/views` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for both modes); `make slice-views` writes revision A's; see `doc/integration.rst` |
| `make eco-final` | revision B's patch, its route with every other wire held, fill and GDS, in `build/eco_b` |
| `make check-eco-patch-cases` | the patch computation on a small case (`tests/cases/eco_small`): the later join, the refusal of two wrong patches, the term rebuilt from the registers when the zero test is late, and the refusal of that patch with a bit left out |
| `make signoff` | the whole flow from a clean build, revision B's ECO, the project's own checks, the views, equivalence and the sign-off command on revision B with the release bars |
| `make signoff-record` | the same, with the sign-off command renewing `runs/signoff.csv` instead of the release bars |
| `make picture`, `make floorplan-picture` | the layout picture and the specification's floorplan figure |
| `make report-taps` | lists the core paths under 50 ps of setup slack at SS whose ends hang from different clock taps |
| `make bench-cases` | the workload with a throttled enqueue link, which the bench's link check must fail |
| any target with `-slice4` appended | the same for the four-engine derivative in `build/sfq_slice4`, such as `make signoff-slice4` |

`build/` should be a link to a scratch folder; nothing under it is committed.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/`. The
synthesis, placement and routing, simulation and equivalence tools, their
versions and the step each runs are listed in `tools/README.rst`. OpenROAD,
KLayout, Verilator, Yosys and Rumur (for `make model`) are used too.

The slice is one flat level, so flat timing across a hierarchy does not apply.

## Documents

- `doc/plan.rst`: the specification, with budgets, clocks and floorplan
- `doc/interface.rst`: ports, link contract, register map, resets
- `doc/integration.rst`: the hand-off views and what chip integration needs
- `doc/engine.rst`: the engine's pipeline cycle by cycle
- `doc/ordering.rst`: the Murphi models
- `doc/verification.rst`: the testbench and its runs
- `doc/design_review.rst`: the review findings, fixes and covering runs
- `doc/memory_release.rst`: the memory-release note
- `runs/`: the run table and records
