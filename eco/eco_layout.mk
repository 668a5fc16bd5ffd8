# Metal-only ECO of the released layout on its spare gates, in $(BUILD)/eco_b

ECO_B_DIR   ?= $(BUILD)/eco_b
ECO_PATCH   := $(ECO_B_DIR)/patch.txt
ECO_NETS    := $(ECO_B_DIR)/7_1_patch.nets
# The released layout is frozen, so it is read and never made here: as a prerequisite it would be laid
# out anew under the ECO whenever an input of the main flow changed.
ECO_START   := $(PNR_DIR)/6_final
ECO_TECH_LEF = $(firstword $(wildcard $(KIT)/lef/*_tech_*.lef))
# Layers that the ECO must leave exactly as they are, whatever it routes: the supply straps and their vias
ECO_HELD_LAYERS := M8 M9 V7 V8

7_1_patch_SCRIPT := flow/eco_apply.tcl
7_2_route_SCRIPT := flow/eco_route.tcl
7_3_final_SCRIPT := flow/eco_finish.tcl

7_1_patch_INPUT := $(ECO_START).odb
7_2_route_INPUT := $(ECO_B_DIR)/7_1_patch.odb
7_3_final_INPUT := $(ECO_B_DIR)/7_2_route.odb

# The input lists are expanded late, as this file is read before the flow's settings.
7_1_patch_INPUTS = $(ECO_PATCH)
7_2_route_INPUTS = $(ECO_B_DIR)/7_1_patch.odb $(ECO_NETS) flow/pin_keep_out.tcl
7_3_final_INPUTS = $(ECO_B_DIR)/7_2_route.odb $(ECO_NETS) flow/report.tcl

7_2_route_SETTINGS := ROUTE_PIN_KEEP_OUT
7_3_final_SETTINGS := FILL_CELLS

ECO_STAGES := 7_1_patch 7_2_route 7_3_final
$(foreach stage,$(ECO_STAGES),$(eval $(stage)_INPUTS += $($(stage)_SCRIPT) flow/load.tcl flow/kit_files.tcl \
  $(KIT)/kit.manifest $$(SDC_FILE) $(wildcard constraints/*)))
$(foreach stage,$(ECO_STAGES),$(eval $(ECO_B_DIR)/$(stage).sum: $($(stage)_INPUTS)))

# As in the main flow, a stage runs again only when the content of its inputs or settings changes.
$(ECO_B_DIR)/%.sum: FORCE
	@test -f $(ECO_START).odb -a -f $(ECO_START).def || \
	  { echo "eco: no released layout $(ECO_START).odb and .def"; exit 1; }
	@mkdir -p $(@D)
	@{ $(foreach setting,$(COMMON_SETTINGS) $($*_SETTINGS),echo '$(setting)=$($(setting))';) \
	   sha256sum $($*_INPUTS) $(if $(filter 7_1_patch,$*),$(ECO_START).odb); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define eco_stage
STAGE_INPUT=$($(1)_INPUT) RESULTS_DIR=$(ECO_B_DIR) ECO_PATCH=$(ECO_PATCH) ECO_NETS=$(ECO_NETS) \
/usr/bin/time -f '$(1): %e s, %M kB' -o $(ECO_B_DIR)/$(1).time \
$(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(ECO_B_DIR)/$(1).log $($(1)_SCRIPT)
@cat $(ECO_B_DIR)/$(1).time
endef

$(ECO_B_DIR)/7_1_patch.odb: $(ECO_B_DIR)/7_1_patch.sum
	$(call eco_stage,7_1_patch)
$(ECO_NETS): $(ECO_B_DIR)/7_1_patch.odb ;

$(ECO_B_DIR)/7_2_route.odb: $(ECO_B_DIR)/7_2_route.sum
	$(call eco_stage,7_2_route)

$(ECO_B_DIR)/7_final.odb: $(ECO_B_DIR)/7_3_final.sum
	$(call eco_stage,7_3_final)

$(ECO_B_DIR)/7_final.gds: $(ECO_B_DIR)/7_final.odb flow/def2gds.py
	klayout -zz -rd in_def=$(ECO_B_DIR)/7_final.def -rd tech_file=$(KIT)/KLayout/asap7.lyt \
	  -rd gds_files="$(wildcard $(KIT)/gds/*.gds)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_gds=$@ \
	  -r flow/def2gds.py

# Every net but the touched ones, the cells and the held layers, against the released DEF
HELD_CHECK = python3 flow/check_held_wires.py $(ECO_START).def
$(ECO_B_DIR)/%_held.log: $(ECO_B_DIR)/%.odb flow/check_held_wires.py $(ECO_NETS)
	@$(HELD_CHECK) $(ECO_B_DIR)/$*.def $(ECO_NETS) $(ECO_TECH_LEF) '$(ECO_HELD_LAYERS)' > $@.new || \
	  { cat $@.new; echo "eco: the held wiring of $*.def differs from $(ECO_START).def"; exit 1; }
	@mv $@.new $@
	@grep -v 'check-held: touched' $@

.PHONY: eco-patch eco-route eco-final check-held-wires-cases
eco-patch: $(ECO_B_DIR)/7_1_patch.odb
eco-route: $(ECO_B_DIR)/7_2_route.odb $(ECO_B_DIR)/7_2_route_held.log
eco-final: eco-route $(ECO_B_DIR)/7_final.odb $(ECO_B_DIR)/7_final.gds $(ECO_B_DIR)/7_final_held.log

# The check must refuse a copy of the routed ECO with one wire of a held net moved by a track.
check-held-wires-cases: $(ECO_B_DIR)/7_2_route.odb
	mkdir -p $(ECO_B_DIR)/cases
	python3 tests/cases/held_wire_moved.py $(ECO_B_DIR)/7_2_route.def $(ECO_NETS) \
	  $(ECO_B_DIR)/cases/wire_moved.def $(ECO_B_DIR)/cases/wire_moved.net
	@if $(HELD_CHECK) $(ECO_B_DIR)/cases/wire_moved.def $(ECO_NETS) $(ECO_TECH_LEF) '$(ECO_HELD_LAYERS)' \
	    > $(ECO_B_DIR)/cases/check_held.log; then \
	    echo "check-held-wires-cases: the check passed a held net with a moved wire"; exit 1; fi
	@grep -F "FAIL: held net $$(cat $(ECO_B_DIR)/cases/wire_moved.net): wiring changed" \
	    $(ECO_B_DIR)/cases/check_held.log || \
	    { echo "check-held-wires-cases: the check failed, but not on the moved wire"; \
	      tail $(ECO_B_DIR)/cases/check_held.log; exit 1; }
	@echo "check-held-wires-cases: passed, the moved wire was refused"
