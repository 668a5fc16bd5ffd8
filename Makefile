# Williwaw-SFQ slice: build, flow and sign-off

TOP      := sfq_slice
BUILD    := build
KIT      := $(BUILD)/kit
THREADS  ?= 8
# The sign-off command's jobs: at four engines eight jobs need more memory than this machine's 47 GB.
SIGNOFF_JOBS ?= $(THREADS)
ENGINES  ?= 3
DESIGN   ?= design.json

export TOP BUILD KIT THREADS ENGINES DESIGN

.PHONY: all help
all: place

help:
	@echo "make kit | synth | floorplan | place | cts | route | finish | bench | model | ci | signoff | check-*"

# The four-engine derivative: its own top, design file and build folder, on the same kit. Any target
# with -slice4 appended runs for it, such as make place-slice4 or make signoff-slice4.
SLICE4 := TOP=sfq_slice4 ENGINES= DESIGN=design_slice4.json BUILD=$(BUILD)/sfq_slice4 KIT=$(KIT) \
          SDC_FILE=constraints/sfq_slice4.sdc CI_BENCH_CHECKS=lock,design,bench SIGNOFF_JOBS=4 \
          PICTURE_SUFFIX=_slice4
%-slice4:
	$(MAKE) --no-print-directory $* $(SLICE4)

# Tool recipes are kept apart, so that the tools can change without touching this file.
-include tools/*.mk
-include flow/*.mk

# Continuous integration, in about half an hour: for each slice, the sign-off's source checks, the memory
# release, the flow at full size through GDS, its early sign-off, the project's own checks, the hand-off views
# and their check, and equivalence of the routed netlist with the RTL; mutants and coverage for the
# three-engine slice.
# The two slices run side by side after the shared kit is built, CI_JOBS recipes at a time across both.
CI_JOBS ?= 4
.PHONY: ci ci-level ci-bench ci-release ci-flow ci-early ci-checks ci-equivalence check-flow check-flow-cases signoff
ci:
	$(MAKE) --no-print-directory kit
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-level-slice4 ci-level

ci-level: ci-bench ci-flow ci-release ci-early ci-checks ci-equivalence

CI_BENCH_CHECKS ?= lock,design,bench,mutants,coverage
ci-bench:
	signoff run signoff/$(TOP).toml --only $(CI_BENCH_CHECKS) --out $(BUILD)/signoff/bench

# The release check reads every netlist that the flow wrote, so it waits for the flow.
ci-release: ci-flow
	$(MAKE) --no-print-directory check-release check-release-cases

ci-flow: $(BUILD)/pnr/6_final.odb $(BUILD)/pnr/6_final.gds check-flow

ci-early: $(BUILD)/pnr/3_place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff/early

ci-checks: check-floorplan check-floorplan-cases check-vt check-vt-cases check-outline check-outline-cases \
           check-clock check-clock-cases check-scan-shift check-scan-shift-cases check-flow-cases xcheck bench-cases report-taps \
           slice-views check-views-cases

ci-equivalence: $(BUILD)/pnr/6_final.odb
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(BUILD)/pnr/6_final.v EQUIVALENCE_NAME=equivalence_final
	$(MAKE) --no-print-directory equivalence-fault

# make views writes the hand-off sets of both slices, in build/views and build/sfq_slice4/views.
.PHONY: views
ifeq ($(TOP),sfq_slice)
views: slice-views slice-views-slice4
else
views: slice-views
endif

# Routing and timing of the last stage, held to signoff/pending
check-flow: $(BUILD)/pnr/6_final.odb
	tclsh flow/check_flow.tcl $(BUILD)/pnr/6_final.log $(BUILD)/pnr/5_2_route.log $(BUILD)/pnr/5_3_eco.log signoff/pending

# The check must refuse a stage log with negative hold slack, and an ECO that left router violations,
# when nothing lists them.
check-flow-cases:
	@if tclsh flow/check_flow.tcl tests/cases/flow_negative_hold.log tests/cases/flow_route_clean.log \
	    tests/cases/flow_eco_unchanged.log /dev/null; then \
	    echo "check-flow-cases: the check passed negative hold slack"; exit 1; fi
	@if tclsh flow/check_flow.tcl tests/cases/flow_final_met.log tests/cases/flow_route_clean.log \
	    tests/cases/flow_eco_violations.log /dev/null > $(BUILD)/check_flow_eco.log; then \
	    echo "check-flow-cases: the check passed an ECO that left router violations"; exit 1; fi
	@grep "FAIL: flow_router_drc 3" $(BUILD)/check_flow_eco.log
	@tclsh flow/check_flow.tcl tests/cases/flow_final_met.log tests/cases/flow_route_clean.log \
	    tests/cases/flow_eco_unchanged.log /dev/null
	@echo "check-flow-cases: passed, the negative hold slack and the ECO's violations were refused"

# The whole sign-off: every stage of the layout from a clean build, the project's own checks, the views and
# equivalence, then the sign-off command with the release bars, which fail on any open item or unmet goal.
# The release bars compare the figures with runs/signoff.csv, which signoff-record renews in a run of its own,
# without the bars. Earlier releases sign off from their own commits.
.PHONY: signoff-record
signoff: ci-flow ci-release ci-checks ci-equivalence
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --release

signoff-record: ci-flow ci-release ci-checks ci-equivalence
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --record
