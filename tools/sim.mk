# Simulation: the testbench in Verilator and in Poppy, and the four-state reset check in Poppy

SIM_DIR        := $(BUILD)/sim
SIM_THREADS    ?= 4
SIM_PERIOD     ?= 0.909
SIM_SEED       ?= 1

# The bench comes from the design file's bench section
bench_field     = $(shell DESIGN=$(DESIGN) tclsh tb/bench_fields.tcl $(1) 2>/dev/null)
BENCH_TOP      := $(call bench_field,top)
BENCH_FILES    := $(call bench_field,files)
BENCH_INC      := $(call bench_field,inc)
BENCH_SOURCES  := $(BENCH_FILES) $(wildcard $(addsuffix /*.sv,$(BENCH_INC))) $(wildcard $(DESIGN))
DESIGN_FILES   := $(shell DESIGN=$(DESIGN) tclsh flow/design_files.tcl files 2>/dev/null)
DESIGN_FILES   += $(filter-out $(DESIGN_FILES),models/fakeram7_128x64.sv models/fakeregfile_128x64.sv)

# Sign-off brings its own cell models, so the kit's sequential cells (the ICG)
# are read here as a library and never enter the bench's file list.
CELL_LIBRARY   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# One entry a run; commas stand for the spaces between plusargs
BENCH_RUNS     := $(call bench_field,runs)

run_plusargs    = $(addprefix +,$(subst $(comma), ,$(1))) +period_ns=$(SIM_PERIOD)
comma          := ,

VERILATOR_BIN  := $(SIM_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-build bench-run bench-cases bench-sweep bench-four-state xcheck

bench: bench-run

$(VERILATOR_BIN): $(BENCH_SOURCES) $(DESIGN_FILES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top $(BENCH_TOP) -Mdir $(SIM_DIR)/verilator -v $(CELL_LIBRARY) $(addprefix +incdir+,$(BENCH_INC)) \
	  $(DESIGN_FILES) $(BENCH_FILES) > $(SIM_DIR)/verilator.log 2>&1 || (tail -40 $(SIM_DIR)/verilator.log; exit 1)

bench-build: $(VERILATOR_BIN)

# Every run in turn, with its time; a run passes when its last printed line of
# the bench is BENCH PASS and nothing failed.
bench-run: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo "$$run" | tr ',' ' ' | sed 's/[^ ]*/+&/g'); \
	  name=$$(echo "$$run" | tr ',+' '._'); \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BIN) $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/logs/$$name.log 2>&1; \
	  code=$$?; end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/logs/$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|CHECK FAILED\|%Error' $(SIM_DIR)/logs/$$name.log; \
	  then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-70s %-5s %6.2f s\n' "$$args" $$verdict $$(echo "$$end - $$start" | bc); \
	done; exit $$status

# The workload with one enqueue slot in 63 left empty, so that the gaps fall in every phase: the link check
# must fail it.
bench-cases: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/cases
	@$(VERILATOR_BIN) +test=workload $$(cat tests/cases/link_throttle.args) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/cases/link_throttle.log 2>&1; \
	  code=$$?; grep 'CHECK FAILED.*enqueue link' $(SIM_DIR)/cases/link_throttle.log; \
	  if [ $$code -ne 0 ] && grep -q 'CHECK FAILED.*enqueue link' $(SIM_DIR)/cases/link_throttle.log; \
	  then echo "bench-cases: pass (the throttled link was caught)"; \
	  else echo "bench-cases: FAIL, the throttled link was not caught"; exit 1; fi

# The dec_ready pattern sweep, outside the sign-off list: its 924 cases in two
# halves side by side, each of which must end in BENCH PASS with nothing failed.
SWEEP_HALVES := 0,461 462,923

bench-sweep: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/sweep
	@for half in $(SWEEP_HALVES); do \
	  first=$${half%,*}; last=$${half#*,}; \
	  $(VERILATOR_BIN) +test=share_sweep +case_first=$$first +case_last=$$last +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/sweep/cases_$$first.log 2>&1 & \
	done; wait; status=0; \
	for half in $(SWEEP_HALVES); do \
	  log=$(SIM_DIR)/sweep/cases_$${half%,*}.log; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|CHECK FAILED\|%Error' $$log; \
	  then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf 'share_sweep cases %-10s %s (%s share cases)\n' "$$half" $$verdict "$$(grep -c 'share case' $$log)"; \
	done; exit $$status

# One run: make bench-one RUN=test=ahb
bench-one: $(VERILATOR_BIN)
	$(VERILATOR_BIN) $(call run_plusargs,$(RUN))

# The same runs in the simulator's four-state engine
$(SIM_DIR)/bench.f: $(BENCH_SOURCES) $(DESIGN_FILES)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' -v $(CELL_LIBRARY) $(addprefix +incdir+,$(BENCH_INC)) $(DESIGN_FILES) $(BENCH_FILES) > $@

bench-four-state: $(SIM_DIR)/bench.f
	@mkdir -p $(SIM_DIR)/poppy
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo "$$run" | tr ',' ' ' | sed 's/[^ ]*/+&/g'); \
	  name=$$(echo "$$run" | tr ',+' '._'); \
	  poppy sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/$$name.log 2>&1; \
	  code=$$?; last=$$(grep -v '^poppy:' $(SIM_DIR)/poppy/$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-70s %s\n' "$$args" $$verdict; \
	done; exit $$status

# Four-state start from X in every flop, the bitmap and the macros, run past
# the sweep; any unknown control output fails. The bad input (no reset) must
# fail, or the check itself is broken.
xcheck: $(SIM_DIR)/bench.f
	@mkdir -p $(SIM_DIR)/xcheck
	poppy sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  +test=xcheck +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/xcheck/reset.log 2>&1; \
	  code=$$?; tail -3 $(SIM_DIR)/xcheck/reset.log; \
	  [ $$code -eq 0 ] && [ "$$(grep -v '^poppy:' $(SIM_DIR)/xcheck/reset.log | tail -1)" = "BENCH PASS" ] || { echo "xcheck: FAIL"; exit 1; }
	@poppy sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  +test=xcheck $$(cat tests/cases/xcheck_no_reset.args) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/xcheck/no_reset.log 2>&1; \
	  code=$$?; grep -m3 'CHECK FAILED' $(SIM_DIR)/xcheck/no_reset.log; \
	  if [ $$code -ne 0 ]; then echo "xcheck: pass (and the run without reset fails, as it must)"; \
	  else echo "xcheck: FAIL, the run without reset was not caught"; exit 1; fi
