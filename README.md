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

![Placed layout](doc/layout.png)

The design is **not signed off**. The status and the open items are below and
in `signoff/pending`.

## Targets and results

Figures are from the first whole sign-off run (runs/signoff_first.rst; layout
of commit 1a40e50) and the testbench's runs in sign-off (commit 80de413).

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +31.8 ps | met |
| Fabric clock | 2.5 ns | met (slack check passed) | met |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +9.5 ps (sign-off); -29.2 ps in the router's own report | met at sign-off |
| Shift mode, both clocks at 10 ns | slack >= 0 | setup +7.69 ns, hold +9.5 ps | met |
| Core insertion delay at SS | <= 380 ps | 226 ps mean, 44.8 ps skew | met |
| Clock-pin slew at TT | <= 60 ps | 46.6 ps | met |
| Credit to decision | <= 6 cycles | 5 | met |
| Enqueue to searchable | <= 8 cycles | 6 | met |
| Decision and enqueue interval | 4 cycles | 4.0, 4.0 | met |
| Port budgets (360, 455, 1,000 ps) | as locked | constraints pass; port skew 27 ps | met |
| Outline 1.5:1, 63% starting utilization | 1.5:1, 63% | 196.0 x 130.7 um, 63.1% at floorplan, 66.9% final | met |
| Signal layers M1 to M7, supply on M8 and M9 | | routing check passed | met |
| SLVT share | <= 28% | 3.8% | met |
| Static IR drop at 1.5 mW a macro | <= 3% | not measured yet (final netlist did not read) | open |
| Router violations, DRC, LVS | 0 | 0, 0 beyond stock classes, pass | met |
| No 256x64 macro | none | none (make check-release) | met |
| Coverage, lines and branches | >= 90% | 99.6%, 99.4% | met |
| Mutants, all and control | >= 85%, >= 70% | 90% (27 of 30), 90% (18 of 20) | met |
| Equivalence, structure, crossings, power | pass | final netlist did not read at that run (fixed since, not rerun) | open |

The open items are listed with their causes in `signoff/pending`.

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
| `make signoff` | the whole flow from a clean build and the sign-off command |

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
- `doc/engine.rst`: the engine's pipeline cycle by cycle
- `doc/ordering.rst`: the Murphi models
- `doc/verification.rst`: the testbench and its runs
- `doc/design_review.rst`: the review findings, fixes and covering runs
- `doc/memory_release.rst`: the memory-release note
- `runs/`: the run table and records
