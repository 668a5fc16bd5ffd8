# Layout flow: settings by stage, and what each stage is built from

PNR_DIR       ?= $(BUILD)/pnr
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
SDC_FILE      ?= constraints/$(TOP).sdc
SIGNOFF_MODE  ?= func

# every stage
export DESIGN_NAME       := $(TOP)
export PLATFORM_DIR      ?= $(abspath $(KIT))
export RESULTS_DIR       := $(PNR_DIR)
export SYNTH_NETLIST SDC_FILE SIGNOFF_MODE
export ASAP7_USE_VT      := LVT RVT SLVT
export DONT_USE_CELLS    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export REPAIR_ONLY_CELLS := *_ASAP7_75t_SL
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# floorplan
export PLACE_SITE          := asap7sc7p5t
export DIE_AREA            := 0 0 196.02 130.68
export CORE_AREA           := 3.078 2.16 192.942 128.52
export CORE_UTILIZATION    := 63
export CORE_ASPECT_RATIO   := 0.6667
export MACRO_PLACE_HALO    := 1 1
export MACRO_PLACE_CHANNEL := 12
export HOLD_BUF_CELL       := BUFx2_ASAP7_75t_R
export IO_PLACER_H         := M4
export IO_PLACER_V         := M5
export TAP_CELL_NAME       := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE        := 25
export SLICE_PREFIX        :=
# power grid: width, spacing, pitch and offset of the M8 and M9 straps (um)
export PDN_UPPER_STRAPS    := 1.6 1.0 10.8 4.0



# spare cells
export SPARE_FUNCTIONS := 8
export SPARE_PITCH     := 12

# scan
export TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_R L
export SCAN_EXCLUDE        := *rst_sync.*
export SCAN_SYNC_FIRST     := *.sync_stage1*
export SCAN_CHAINS         := core_clk 15 fab_clk 1
export SCAN_BAND           := 3
export SCAN_ENABLE_FANOUT  := 24
export SCAN_ENABLE_BUFFER  := BUFx4_ASAP7_75t_R
export SCAN_ORDER          := location

# global placement
export PLACE_DENSITY                      := 0.70
export GPL_TIMING_DRIVEN                  := 1
export GPL_ROUTABILITY_DRIVEN             := 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT := 1

# detailed placement and repair (ps)
export SETUP_SLACK_MARGIN := 0
export HOLD_SLACK_MARGIN  := 10
# The ECO on the routed layout repairs hold to 11 ps on the flow's extraction: on the layout of the
# first ECO round the sign-off read the path that the flow timed at +10.1 ps at FF as +9.5 ps (clock
# arrivals about 2 ps later on both sides, and a different reconvergence credit), so the flow's
# 10 ps margin is kept at sign-off only with a further 1 ps.
export ECO_HOLD_SLACK_MARGIN := 11
export TNS_END_PERCENT    := 100

COMMON_SETTINGS      := DESIGN_NAME PLATFORM_DIR SIGNOFF_MODE ASAP7_USE_VT SLICE_PREFIX \
                        DONT_USE_CELLS REPAIR_ONLY_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
2_floorplan_SETTINGS := PLACE_SITE DIE_AREA CORE_AREA CORE_UTILIZATION MACRO_PLACE_HALO \
                        MACRO_PLACE_CHANNEL HOLD_BUF_CELL IO_PLACER_H IO_PLACER_V TAP_CELL_NAME \
                        TAP_DISTANCE SCAN_EXCLUDE
2_pdn_SETTINGS       := MACRO_PLACE_HALO PDN_UPPER_STRAPS
2_scan_swap_SETTINGS := TIELO_CELL_AND_PORT SCAN_EXCLUDE
3_gplace_SETTINGS    := PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
                        CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
3_spares_SETTINGS    := SPARE_FUNCTIONS SPARE_PITCH TIELO_CELL_AND_PORT MACRO_PLACE_HALO
3_scan_SETTINGS      := SCAN_SYNC_FIRST SCAN_CHAINS SCAN_BAND SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER SCAN_ORDER
3_place_SETTINGS     := SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT

# stages, each on the one before
2_floorplan_SCRIPT := flow/floorplan.tcl
2_pdn_SCRIPT       := flow/pdn.tcl
2_scan_swap_SCRIPT := flow/scan_swap.tcl
3_gplace_SCRIPT    := flow/global_place.tcl
3_spares_SCRIPT    := flow/spares.tcl
3_scan_SCRIPT      := flow/scan_stitch.tcl
3_place_SCRIPT     := flow/place.tcl

