# Threshold voltage share and utilization of a layout

OWN_DIR       ?= $(BUILD)/own
LAYOUT_STAGE  ?= $(if $(wildcard $(PNR_DIR)/6_final.def),6_final,3_place)
LAYOUT_DEF    ?= $(PNR_DIR)/$(LAYOUT_STAGE).def
SLVT_LIMIT    := 28
SLVT_CASE     := 28.1

# Every stage writes its DEF with its database.
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;

.PHONY: check-vt check-vt-cases check-outline check-outline-cases

check-vt: $(LAYOUT_DEF)
	tclsh flow/check_vt.tcl $< $(SLVT_LIMIT)

# The check must refuse a copy of the layout with SLVT cells just past the limit.
check-vt-cases: $(LAYOUT_DEF)
	@mkdir -p $(OWN_DIR)/cases
	python3 tests/cases/vt_slvt_heavy.py $< $(OWN_DIR)/cases/vt_heavy.def $(SLVT_CASE)
	@if tclsh flow/check_vt.tcl $(OWN_DIR)/cases/vt_heavy.def $(SLVT_LIMIT) > $(OWN_DIR)/cases/vt_heavy.log 2>&1; then \
	    cat $(OWN_DIR)/cases/vt_heavy.log; \
	    echo "check-vt-cases: the check passed a layout with $(SLVT_CASE)% SLVT cells"; exit 1; fi
	@grep "FAIL: SLVT" $(OWN_DIR)/cases/vt_heavy.log || \
	    { echo "check-vt-cases: the check failed, but not on the SLVT share"; cat $(OWN_DIR)/cases/vt_heavy.log; exit 1; }
	@echo "check-vt-cases: passed, the layout past the limit was refused"

# The floorplan check already measures the die and core against the 1.5:1 outline, so its two verdicts
# are taken as they stand, and the utilization of the layout is added.
outline_verdicts = CHECK_DEF=$(1) CHECK_FLOORPLAN_DEF=$(PNR_DIR)/2_scan_swap.def $(FLOORPLAN_CHECK) \
    > $(2) 2>&1; grep -E '^(PASS|FAIL): (die|core) ' $(2); \
    [ $$(grep -cE '^PASS: (die|core) ' $(2)) -eq 4 ]

check-outline: $(LAYOUT_DEF) $(PNR_DIR)/2_scan_swap.def
	@mkdir -p $(OWN_DIR)
	@$(call outline_verdicts,$<,$(OWN_DIR)/outline_floorplan.log); outline=$$?; \
	  CHECK_DEF=$< $(LAYOUT_CHECK) flow/check_outline.tcl > $(OWN_DIR)/outline.log 2>&1; measured=$$?; \
	  grep -v '^\[' $(OWN_DIR)/outline.log; \
	  if [ $$outline -eq 0 ] && [ $$measured -eq 0 ]; then echo "PASS: outline"; else echo "FAIL: outline"; exit 1; fi

# The outline must be refused on a copy of the layout with the die taller than wide.
check-outline-cases: $(LAYOUT_DEF) $(PNR_DIR)/2_scan_swap.def
	@mkdir -p $(OWN_DIR)/cases
	python3 tests/cases/outline_tall_die.py $< $(OWN_DIR)/cases/tall_die.def
	@if $(call outline_verdicts,$(OWN_DIR)/cases/tall_die.def,$(OWN_DIR)/cases/tall_die.log); then \
	    echo "check-outline-cases: the outline of a die taller than wide passed"; exit 1; fi
	@grep -q '^FAIL: die ' $(OWN_DIR)/cases/tall_die.log || \
	    { echo "check-outline-cases: the check failed, but not on the die"; exit 1; }
	@echo "check-outline-cases: passed, the tall die was refused"
