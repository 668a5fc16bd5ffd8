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

![Final layout, cells coloured by unit](doc/layout.png)

The slice is signed off at its targets on the frozen RTL; the run and its
figures are below.

## Targets and results

The RTL is frozen at commit 0b2d9a8 (runs/rtl_freeze.rst). From here on an
RTL change needs a reason from a report, a review or a failing test, written
in its commit and its run record.

One whole sign-off run on the layout of commit 056bf70, in both modes at SS,
TT and FF, gave **SIGNOFF PASS** (28 checks passed; runs/rtl_freeze.rst). The
figures below are from that run unless another command is named.

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +31.1 ps | met |
| Fabric clock | 2.5 ns | met (slack check passed) | met |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +30.7, +17.3, +9.0 ps | met |
| Shift mode, both clocks at 10 ns | slack >= 0 | setup +7.59 ns, hold +9.0 ps | met |
| Core clock insertion at SS | <= 380 ps | 255.3 ps mean; 253.6 to 297.7 ps by `make check-clock` | met |
| Clock skew, port skew | | 40.6 ps, 20.5 ps | |
| Clock-pin slew at TT | <= 60 ps | 47.2 ps | met |
| Credit to decision | <= 6 cycles | 5 | met |
| Enqueue to searchable | <= 8 cycles | 6 | met |
| Decision and enqueue interval | 4 cycles | 4.0, 4.0 | met |
| Port budgets (360, 455, 1,000 ps) | as locked | constraints and electrical checks pass | met |
| Outline 1.5:1, 63% starting utilization | 1.5:1, 63% | die 196.02 x 130.68 um (25,616 um2), core 23,991 um2; 63.1% at the floorplan, 66.1% final by `make check-outline` | met |
| Signal layers M1 to M7, supply on M8 and M9 | | routing check passed | met |
| SLVT share | <= 28% | 3.7% (`make check-vt`) | met |
| Static IR drop at 1.5 mW a macro, fed at the M9 pins | <= 3% | 2.69% (18.8 mV), estimate | met |
| Power at TT, function workload | | 89.7 mW (macros 72.9 mW), estimate | |
| Router violations, DRC, LVS | 0 | 0, 0 beyond stock classes, pass | met |
| Equivalence with the synthesized netlist and the RTL | pass | pass (rtl: 72 of 49,800 points by random cycles) | met |
| Gate-level simulation, crossings, structure | pass | pass | met |
| No 256x64 macro | none | none (make check-release) | met |
| Coverage, lines and branches | >= 90% | 99.9%, 99.7% | met |
| Mutants, all and control | >= 85%, >= 70% | 93.3%, 100% | met |

Figures that rest on the SRAMs' typical-only views (paths through the
macros, power and IR drop) are estimates. `signoff/pending` lists any open
item; it is empty at this run.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make kit` | builds the release-applied kit in `build/kit` (no 256x64 views) |
| `make check-release` | fails if the kit or a netlist holds a 256x64 macro |
| `make synth` | synthesis to `build/synth/sfq_slice.v` |
| `make place` | floorplan, power grid, scan swap, placement, scan stitching, repair |
| `make route`, `make finish` | clock tree, routing, fill, GDS |
| `make bench` | the testbench runs in the simulator |
| `make model` | the Murphi ordering models (outside CI) |
| `make views` | the hand-off views in `build/views` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for both modes); see `doc/integration.rst` |
| `make signoff` | the whole flow from a clean build, the project's own checks and the sign-off command |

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
