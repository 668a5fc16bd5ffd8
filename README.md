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
gateways that serve four access ports with one slice, is the same RTL at four
engines under a top of its own, with 16 SRAM macros, closed flat the same way.

![Final layout, registers coloured by unit](doc/layout.png)

The picture is the final layout of `sfq_slice` at release 1.3 (`make
picture`). Registers are coloured by unit: dispatcher light green, AHB slave
and its crossing yellow, tag units cyan, queue-state units magenta, bucket
lists red, bitmaps dark green and dequeue units purple. The queue-state banks
are the magenta blocks and the bucket heads and tails the dark red ones. Logic
cells keep no unit's name and are grey. Engines 0 and 1 have their macros at
the north edge, engine 2 at the south-west.

![Final layout of the four-engine derivative](doc/layout_slice4.png)

The second picture is the final layout of `sfq_slice4` at release 1.3 (`make
picture-slice4`), in the same colours. Each engine has its four macros along
its quarter's outer edge, engines 0 and 1 in the north half and 2 and 3 in the
south half: the two queue-state banks (magenta) face each other across the tag
unit, and the heads and tails (dark red) across the bucket lists. The
dispatcher lies across the middle, and the AHB slave at the south edge's
centre between engines 2 and 3.

Revision C of both slices is signed off at its targets as release 1.3, from a
new layout of each; the runs and their figures are below.

| Revision | `ID[7:4]` | Layouts | Change | State |
|---|---|---|---|---|
| A | 0 | releases 1.0 (`sfq_slice`, aaff129) and 1.1 (`sfq_slice4`, 17fff69) | first release | signed off |
| B | 1 | revision A's base layers with a patch on metal and spare gates | an event of length 0 leaves the engine's calendar empty; revision field in `ID` | signed off, release 1.2 (`sfq_slice` from ceba4ee, `sfq_slice4` from ed88728) |
| C | 2 | new layouts of both slices from `rtl/` | the AHB slave answers from the first edge after its reset; the decision merge serves every waiting engine in turn after the shaper held a decision; every stored tag is judged by its age; power and static drop at SS | signed off, release 1.3 (`sfq_slice` from efc1a91, `sfq_slice4` from 3e42689) |

## Targets and results

The RTL of revision C is commit 83bd1bf. An RTL change needs a reason from a
report, a review or a failing test, written in its commit and its run record.
The figures below are from the release 1.3 sign-off runs (runs/release_1_3.rst)
unless another command is named.

### `sfq_slice`

`make signoff` from a clean clone of commit efc1a91, with an empty home, ran
the sign-off command with the release bars in both modes at SS, TT and FF and
gave **SIGNOFF PASS** (29 checks passed, record 38 of 38).

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +32.5 ps | met |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +27.2, +18.9, +10.3 ps | met |
| Shift mode, both clocks at 10 ns | slack >= 0 | setup +7.63 ns, hold +10.3 ps | met |
| Core clock insertion at SS | <= 380 ps | 264.4 ps mean arrival; 268.8 to 310.6 ps by `make check-clock` | met |
| Clock skew, port skew | | 38.6 ps, 13.6 ps | |
| Clock-pin slew at TT | <= 60 ps | 47.0 ps | met |
| Credit to decision | <= 6 cycles | 5 | met |
| Enqueue to searchable | <= 8 cycles | 6 | met |
| Decision and enqueue interval | 4 cycles | 4.0, 4.0 | met |
| Port budgets (360, 455, 1,000 ps) | as locked | constraints and electrical checks pass | met |
| Size | planned about 80,000 instances and 16 macros at four engines | three engines by the size rule, 12 macros, 79,418 placed cells (70,638 logic cells after synthesis) | met |
| Outline 1.5:1, 63% starting utilization | 1.5:1, 63%; die at most 25,616 um2 | die 196.02 x 130.68 um (25,616 um2), core 23,991 um2; 64.3% at the floorplan, 68.5% final | met |
| Spare cells | about 1% of the cell area | 131 clusters, 1,179 cells, 0.92% of the standard cells at the spare stage | met |
| Signal layers M1 to M7, supply on M8 and M9 | | routing check passed | met |
| SLVT share | <= 28% | 2.95% (`make check-vt`) | met |
| Static IR drop at SS, 1.5 mW a macro, fed at the M9 pins | <= 3% on each rail | VSS 1.38% (8.7 mV), VDD 1.36% (8.6 mV), estimate | met |
| Power at SS, function workload | | 87.4 mW (macros 72.9 mW), estimate | |
| Router violations, DRC, LVS | 0 | 0, 0 beyond stock classes, pass | met |
| Equivalence with the synthesized netlist and the RTL | pass | pass (rtl: 72 of 49,770 points by random cycles) | met |
| Gate-level simulation, crossings, structure | pass | pass | met |
| No 256x64 macro | none | none (`make check-release`) | met |
| Coverage, lines and branches | >= 90% | 99.9%, 99.7% | met |
| Mutants, all and control | >= 85%, >= 70% | 93.3%, 100%; 96.7%, 100% with the bench of 85952a3 | met |

