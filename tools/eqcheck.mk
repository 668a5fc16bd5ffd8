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

# Refusals of a metal-only patch, register by register: the patched netlist against the released one, and the
# released one with only the patch's AHB edits against the resynthesized netlist, so that the engines' change
# alone differs. eqcheck names the first point that differs; each run must end NOT-EQUIVALENT (exit 1).
REFUSAL_DIR ?= $(ECO_B_DIR)/synth
paired_refusal = rm -rf $(REFUSAL_DIR)/$(1) && mkdir -p $(REFUSAL_DIR)/$(1) && \
  for side in gold:$(2) net:$(3); do \
    perl -0pe 's/^(module\s+$(TOP)\s*\((?:(?!\);).)*?)\s*,\s*scan_out\b/$$1/ms; s/^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' \
      $${side\#*:} > $(REFUSAL_DIR)/$(1)/$${side%%:*}.v; done && \
  sed -e "s|\['@WORK@/ref.v', '@WORK@/ref.v.boxes'\]|['@WORK@/gold.v']|" -e "s|\['@WORK@/net.v', '@WORK@/ref.v.boxes'\]|['@WORK@/net.v']|" \
      -e "s|^mode: replace|registers: paired|" -e "/^hints:/d" -e "s|@WORK@|$(1)|g" -e "s|@TOP@|$(TOP)|g" \
      -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" \
      -e "s|@LIBS@|$(foreach lib,$(EQCHECK_LIBS),'$(lib)', )|" -e "s|, \]|]|" \
      tools/eqcheck_job.yaml > $(REFUSAL_DIR)/$(1)/job.yaml && \
  cd $(realpath $(REFUSAL_DIR)) && { eqcheck --config $(1)/job.yaml > $(1)/result.txt 2>&1; status=$$?; \
    grep -h "Found difference\|points that differ\|Verdict" $(1)/result.txt; \
    [ $$status -eq 1 ] || { echo "equivalence-refused: $(1) ended with exit $$status, not refused"; exit 1; }; }

.PHONY: equivalence-refused
equivalence-refused:
	$(call paired_refusal,$(EQUIVALENCE_NAME)_released,$(PNR_DIR)/6_final.v,$(EQUIVALENCE_NETLIST))
	python3 flow/eco_netlist.py $(PNR_DIR)/6_final.v $(ECO_B_DIR)/patch.txt $(REFUSAL_DIR)/ahb_edits_only.v \
	  --leave-out 'g_engine'
	$(call paired_refusal,$(EQUIVALENCE_NAME)_engines,$(ECO_B_DIR)/synth/$(TOP).v,$(REFUSAL_DIR)/ahb_edits_only.v)
	@echo "equivalence-refused: passed, both netlists were refused"
