# Layout stages in laypnr, pictures and floorplan checks in OpenROAD

PNR_TOOL := laypnr
PNR_DIR  ?= $(BUILD)/pnr

# Post-route repair: laypnr's hold repair also pads the ends that just meet the margin, and its repairs may
# move placed cells. On a routed layout both would send far more nets back to the router.
export ECO_SETUP_REPAIR_ARGS := -skip_cell_moves
export ECO_HOLD_REPAIR_ARGS  := -hold_missed_only -skip_cell_moves

$(PNR_DIR)/%.odb: $(PNR_DIR)/%.sum
	STAGE_INPUT=$(if $($*_PREVIOUS),$(PNR_DIR)/$($*_PREVIOUS).odb,netlist) \
	/usr/bin/time -f '$*: %e s, %M kB' -o $(PNR_DIR)/$*.time \
	$(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(PNR_DIR)/$*.log $($*_SCRIPT)
	@cat $(PNR_DIR)/$*.time

# congestion and the tightest registers after placement
REPORT_SLACK_PS ?= 50
place: $(PNR_DIR)/3_place.report
$(PNR_DIR)/3_place.report: $(PNR_DIR)/3_place.odb tools/pnr_report.tcl
	STAGE_INPUT=$< REPORT_SLACK_PS=$(REPORT_SLACK_PS) \
	$(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $@ tools/pnr_report.tcl

# The project's own layout checks read DEF in the layout tool. It draws no picture, so OpenROAD draws those.
LAYOUT_CHECK = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# floorplan and scan targets of the placed layout
CHECK_STAGE ?= 3_place
FLOORPLAN_CHECK = $(LAYOUT_CHECK) flow/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-cases picture
check-floorplan: $(PNR_DIR)/$(CHECK_STAGE).odb $(PNR_DIR)/2_scan_swap.odb
	CHECK_DEF=$(PNR_DIR)/$(CHECK_STAGE).def CHECK_FLOORPLAN_DEF=$(PNR_DIR)/2_scan_swap.def $(FLOORPLAN_CHECK)

# The check must refuse a copy of the layout with enq_valid moved to the east edge.
check-floorplan-cases: $(PNR_DIR)/$(CHECK_STAGE).odb $(PNR_DIR)/2_scan_swap.odb
	mkdir -p $(PNR_DIR)/cases
	CASE_INPUT_DEF=$(PNR_DIR)/$(CHECK_STAGE).def CASE_OUTPUT_DEF=$(PNR_DIR)/cases/pin_moved.def \
	    $(LAYOUT_CHECK) tests/cases/floorplan_pin_moved.tcl > $(PNR_DIR)/cases/pin_moved.log 2>&1
	@if CHECK_DEF=$(PNR_DIR)/cases/pin_moved.def CHECK_FLOORPLAN_DEF=$(PNR_DIR)/2_scan_swap.def \
	    $(FLOORPLAN_CHECK) > $(PNR_DIR)/cases/check.log 2>&1; then \
	    echo "check-floorplan-cases: the check passed a layout with enq_valid on the east edge"; exit 1; fi
	@grep "FAIL: pins on their interface's edge .*enq_valid .*not on the west edge" $(PNR_DIR)/cases/check.log || \
	    { echo "check-floorplan-cases: the check failed, but not on the moved pin"; tail $(PNR_DIR)/cases/check.log; exit 1; }
	@echo "check-floorplan-cases: passed, the moved pin was refused"

# The view draws no cell at 800 pixels across, so the picture is drawn larger and scaled down.
PICTURE_STAGE ?= 6_final
picture: $(PNR_DIR)/$(PICTURE_STAGE).odb
	mkdir -p $(PNR_DIR)/gui && chmod 700 $(PNR_DIR)/gui
	PICTURE_DEF=$(PNR_DIR)/$(PICTURE_STAGE).def PICTURE_FILE=$(PNR_DIR)/$(PICTURE_STAGE).png PICTURE_WIDTH=2400 \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PNR_DIR)/gui) \
	    openroad -gui -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
	convert $(PNR_DIR)/$(PICTURE_STAGE).png -resize 800x -colors 64 doc/layout$(PICTURE_SUFFIX).png
