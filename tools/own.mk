# Netlist of the placed layout from laypnr, and the scan shift simulation in Poppy

OWN_DIR      ?= $(BUILD)/own
PNR_DIR      ?= $(BUILD)/pnr
SCAN_NETLIST ?= $(firstword $(wildcard $(PNR_DIR)/6_final.v) $(OWN_DIR)/3_place.v)
SCAN_THREADS ?= 4
SCAN_SEED    ?= 1

$(OWN_DIR)/3_place.v: $(PNR_DIR)/3_place.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_FILE=$@ laypnr -exit -no_splash -threads 1 -log $(OWN_DIR)/3_place_netlist.log \
	    flow/write_netlist.tcl

# The kit's scan flop models race in Verilator, where a flop can take its neighbour's new output at the
# same edge, so the shift runs in Poppy, with the kit's models as they are.
SCAN_SHIFT_MODELS = $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v $(KIT)/verilog/stdcell/empty*.v)

# $(call scan_shift,NETLIST,DIR): the chains traced in the netlist, then shifted; true when both pass
scan_shift = mkdir -p $(2) && \
  { python3 flow/check_scan_shift.py $(1) $(2)/scan_chains.svh > $(2)/chains.log; trace=$$?; \
    /usr/bin/time -f 'scan shift simulation: %e s, %M kB' -o $(2)/shift.time \
    poppy sim $(addprefix -v ,$(SCAN_SHIFT_MODELS)) $(wildcard models/*.sv) $(1) flow/check_scan_shift.sv \
      --top check_scan_shift -incdir $(2) -nospecify --threads $(SCAN_THREADS) --seed $(SCAN_SEED) \
      > $(2)/shift.log 2>&1; shift=$$?; \
    cat $(2)/chains.log; grep -E '^chain|^scan shift|SCAN SHIFT' $(2)/shift.log; cat $(2)/shift.time; \
    [ $$trace -eq 0 ] && [ $$shift -eq 0 ]; }

.PHONY: check-scan-shift check-scan-shift-cases

check-scan-shift: $(SCAN_NETLIST)
	@echo "scan shift of $<"
	@$(call scan_shift,$<,$(OWN_DIR)/scan_shift)

# The simulation must refuse a copy of the netlist with one scan input moved off its chain.
check-scan-shift-cases: $(SCAN_NETLIST)
	@mkdir -p $(OWN_DIR)/cases/scan_broken
	python3 tests/cases/scan_chain_broken.py $< $(OWN_DIR)/cases/scan_broken/netlist.v
	@if $(call scan_shift,$(OWN_DIR)/cases/scan_broken/netlist.v,$(OWN_DIR)/cases/scan_broken) \
	    > $(OWN_DIR)/cases/scan_broken/check.log 2>&1; then \
	    cat $(OWN_DIR)/cases/scan_broken/check.log; \
	    echo "check-scan-shift-cases: the simulation passed a netlist with a broken chain"; exit 1; fi
	@grep -E 'netlist chain|FAIL' $(OWN_DIR)/cases/scan_broken/check.log
	@grep -q 'pattern never seen' $(OWN_DIR)/cases/scan_broken/check.log || \
	    { echo "check-scan-shift-cases: the run failed, but no chain lost the pattern"; exit 1; }
	@echo "check-scan-shift-cases: passed, the broken chain was refused"