Figures that rest on the SRAMs' typical-only views (paths through the
macros, power and IR drop) are estimates.

### `sfq_slice4`

`make signoff-slice4` from a clean clone of commit 3e42689, with an empty
home, ran the sign-off command with the release bars in both modes at SS, TT
and FF and gave **SIGNOFF PASS** (29 checks passed, record 94 of 94).

| Target | Limit | Measured | State |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, 27 ps uncertainty | 909 ps, slack >= 0 | +29.8 ps | met |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +33.9, +20.7, +9.8 ps | met |
| Shift mode, both clocks at 10 ns | slack >= 0 | setup +7.63 ns, hold +9.8 ps | met |
| Core clock insertion at SS, every flop and all 16 macro clock pins | <= 380 ps | 265.9 ps mean arrival; 271.9 to 306.8 ps by `make check-clock-slice4` | met |
| Clock skew, port skew | | 32.6 ps, 12.0 ps | |
| Clock-pin slew at TT | <= 60 ps | 45.0 ps | met |
| Credit to decision, every engine | <= 6 cycles | 5 | met |
| Enqueue to searchable, every engine | <= 8 cycles | 6 | met |
| Decision and enqueue interval, every engine, link busy every cycle | 4 cycles | 4.0, 4.0; link occupancy 1.0 | met |
| Port budgets (360, 455, 1,000 ps) | as locked | constraints and electrical checks pass | met |
| Size | planned about 80,000 instances and 16 macros | 16 macros, 99,254 placed cells (89,850 logic cells after synthesis) | see below |
| Outline 1.5:1, 63% starting utilization | 1.5:1, 63%; die at most 33,805 um2 | die 225.18 x 150.12 um (33,804 um2), core 31,949 um2; 63.0% at the floorplan, 66.7% final | met |
| Spare cells | about 1% of the cell area | 187 clusters, 1,683 cells, 1.09% of the standard cells at the spare stage | met |
| Signal layers M1 to M7, supply on M8 and M9 | | routing check passed | met |
| SLVT share | <= 28% | 3.73% (`make check-vt-slice4`) | met |
| Static IR drop at SS, 1.5 mW a macro, fed at the M9 pins | <= 3% on each rail | VSS 1.58% (10.0 mV), VDD 1.48% (9.3 mV), estimate | met |
| Power at SS, function workload | | 115.7 mW (macros 97.2 mW), estimate | |
| Router violations, DRC, LVS | 0 | 0, 0 beyond stock classes, pass | met |
| Equivalence with the synthesized netlist and the RTL | pass | pass (rtl: 96 of 66,029 points by random cycles) | met |
| Gate-level simulation, crossings, structure | pass | pass | met |
| No 256x64 macro | none | none (`make check-release-slice4`) | met |
| Coverage, lines and branches | >= 90% | 99.9%, 99.7% | met |
| Mutants, all and control | >= 85%, >= 70% | 90.0%, 95.0%; 93.3%, 95.0% with the bench of 85952a3 | met |

The derivative differs from the plan's size because each engine adds about
23,000 placed cells, most of them in its 1,024-bit bitmap and search, its
256-entry link array and its epoch vectors (runs/engine_count.rst). The
planned 80,000 was an estimate, and the derivative stays well under the limit
of 160,000 cells.

`signoff/pending` is empty.

## Release 1.3

Release 1.3 is revision C of both slices, each a new layout of the sources in
`rtl/`: `sfq_slice` from commit efc1a91 and `sfq_slice4` from commit 3e42689.
`make signoff` and `make signoff-slice4` rebuild each from committed files in a
clean build and end in the sign-off command with the release bars, so any open
item or unmet goal fails them. The release record is runs/release_1_3.rst. The
release bars compare the figures with `runs/signoff.csv`, whose rows of both
slices were renewed from the same layouts by `signoff run --only
bench,size,placement,routing,slack,power,exceptions,constrained,clocks
--record`.