2_pdn_PREVIOUS       := 2_floorplan
2_scan_swap_PREVIOUS := 2_pdn
3_gplace_PREVIOUS    := 2_scan_swap
3_spares_PREVIOUS    := 3_gplace
3_scan_PREVIOUS      := 3_spares
3_place_PREVIOUS     := 3_scan

PNR_STAGES := 2_floorplan 2_pdn 2_scan_swap 3_gplace 3_spares 3_scan 3_place

2_floorplan_INPUTS := $(SYNTH_NETLIST) flow/scan_cells.tcl
2_scan_swap_INPUTS := flow/scan_cells.tcl
$(foreach stage,$(PNR_STAGES),$(eval $(stage)_INPUTS += $($(stage)_SCRIPT) flow/load.tcl flow/kit_files.tcl $(KIT)/kit.manifest \
  $(SDC_FILE) $(wildcard constraints/*) $(if $($(stage)_PREVIOUS),$(PNR_DIR)/$($(stage)_PREVIOUS).odb)))

# A stage runs again only when the content of its inputs or settings changes: its sum file is
# rewritten only then.
$(foreach stage,$(PNR_STAGES),$(eval $(PNR_DIR)/$(stage).sum: $($(stage)_INPUTS)))
$(PNR_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ $(foreach setting,$(COMMON_SETTINGS) $($*_SETTINGS),echo '$(setting)=$($(setting))';) \
	   sha256sum $($*_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: floorplan place FORCE
floorplan: $(PNR_DIR)/2_scan_swap.odb
place: $(PNR_DIR)/3_place.odb
FORCE:

# clock tree (ps)
export MIN_CLK_ROUTING_LAYER := M5
export CTS_WIRE_LAYER        := M5
export CTS_TRUNK_BUFFER      := BUFx16f_ASAP7_75t_L
export CTS_BUFFERS           := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                                BUFx16f_ASAP7_75t_L
export CTS_MACRO_BUFFER      := BUFx8_ASAP7_75t_L
export CTS_GATE_CELLS        := ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R \
                                ICGx5_ASAP7_75t_R ICGx8DC_ASAP7_75t_R
export CTS_GATE_SLEW         := 50
export CLOCK_INSERTION_LIMIT_PS := 380
CLOCK_TAPS                   ?= location
export CLOCK_TAPS

# routing (um)
export FASTROUTE_TCL      := $(PLATFORM_DIR)/fastroute.tcl
export ROUTE_PIN_KEEP_OUT := 0.06

# finishing
export FILL_CELLS      := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export GDS_ALLOW_EMPTY := fake.*

4_cts_SETTINGS     := MIN_CLK_ROUTING_LAYER CTS_WIRE_LAYER CTS_TRUNK_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CLOCK_TAPS \
                      CTS_GATE_CELLS CTS_GATE_SLEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT
5_1_grt_SETTINGS   := MIN_CLK_ROUTING_LAYER FASTROUTE_TCL SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT
5_2_route_SETTINGS := ROUTE_PIN_KEEP_OUT
5_3_eco_SETTINGS   := ROUTE_PIN_KEEP_OUT SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN TNS_END_PERCENT \
                      ECO_SETUP_REPAIR_ARGS ECO_HOLD_REPAIR_ARGS
6_final_SETTINGS   := FILL_CELLS

4_cts_SCRIPT     := flow/cts.tcl
5_1_grt_SCRIPT   := flow/global_route.tcl
5_2_route_SCRIPT := flow/route.tcl
5_3_eco_SCRIPT   := flow/eco.tcl
6_final_SCRIPT   := flow/finish.tcl

4_cts_PREVIOUS     := 3_place
5_1_grt_PREVIOUS   := 4_cts
5_2_route_PREVIOUS := 5_1_grt
5_3_eco_PREVIOUS   := 5_2_route
6_final_PREVIOUS   := 5_3_eco

5_2_route_INPUTS := flow/pin_keep_out.tcl
5_3_eco_INPUTS   := flow/pin_keep_out.tcl

ROUTE_STAGES := 4_cts 5_1_grt 5_2_route 5_3_eco 6_final
$(foreach stage,$(ROUTE_STAGES),$(eval $(stage)_INPUTS += $($(stage)_SCRIPT) flow/report.tcl flow/load.tcl flow/kit_files.tcl \
  $(KIT)/kit.manifest $(SDC_FILE) $(wildcard constraints/*) $(PNR_DIR)/$($(stage)_PREVIOUS).odb))
$(foreach stage,$(ROUTE_STAGES),$(eval $(PNR_DIR)/$(stage).sum: $($(stage)_INPUTS)))
PNR_STAGES += $(ROUTE_STAGES)

.PHONY: cts global-route route eco finish
cts: $(PNR_DIR)/4_cts.odb
global-route: $(PNR_DIR)/5_1_grt.odb
route: $(PNR_DIR)/5_2_route.odb
eco: $(PNR_DIR)/5_3_eco.odb
finish: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds

# GDS: the final DEF with the kit's cell layouts, merged by KLayout
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb flow/def2gds.py
	klayout -zz -rd in_def=$(PNR_DIR)/6_final.def -rd tech_file=$(KIT)/KLayout/asap7.lyt \
	  -rd gds_files="$(wildcard $(KIT)/gds/*.gds)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_gds=$@ \
	  -r flow/def2gds.py

# clock insertion delay of a stage, and the check's refusal of a late branch
CLOCK_STAGE ?= 6_final
CLOCK_CHECK  = $(LAYOUT_CHECK) flow/check_clock.tcl

.PHONY: check-clock check-clock-cases
check-clock: $(PNR_DIR)/$(CLOCK_STAGE).odb
	CHECK_DEF=$(PNR_DIR)/$(CLOCK_STAGE).def CHECK_REPORT=$(PNR_DIR)/$(CLOCK_STAGE)_clock.tsv $(CLOCK_CHECK)

# Core setup paths under TAP_SLACK_PS at SS whose ends hang from different clock taps
TAP_SLACK_PS ?= 50
.PHONY: report-taps
report-taps: $(PNR_DIR)/6_final.odb
	CHECK_DEF=$(PNR_DIR)/6_final.def CHECK_REPORT=$(PNR_DIR)/6_final_taps.tsv TAP_SLACK_PS=$(TAP_SLACK_PS) \
	  $(LAYOUT_CHECK) flow/report_taps.tcl
	@sort -n $(PNR_DIR)/6_final_taps.tsv | head -20

# The check must refuse a copy of the clock tree stage with ten more buffers ahead of one flop.
check-clock-cases: $(PNR_DIR)/4_cts.odb
	mkdir -p $(PNR_DIR)/cases
	CASE_INPUT_DEF=$(PNR_DIR)/4_cts.def CASE_OUTPUT_DEF=$(PNR_DIR)/cases/late_branch.def \
	  CASE_OUTPUT_PIN=$(PNR_DIR)/cases/late_branch.pin CASE_BUFFER=BUFx2_ASAP7_75t_R CASE_BUFFERS=10 \
	  $(LAYOUT_CHECK) tests/cases/clock_late_branch.tcl > $(PNR_DIR)/cases/late_branch.log 2>&1
	@if CHECK_DEF=$(PNR_DIR)/cases/late_branch.def CHECK_REPORT=$(PNR_DIR)/cases/late_branch_clock.tsv \
	    $(CLOCK_CHECK) > $(PNR_DIR)/cases/check_clock.log 2>&1; then \
	    echo "check-clock-cases: the check passed a flop behind ten more buffers"; exit 1; fi
	@grep -F "reaches $$(cat $(PNR_DIR)/cases/late_branch.pin) after" $(PNR_DIR)/cases/check_clock.log || \
	    { echo "check-clock-cases: the check failed, but not on the late flop"; tail $(PNR_DIR)/cases/check_clock.log; exit 1; }
	@grep "FAIL" $(PNR_DIR)/cases/check_clock.log
	@echo "check-clock-cases: passed, the late flop was refused"

# The four-engine derivative holds the slice under u_slice. Its outline is derived from its own netlist, its
# grid, chains and clock taps are its own.
ifeq ($(TOP),sfq_slice4)
export SLICE_PREFIX        := u_slice.
export DIE_AREA            := 0 0 225.18 150.12
export CORE_AREA           := 3.024 2.16 222.156 147.96
export SCAN_ORDER          := clock_gate
export CLOCK_TAPS          := engine
endif
