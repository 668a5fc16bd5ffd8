# Williwaw-SFQ

Williwaw-SFQ is one slice of a broadband gateway traffic manager's scheduler:
start-time fair queuing engines behind one dispatcher, each scheduling the 256
subscriber-group queues of one 100GbE access port over a calendar of 1,024
buckets. The buffer manager sends enqueue events, the port shaper sends
credits, and the slice answers each credit with the next queue to serve.
Software sets weights and bucket granularity over AHB-Lite. The slice
(`sfq_slice`) is closed flat on ASAP7 at 1.1 GHz, with three engines and 12
SRAM macros (the size rule of the specification picks three; see
runs/engine_count.rst).

![Final layout, registers coloured by unit](doc/layout.png)

The picture is the final layout of commit aaff129 (`make picture`). Registers
are coloured by unit: dispatcher light green, AHB slave and its crossing
yellow, tag units cyan, queue-state units magenta, bucket lists red, bitmaps
dark green and dequeue units purple. The queue-state banks are the magenta
blocks and the bucket heads and tails the dark red ones. Logic cells keep no
unit's name and are grey. Engines 0 and 1 have their macros at the north edge,
engine 2 at the south-west.

The slice is signed off at its targets as release 1.0; the run and its
figures are below.

## Targets and results

The RTL is frozen at commit 0b2d9a8 (runs/rtl_freeze.rst). An RTL change
needs a reason from a report, a review or a failing test, written in its
commit and its run record.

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
macros, power and IR drop) are estimates. `signoff/pending` lists any open
item; it is empty.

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

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make kit` | builds the release-applied kit in `build/kit` (no 256x64 views) |
| `make check-release` | fails if the kit or a netlist holds a 256x64 macro |
| `make synth` | synthesis to `build/synth/sfq_slice.v` |
| `make place` | floorplan, power grid, scan swap, global placement, spare cells, scan stitching, repair |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree, routing, the post-route ECO, fill, GDS |
| `make bench` | the testbench runs in the simulator |
| `make model` | the Murphi ordering models (outside CI) |
| `make views` | the hand-off views in `build/views` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for both modes); see `doc/integration.rst` |
| `make signoff` | the whole flow from a clean build, the project's own checks, the views, equivalence and the sign-off command with the release bars |
| `make signoff-record` | the same, with the sign-off command renewing `runs/signoff.csv` instead of the release bars |
| `make picture`, `make floorplan-picture` | the layout picture and the specification's floorplan figure |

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
