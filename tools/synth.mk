# Synthesis with gatesyn

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
SDC_FILE ?= constraints/$(TOP).sdc
RTL_FILES := $(shell DESIGN=$(DESIGN) tclsh flow/design_files.tcl files)
RTL_INC := $(shell DESIGN=$(DESIGN) tclsh flow/design_files.tcl inc)

.PHONY: synth
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)
	@cat $(SYNTH_DIR)/summary.txt

# ENGINES is not in any file, so its value is kept in one that changes only with it. A top without the
# parameter, such as the four-engine derivative, leaves it empty.
$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "ENGINES=$(ENGINES)" | cmp -s - $@ || echo "ENGINES=$(ENGINES)" > $@

$(SYNTH_NETLIST): tools/synth.tcl $(SDC_FILE) $(RTL_FILES) $(wildcard $(DESIGN)) $(KIT)/kit.manifest $(SYNTH_DIR)/parameters
	rm -rf $(SYNTH_DIR)/stages
	TMPDIR=/tmp TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) KIT=$(KIT) ENGINES=$(ENGINES) THREADS=$(THREADS) \
	    SDC=$(SDC_FILE) RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" \
	    gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/notes.txt
	cat $(SYNTH_DIR)/notes.txt

$(SYNTH_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	cp $< $@
