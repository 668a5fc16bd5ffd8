# Hand-off views of the routed block, written by laypnr from the final database

PNR_DIR      ?= $(BUILD)/pnr
SDC_FILE     ?= constraints/$(TOP).sdc
VIEWS_DIR    ?= $(BUILD)/views
# the database that the views are written from: the released layout, or an ECO's final stage
VIEW_DB_DIR  ?= $(PNR_DIR)
VIEW_STAGE   ?= 6_final
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_NAMES   := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc) \
                $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)
VIEW_FILES   := $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))
VIEW_INPUTS  := $(VIEW_DB_DIR)/$(VIEW_STAGE).odb flow/views.tcl flow/kit_files.tcl $(KIT)/kit.manifest $(SDC_FILE) \
                $(wildcard constraints/*) /opt/signoff/sdc.tcl
VIEW_SETTINGS := DESIGN_NAME PLATFORM_DIR ASAP7_USE_VT

# As in the flow, the views are written again only when the content of their inputs changes.
$(VIEWS_DIR)/views.sum: $(VIEW_INPUTS) FORCE
	@mkdir -p $(@D)/logs
	@{ $(foreach setting,$(VIEW_SETTINGS),echo '$(setting)=$($(setting))';) sha256sum $(VIEW_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call view_session,STEP,LOG,SETTINGS)
view_session = VIEW_STEP=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEW_DB_DIR)/$(VIEW_STAGE).odb $(3) \
  /usr/bin/time -f '$(2): %e s, %M kB' -o $(VIEWS_DIR)/logs/$(2).time \
  $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(VIEWS_DIR)/logs/$(2).log flow/views.tcl \
  > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }; cat $(VIEWS_DIR)/logs/$(2).time

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).spef &: $(VIEWS_DIR)/views.sum
	$(call view_session,layout,layout)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/views.sum $(VIEWS_DIR)/$(TOP).spef
	$(call view_session,sdc,sdc_$*,SIGNOFF_MODE=$*)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/views.sum $(VIEWS_DIR)/$(TOP).spef
	$(call view_session,model,model_$*,VIEW_CORNER=$*)

# The flow writes its netlist, without fill and tap cells, with the final database.
$(VIEWS_DIR)/$(TOP).v: $(VIEW_DB_DIR)/$(VIEW_STAGE).odb
	@mkdir -p $(@D)
	cp $(VIEW_DB_DIR)/$(VIEW_STAGE).v $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEW_DB_DIR)/$(VIEW_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

# $(call views_check,DIR): every view there and not empty; the netlist's ports in the abstract, the SPEF and
# each timing model; supply pins in the abstract; arcs on every output and on every input that drives a cell
# and is not held by case analysis; each mode's clocks; and clock-to-output falling from SS to TT to FF, which
# fails where a view was written with a slower corner loaded.
views_check = work=$$(mktemp -d); trap 'rm -rf $$work' EXIT; fail=0; \
for name in $(VIEW_NAMES); do \
  [ -s $(1)/$$name ] || { echo "FAIL: $$name is missing or empty"; fail=1; }; \
done; \
awk '/^ *(input|output|inout) / { \
       name = $$NF; sub(/;$$/, "", name); \
       if ($$2 !~ /^\[/) { print $$1, name; next } \
       split($$2, range, ":"); high = substr(range[1], 2) + 0; low = range[2] + 0; \
       if (low > high) { swap = low; low = high; high = swap } \
       for (bit = low; bit <= high; bit++) print $$1, name "[" bit "]" } \
     /^ *wire / { exit }' $(1)/$(TOP).v | sort -k2 > $$work/ports; \
cut -d' ' -f2 $$work/ports > $$work/names; \
grep -oE '\.[A-Za-z0-9_]+\([^()]+\)' $(1)/$(TOP).v | sed 's/^[^(]*(//; s/)$$//' | sort -u > $$work/driven; \
sed -n 's/^set_case_analysis .*get_ports {\([^}]*\)}.*/\1/p' $(1)/$(TOP)_func.sdc | sort -u > $$work/held; \
awk '$$1 == "output" { print $$2 }' $$work/ports > $$work/need_arcs; \
awk '$$1 == "input"' $$work/ports | cut -d' ' -f2 | grep -Fxf $$work/driven | grep -Fvxf $$work/held \
  >> $$work/need_arcs || true; \
echo "views in $(1): $$(wc -l < $$work/names) ports in the netlist, $$(wc -l < $$work/need_arcs) that need arcs"; \
[ -s $$work/names ] || { echo "FAIL: no ports found in $(TOP).v"; fail=1; }; \
awk '$$1 == "PIN" { print $$2 }' $(1)/$(TOP).lef | sort > $$work/lef; \
missing=$$(grep -Fvxf $$work/lef $$work/names | head -5 | tr '\n' ' '); \
[ -z "$$missing" ] || { echo "FAIL: $(TOP).lef has no PIN for $$missing"; fail=1; }; \
for use in POWER GROUND; do \
  grep -q "USE $$use ;" $(1)/$(TOP).lef || { echo "FAIL: $(TOP).lef has no $$use pin"; fail=1; }; \
done; \
grep -q '^\*DESIGN "$(TOP)"' $(1)/$(TOP).spef || { echo "FAIL: $(TOP).spef is not of $(TOP)"; fail=1; }; \
awk '/^\*PORTS/ { inside = 1; next } inside && /^\*/ { exit } inside && NF { print $$1 }' $(1)/$(TOP).spef \
  | sort > $$work/spef; \
missing=$$(grep -Fvxf $$work/spef $$work/names | head -5 | tr '\n' ' '); \
[ -z "$$missing" ] || { echo "FAIL: $(TOP).spef has no port $$missing"; fail=1; }; \
echo "$(TOP).spef: $$(grep -c '^\*D_NET' $(1)/$(TOP).spef) nets"; \
previous=""; \
for corner in $(VIEW_CORNERS); do \
  lib=$(1)/$(TOP)_$$corner.lib; \
  grep -q '^ *cell ("$(TOP)")' $$lib || { echo "FAIL: $(TOP)_$$corner.lib has no cell $(TOP)"; fail=1; }; \
  : > $$work/pins_$$corner; : > $$work/timed_$$corner; \
  most=$$(awk -v pins=$$work/pins_$$corner -v timed=$$work/timed_$$corner -v clocks=$$work/clocks '\
    /^ *pin\("/ { split($$0, quoted, "\""); pin = quoted[2]; print pin > pins } \
    /timing\(\)/ { print pin > timed; late = 1; edge = 0; table = 0 } \
    /clock : true/ { print pin > clocks } \
    /timing_type : rising_edge/ { edge = 1 } \
    /sdf_cond/ { late = 0 } \
    /^ *cell_(rise|fall)\(/ { table = edge && late } \
    /}/ { table = 0 } \
    table && /"/ { line = $$0; gsub(/[^0-9.,]/, "", line); count = split(line, values, ","); \
      for (i = 1; i <= count; i++) if (values[i] != "" && values[i] + 0 > most) most = values[i] + 0 } \
    END { printf "%.1f", most }' $$lib); \
  sort -u -o $$work/timed_$$corner $$work/timed_$$corner; \
  missing=$$(grep -Fvxf $$work/pins_$$corner $$work/names | head -5 | tr '\n' ' '); \
  [ -z "$$missing" ] || { echo "FAIL: $(TOP)_$$corner.lib has no pin $$missing"; fail=1; }; \
  missing=$$(grep -Fvxf $$work/timed_$$corner $$work/need_arcs | head -5 | tr '\n' ' '); \
  [ -z "$$missing" ] || { echo "FAIL: $(TOP)_$$corner.lib has no timing arc on $$missing"; fail=1; }; \
  echo "$(TOP)_$$corner.lib: $$(wc -l < $$work/timed_$$corner) pins with arcs, clock-to-output up to $$most ps in its tables"; \
  if [ -n "$$previous" ] && ! awk -v this=$$most -v before=$$previous 'BEGIN { exit !(this < before) }'; then \
    echo "FAIL: $(TOP)_$$corner.lib's clock-to-output ($$most ps) is not below the slower corner's ($$previous ps)"; \
    fail=1; fi; \
  previous=$$most; \
done; \
for mode in $(VIEW_MODES); do \
  for clock in $$(sort -u $$work/clocks 2>/dev/null); do \
    grep -q "^create_clock .*get_ports {$$clock}" $(1)/$(TOP)_$$mode.sdc || \
      { echo "FAIL: $(TOP)_$$mode.sdc creates no clock on $$clock"; fail=1; }; \
  done; \
done; \
[ -s $$work/clocks ] || { echo "FAIL: the timing models have no clock pin"; fail=1; }; \
! cmp -s $(1)/$(TOP)_func.sdc $(1)/$(TOP)_shift.sdc || { echo "FAIL: the two modes' SDCs are the same"; fail=1; }; \
[ "$$(od -An -tx1 -N4 $(1)/$(TOP).gds | tr -d ' \n')" = 00060002 ] || { echo "FAIL: $(TOP).gds is no GDS"; fail=1; }; \
[ $$fail -eq 0 ]

