# Threshold voltage share of a layout

OWN_DIR       ?= $(BUILD)/own
LAYOUT_STAGE  ?= $(if $(wildcard $(PNR_DIR)/6_final.def),6_final,3_place)
LAYOUT_DEF    ?= $(PNR_DIR)/$(LAYOUT_STAGE).def
SLVT_LIMIT    := 28
SLVT_CASE     := 28.1

# Every stage writes its DEF with its database.
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;

.PHONY: check-vt check-vt-cases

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
