# Revision B: the frozen RTL and bench with the patch in eco/, as a copy in $(BUILD)/revision_b, and a metal-only
# ECO of the released layout that implements it on the spare gates, in $(BUILD)/eco_b.

REVISION_B_PATCH := eco/revision_b.patch
# The rules below call make again with the revision B design file, and that inner make uses only the plain
# rules of synthesis and simulation.
ifeq ($(filter %_b.json,$(DESIGN)),)
REVISION_B_SRC   := $(BUILD)/revision_b
DESIGN_B         := $(DESIGN:.json=_b.json)
ECO_B_DIR        := $(BUILD)/eco_b

# The copy is rewritten file by file, and a file keeps its date while its content stays, so that
# synthesis and the bench build again only when the patch or the frozen sources change.
.PHONY: revision-b
revision-b: $(REVISION_B_SRC)/applied

$(REVISION_B_SRC)/applied: $(REVISION_B_PATCH) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(REVISION_B_SRC).new
	mkdir -p $(REVISION_B_SRC).new
	cp -r rtl tb $(REVISION_B_SRC).new/
	patch -p1 -s -d $(REVISION_B_SRC).new < $(REVISION_B_PATCH)
	find $(REVISION_B_SRC).new -name '*.orig' -delete
	cd $(REVISION_B_SRC).new && for file in rtl/*.sv tb/*.sv; do \
	  mkdir -p ../revision_b/$$(dirname $$file); \
	  cmp -s $$file ../revision_b/$$file || cp $$file ../revision_b/$$file; \
	done
	rm -rf $(REVISION_B_SRC).new
	touch $@

# bench and synthesis of revision B, each in the ECO's own folder
.PHONY: bench-b bench-build-b bench-one-b synth-b xcheck-b
bench-b bench-build-b bench-one-b synth-b xcheck-b: $(REVISION_B_SRC)/applied
	$(MAKE) --no-print-directory $(@:-b=) DESIGN=$(DESIGN_B) SIM_DIR=$(ECO_B_DIR)/sim SYNTH_DIR=$(ECO_B_DIR)/synth

$(ECO_B_DIR)/synth/$(TOP).v: $(REVISION_B_SRC)/applied
	$(MAKE) --no-print-directory synth DESIGN=$(DESIGN_B) SYNTH_DIR=$(ECO_B_DIR)/synth

# The patch: endpoints whose logic differs between the start layout and the resynthesized netlist, and for
# each group of them the point that takes an existing net or a spare gate of the nearest cluster with the most
# estimated slack in the start layout's timing.
ECO_LIBERTY = $(filter-out %SRAM_TT_nldm_211120.lib.gz %SRAM_TT_nldm_220122.lib.gz %SRAM_TT_nldm_220123.lib, \
    $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_*)) $(KIT)/lib/NLDM/fakeram7_128x64.lib \
    $(KIT)/lib/NLDM/fakeregfile_128x64.lib

# setup slack and arrival of every pin of the released layout at SS, for the patch's choice of where to join
$(ECO_B_DIR)/start_timing.tsv: flow/eco_timing.tcl $(PNR_DIR)/6_final.odb
	@mkdir -p $(@D)
	STAGE_INPUT=$(PNR_DIR)/6_final.odb ECO_START_SPEF=$(PNR_DIR)/6_final.spef ECO_TIMING=$@.new \
	  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(ECO_B_DIR)/start_timing.log flow/eco_timing.tcl
	mv $@.new $@

.PHONY: eco-patch-b
eco-patch-b: $(ECO_B_DIR)/patch.txt
$(ECO_B_DIR)/patch.txt: flow/eco_patch.py $(PNR_DIR)/6_final.odb $(ECO_B_DIR)/synth/$(TOP).v $(ECO_B_DIR)/start_timing.tsv
	python3 flow/eco_patch.py --start $(PNR_DIR)/6_final.v --start-def $(PNR_DIR)/6_final.def \
	  --timing $(ECO_B_DIR)/start_timing.tsv \
	  --target $(ECO_B_DIR)/synth/$(TOP).v --liberty $(ECO_LIBERTY) \
	  --patch $@.new --report $(ECO_B_DIR)/patch.rpt > $(ECO_B_DIR)/patch.log 2>&1 || { tail -20 $(ECO_B_DIR)/patch.log; exit 1; }
	grep -v "differs:" $(ECO_B_DIR)/patch.log
	mv $@.new $@

# The patch computation on a small case: an AND chain whose first gate takes the inverted read_valid, and a
# four-bit zero test. It must join the fix at the chain's end and write the committed patch; its check of a
# given patch must refuse one whose join takes the wrong net and one that leaves the old signal in the chain.
# With the zero test's timing made late, it must rebuild the term from the four registers and write the
# committed patch_rebuild.txt, and the check must refuse that patch with one bit of the zero test left out.
ECO_CASE := tests/cases/eco_small
ECO_CASE_ARGS = --start $(ECO_CASE)/start.v --start-def $(ECO_CASE)/start.def --timing $(ECO_CASE)/timing.tsv \
    --target $(ECO_CASE)/target.v --liberty $(filter %_RVT_TT_nldm_211120.lib.gz %_RVT_TT_nldm_220122.lib.gz %_RVT_TT_nldm_220123.lib,$(ECO_LIBERTY))
.PHONY: check-eco-patch-cases
check-eco-patch-cases:
	@mkdir -p $(BUILD)/eco_cases
	python3 flow/eco_patch.py $(ECO_CASE_ARGS) --patch $(BUILD)/eco_cases/patch.txt \
	  --report $(BUILD)/eco_cases/patch.rpt > $(BUILD)/eco_cases/patch.log 2>&1 || { cat $(BUILD)/eco_cases/patch.log; exit 1; }
	@grep -q "joins 2 gates later, at net a2, with the term !nz " $(BUILD)/eco_cases/patch.rpt || \
	  { echo "check-eco-patch-cases: the fix did not join at the chain's end"; exit 1; }
	@cmp $(ECO_CASE)/patch.txt $(BUILD)/eco_cases/patch.txt || \
	  { echo "check-eco-patch-cases: the patch differs from $(ECO_CASE)/patch.txt"; exit 1; }
	@sed 's/OA211 C a2$$/OA211 C l0_qn/' $(ECO_CASE)/patch.txt > $(BUILD)/eco_cases/wrong_net.txt
	@grep -v "^connect g_a1 A " $(ECO_CASE)/patch.txt > $(BUILD)/eco_cases/old_signal_kept.txt
	@for bad in wrong_net old_signal_kept; do \
	  cmp -s $(ECO_CASE)/patch.txt $(BUILD)/eco_cases/$$bad.txt && { echo "check-eco-patch-cases: $$bad is unchanged"; exit 1; }; \
	  if python3 flow/eco_patch.py $(ECO_CASE_ARGS) --check-patch $(BUILD)/eco_cases/$$bad.txt \
	      --report $(BUILD)/eco_cases/$$bad.rpt > $(BUILD)/eco_cases/$$bad.log 2>&1; then \
	    echo "check-eco-patch-cases: the check passed $$bad"; exit 1; fi; \
	  grep -q "differs from the target at D r_out" $(BUILD)/eco_cases/$$bad.log || \
	    { echo "check-eco-patch-cases: $$bad failed for another reason"; tail -3 $(BUILD)/eco_cases/$$bad.log; exit 1; }; \
	done
	@python3 flow/eco_patch.py $(ECO_CASE_ARGS) --check-patch $(ECO_CASE)/patch.txt \
	  --report $(BUILD)/eco_cases/good.rpt > $(BUILD)/eco_cases/good.log 2>&1 || \
	  { echo "check-eco-patch-cases: the check refused the good patch"; tail -3 $(BUILD)/eco_cases/good.log; exit 1; }
	@echo "check-eco-patch-cases: passed, the fix joined at the chain's end, and the wrong net and the kept old signal were refused"
	python3 flow/eco_patch.py $(ECO_CASE_ARGS:timing.tsv=timing_late.tsv) --patch $(BUILD)/eco_cases/patch_rebuild.txt \
	  --report $(BUILD)/eco_cases/rebuild.rpt > $(BUILD)/eco_cases/rebuild.log 2>&1 || { cat $(BUILD)/eco_cases/rebuild.log; exit 1; }
	@grep -q "joins 2 gates later, at net a2, with the term rebuilt from 4 register outputs" $(BUILD)/eco_cases/rebuild.rpt || \
	  { echo "check-eco-patch-cases: with the zero test late, the term was not rebuilt"; exit 1; }
	@cmp $(ECO_CASE)/patch_rebuild.txt $(BUILD)/eco_cases/patch_rebuild.txt || \
	  { echo "check-eco-patch-cases: the rebuilt patch differs from $(ECO_CASE)/patch_rebuild.txt"; exit 1; }
	@sed 's/AO32 A3 l1_qn$$/AO32 A3 l2_qn/' $(ECO_CASE)/patch_rebuild.txt > $(BUILD)/eco_cases/literal_lost.txt
	@cmp -s $(ECO_CASE)/patch_rebuild.txt $(BUILD)/eco_cases/literal_lost.txt && \
	  { echo "check-eco-patch-cases: literal_lost is unchanged"; exit 1; } || true
	@if python3 flow/eco_patch.py $(ECO_CASE_ARGS) --check-patch $(BUILD)/eco_cases/literal_lost.txt \
	    --report $(BUILD)/eco_cases/literal_lost.rpt > $(BUILD)/eco_cases/literal_lost.log 2>&1; then \
	  echo "check-eco-patch-cases: the check passed literal_lost"; exit 1; fi
	@grep -q "differs from the target at D r_out" $(BUILD)/eco_cases/literal_lost.log || \
	  { echo "check-eco-patch-cases: literal_lost failed for another reason"; tail -3 $(BUILD)/eco_cases/literal_lost.log; exit 1; }
	@echo "check-eco-patch-cases: passed, with the zero test late the term was rebuilt from the registers, and a lost bit was refused"

# checks of the patched layout
.PHONY: check-flow-b frozen-b equivalence-b equivalence-b-refused views-b
check-flow-b: $(ECO_B_DIR)/7_final.odb
	tclsh flow/check_flow.tcl $(ECO_B_DIR)/7_3_final.log $(ECO_B_DIR)/7_2_route.log $(ECO_B_DIR)/7_2_route.log \
	  signoff/pending eco_$(TOP)

frozen-b: $(ECO_B_DIR)/7_final.odb
	signoff run signoff/$(TOP)_b.toml --only frozen --out $(ECO_B_DIR)/signoff_frozen

equivalence-b: $(ECO_B_DIR)/7_final.odb
	$(MAKE) --no-print-directory equivalence DESIGN=$(DESIGN_B) SYNTH_DIR=$(ECO_B_DIR)/synth \
	  EQUIVALENCE_NETLIST=$(ECO_B_DIR)/7_final.v EQUIVALENCE_NAME=equivalence_patched

equivalence-b-refused: $(ECO_B_DIR)/7_final.odb
	$(MAKE) --no-print-directory equivalence-refused EQUIVALENCE_NETLIST=$(ECO_B_DIR)/7_final.v \
	  EQUIVALENCE_NAME=equivalence_patched_a

views-b: $(ECO_B_DIR)/7_final.odb $(ECO_B_DIR)/7_final.gds
	$(MAKE) --no-print-directory slice-views VIEWS_DIR=$(ECO_B_DIR)/views VIEW_DB_DIR=$(ECO_B_DIR) VIEW_STAGE=7_final

endif