.PHONY: slice-views check-views check-views-cases

# the views of the slice that TOP names
slice-views: $(VIEW_FILES)
	@$(call views_check,$(VIEWS_DIR)) && echo "PASS: views"
	@cd $(VIEWS_DIR) && sha256sum $(VIEW_NAMES) > $(TOP).sha256

check-views:
	@$(call views_check,$(VIEWS_DIR)) && echo "PASS: views"

# $(call view_case,DAMAGE,WHAT,MESSAGE): the check must refuse a copy of the views with DAMAGE, and say MESSAGE.
view_case = python3 tests/cases/views_damaged.py $(VIEWS_DIR) $(VIEWS_DIR)/cases/$(1) $(1) && \
  if ( $(call views_check,$(VIEWS_DIR)/cases/$(1)) ) > $(VIEWS_DIR)/cases/$(1).log 2>&1; then \
    cat $(VIEWS_DIR)/cases/$(1).log; echo "check-views-cases: the check passed $(2)"; exit 1; fi; \
  grep "FAIL" $(VIEWS_DIR)/cases/$(1).log; \
  grep -qF "$(3)" $(VIEWS_DIR)/cases/$(1).log || \
    { echo "check-views-cases: the check failed, but not on $(2)"; exit 1; }

# The check must refuse views with an empty SPEF, with enq_valid's LEF pin taken out, with the fast model's
# arcs taken out, and with a fast model of the slow corner, as a session with several corners loaded writes it.
check-views-cases: $(VIEW_FILES)
	@rm -rf $(VIEWS_DIR)/cases
	@$(call view_case,spef_empty,an empty SPEF,$(TOP).spef is missing or empty)
	@$(call view_case,lef_pin,an abstract without enq_valid,$(TOP).lef has no PIN for enq_valid)
	@$(call view_case,lib_arcs,a fast model without arcs,$(TOP)_FF.lib has no timing arc on)
	@$(call view_case,fast_as_slow,a fast model of the slow corner,$(TOP)_FF.lib's clock-to-output)
	@echo "check-views-cases: passed, the four damaged views were refused"