Since the release only the bench and the documents have changed; the RTL and
both layouts are as released. At commit 85952a3, with the held-turn cases and
the held bound of the interface's wait for a turn, `make signoff` from a clean
clone with an empty home ended in **SIGNOFF PASS** (29 checks passed, record 40
of 40) in 44 minutes, with mutants at 96.7% and 100% (only mutant 20 left) and
a final DEF identical to the release's. At the same commit `make
signoff-slice4` ended in **SIGNOFF PASS** (29 checks passed, record 96 of 96)
in 80 minutes, with mutants at 93.3% and 95.0% (mutants 9, 26 and 91 left) and
a final DEF identical to the release's.

The hand-off sets are built by `make views` into `build/views` and
`build/sfq_slice4/views` and are not committed. The integration notes
(doc/integration.rst) describe the views and what the top needs, and
doc/memory_release.rst the memory release.

| View | File | How it is built |
|---|---|---|
| Routed block | `sfq_slice.gds` | the final DEF merged with the kit's cell layouts by KLayout |
| Abstract | `sfq_slice.lef` | abstract of the final database, with signal and supply pins |
| Timing models | `sfq_slice_SS.lib`, `_TT.lib`, `_FF.lib` | one session a corner on the final SPEF, function mode, no port drivers |
| Netlist | `sfq_slice.v` | the final netlist, spares and ECO cells included |
| Parasitics | `sfq_slice.spef` | extraction of the final database with the kit's rules |
| Constraints | `sfq_slice_func.sdc`, `sfq_slice_shift.sdc` | the project's SDC read in each mode on the routed tree |

The four-engine set has the same files under the name `sfq_slice4`.

Closed: every check of the sign-off command on both slices, in function and
shift mode at SS, TT and FF, with every goal and the outline goal; the
project's own floorplan, outline, clock, threshold-voltage, scan shift,
X-propagation, view and flow checks with their failing cases; equivalence of
each final netlist with the RTL and its refusal of a faulty netlist; the
bench's revision C tests, each seen to fail on revision B.

Open or resting on estimates:

- The SRAMs have typical views only, so paths through them, the power and the
  IR drop are estimates, and their GDS cells are empty. The real memories must
  be merged before chip DRC and LVS.
- DRC ran on a sample of windows (56 of 280 on the slice, 74 of 368 on the
  derivative). LVS traced metal and vias to the cells' pins and extracted no
  device, because the kit has no LVS deck.
- Equivalence with the RTL rests 72 of 49,770 (slice) and 96 of 66,029 (derivative)
  compare points on random cycles, and the crossing search ran in function
  mode only.
- Mutants: the slice's release run left mutants 19 and 20. Tests added after
  the release commit (commit 1feef74) catch mutant 19 (a five-cycle
  congestion window); mutant 20 sets queue 240's previous-epoch mark beside
  its current one, which no sequence at the ports can show (verification
  document, section Mutants). The derivative's release run caught 27 of 30
  and 19 of 20 and left mutants 5, 9, 26 and 91. The wrap_search test, added
  after the release (commit dd48882), catches mutant 5 (engine 2's
  `group_below_q[7]` stuck at 0 in the bitmap): the derivative's mutant check
  then caught 28 of 30 and 19 of 20. Mutant 26 (`!core_access` stuck at 1 in
  the AHB slave's `HRDATA` register) changes `HRDATA` only in a wait state,
  which AHB-Lite gives no meaning, and 9 and 91 are release 1.1's, which no
  sequence at the ports can show (verification document, section Four-engine
  mutants).
- After both resets, or a core reset, a core register access in the first
  fabric cycles ends in ERROR while the core sweeps its memories, as the
  register map gives; an `INV_WEIGHT` write there does not land. After a
  fabric reset alone it lands.
- The sign-off bench runs the starving `dec_ready` patterns that were found
  and a four-engine pattern at every credit phase. `make bench-sweep` runs all
  231 periodic patterns of period 3 to 6 and 8 open on at least half their
  edges, at each of four credit phases (924 cases), outside the sign-off
  list; at commit 9d97905 every case passed on both slices (verification
  document, section Pattern sweep).
- The models carry no on-chip variation derate, and there is no shift-mode
  model.

Known weaknesses: hold at FF is +10.3 ps on the slice, on a scan shift between
link-array entries, and +9.8 ps on the derivative, on an input of a queue-state
bank (an estimate, since the SRAM has a typical view only). For four cycles
after the shaper holds a decision, a fresh credit can lose its reserved turn to
the round robin; the bench's hold rounds allow such a credit up to `ENGINES` +
5 cycles. A credit queued behind decisions that the shaper held waits for them,
and is outside the credit-to-decision limit (interface document, Latency and
rate). A held credit's decision waits for a free turn on the decision link, and
after a hold the other engines' waiting decisions can take up to `ENGINES` - 1
free turns first: at four engines the bench's held-turn cases answer such a
credit 23 cycles after its queue's enqueue, within the bound of 29
(verification document, section Held credits after a hold). Under periodic
`dec_ready` patterns the link is not always shared evenly: in the pattern sweep
the fewest decisions of one engine came to 0.74 of an even share where the
pattern holds a decision at least once in every five cycles, on both slices,
and to 0.60 (slice) and 0.49 (derivative) where it stays open five cycles or
more; the interface bounds the decisions that leave ahead of an engine's
waiting one, not the shares. There are no spare flip-flops, and the ECO stage
has run only hold and resize repairs on the routed database.

## Earlier releases

Each earlier release rebuilds and signs off from its own commit: clone it and
run `make signoff` or `make signoff-slice4` there.

- Release 1.0, `sfq_slice` revision A: commit aa34533, layout of aaff129
  (runs/release_1_0.rst, runs/closure.rst).
- Release 1.1, `sfq_slice4` revision A: commit cb40620, layout of 17fff69
  (runs/release_1_1.rst, runs/derivative_layout.rst).
- Release 1.2, revision B of both, a metal-only patch of those layouts on
  their spare gates: `sfq_slice` from ceba4ee and `sfq_slice4` from ed88728
  (runs/release_1_2.rst, runs/eco_revision_b.rst). The patch is
  `eco/revision_b.patch`. Its lane, `eco/revision_b.mk` and `eco/eco_layout.mk`
  with the scripts `flow/eco_timing.tcl`, `flow/eco_patch.py`,
  `flow/eco_netlist.py`, `flow/eco_apply.tcl`, `flow/eco_route.tcl`,
  `flow/eco_finish.tcl` and `flow/check_held_wires.py`, and its small cases in
  `tests/cases/eco_small`, run at commit eae9004, where `make eco-final` and
  `make check-eco-patch-cases` build them; the build of later commits does not
  read them.

## Building

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
It runs both slices side by side, four recipes at a time (`CI_JOBS`): for each,
the sign-off command's source checks and bench (with mutants and coverage on
the three-engine slice), the layout at full size through GDS and its early
sign-off, the project's own checks with their failing cases, the hand-off
views, and equivalence of the routed netlist with the RTL. Dry runs from a
clean clone with an empty home, beside the four-engine slice's release run,
passed at commit 3e42689 in 18 minutes (1,074 s) and at 1feef74, with the
bench's hold rounds and neighbour marks, in 17 minutes (1,004 s), and at
61b4b44, with the wrap_search test and the counting rule, in 17 minutes
(1,015 s), and at 85952a3, with the held-turn cases, in 18 minutes (1,055 s)
(runs/runs.csv).

| Target | What it does |
|---|---|
| `make kit` | builds the release-applied kit in `build/kit` (no 256x64 views) |
| `make check-release` | fails if the kit or a netlist holds a 256x64 macro |
| `make synth` | synthesis to `build/synth/sfq_slice.v` |
| `make place` | floorplan, power grid, scan swap, global placement, spare cells, scan stitching, repair |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree, routing, the post-route ECO, fill, GDS |
| `make bench` | the testbench runs in the simulator |
| `make model` | the Murphi ordering models (outside CI) |
| `make views` | the hand-off views of both slices in `build/views` and `build/sfq_slice4/views` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for both modes); see `doc/integration.rst` |
| `make signoff` | the whole flow from a clean build, the project's own checks, the views, equivalence and the sign-off command with the release bars |
| `make signoff-record` | the same, with the sign-off command renewing `runs/signoff.csv` instead of the release bars |
| `make picture`, `make floorplan-picture` | the layout picture and the specification's floorplan figure |
| `make report-taps` | lists the core paths under 50 ps of setup slack at SS whose ends hang from different clock taps |
| `make bench-cases` | the workload with a throttled enqueue link, which the bench's link check must fail |
| `make bench-sweep` | the 924 cases of the `dec_ready` pattern sweep, outside CI and sign-off (about 6 minutes on the derivative) |
| any target with `-slice4` appended | the same for the four-engine derivative in `build/sfq_slice4`, such as `make signoff-slice4` |

`build/` should be a link to a scratch folder; nothing under it is committed.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/`, which
also holds the locked limits of a 1.25 GHz speed grade of the slice
(`sfq_slice_1250.limits.toml`); no configuration reads them yet. The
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
