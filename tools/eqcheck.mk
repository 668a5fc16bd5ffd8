# Equivalence of a netlist with the RTL, by eqcheck against gatesyn's reference

EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_NAME ?= equivalence
EQCHECK_BUDGET ?= 3600
EQCHECK_LIBS = $(realpath $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*)) \
    $(KIT)/lib/NLDM/fakeram7_128x64.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib)

.PHONY: equivalence equivalence-fault

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real synthesis folder
# with its inputs in a folder below, and the stages of synthesis as hints. The scan outputs are compared
# nowhere: the reference drops them, and the netlist's copy turns them into wires. This file is read before
# synth.mk, so its variables are used in recipes alone.
equivalence: synth
	rm -rf $(SYNTH_DIR)/$(EQUIVALENCE_NAME)
	mkdir -p $(SYNTH_DIR)/$(EQUIVALENCE_NAME)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) $(if $(ENGINES),-G ENGINES=$(ENGINES)) $(addprefix -I ,$(RTL_INC)) \
	    --remove-port scan_out --findings $(SYNTH_DIR)/$(EQUIVALENCE_NAME)/ref.findings \
	    -o $(SYNTH_DIR)/$(EQUIVALENCE_NAME)/ref.v $(RTL_FILES)
	perl -0pe 's/^(module\s+$(TOP)\s*\((?:(?!\);).)*?)\s*,\s*scan_out\b/$$1/ms; s/^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' \
	    $(EQUIVALENCE_NETLIST) > $(SYNTH_DIR)/$(EQUIVALENCE_NAME)/net.v
	grep -q "wire \[15:0\] scan_out;" $(SYNTH_DIR)/$(EQUIVALENCE_NAME)/net.v
	sed -e "s|@WORK@|$(EQUIVALENCE_NAME)|g" -e "s|@TOP@|$(TOP)|g" -e "s|@HINTS@|stages|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" \
	    -e "s|@LIBS@|$(foreach lib,$(EQCHECK_LIBS),'$(lib)', )|" -e "s|, \]|]|" \
	    tools/eqcheck_job.yaml > $(SYNTH_DIR)/$(EQUIVALENCE_NAME)/job.yaml
	cd $(realpath $(SYNTH_DIR)) && eqcheck --config $(EQUIVALENCE_NAME)/job.yaml > $(EQUIVALENCE_NAME)/result.txt 2>&1; \
	    status=$$?; grep -h "Verdict" $(EQUIVALENCE_NAME)/result.txt; \
	    [ $$status -eq 0 ] || { tail -20 $(EQUIVALENCE_NAME)/result.txt; echo "eqcheck: exit $$status, not proved"; exit 1; }

# The check must refuse a netlist with one inverter turned into a buffer, as tests/cases/equivalence_fault.pl does.
equivalence-fault: synth
	mkdir -p $(SYNTH_DIR)/fault
	perl tests/cases/equivalence_fault.pl $(SYNTH_NETLIST) > $(SYNTH_DIR)/fault/$(TOP).v
	if $(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(SYNTH_DIR)/fault/$(TOP).v EQUIVALENCE_NAME=equivalence_fault; then \
	    echo "equivalence-fault: the faulty netlist was proved equal"; exit 1; fi
	@echo "equivalence-fault: passed, the faulty netlist was refused"
