# Ordering models, checked with Rumur (Debian package rumur)

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -O2 -mcx16

# name, source and a constant to override (none, or NAME=VALUE)
MODEL_RUNS := \
  protocol:protocol.m:none \
  pipeline:pipeline.m:none \
  pipeline_lookahead:pipeline.m:TAILS_RULE=1 \
  pipeline_search1:pipeline.m:SEARCH_CYCLES=1

MODEL_BUGS := $(sort $(wildcard tests/cases/model_*.patch))

.PHONY: model model-bugs

# A run passes only when the checker exits 0 and reports no error. A missing
# tool, a failed build or a timeout fails the target.
model:
	@mkdir -p $(MODEL_DIR)
	@set -e; for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; setting=$${rest#*:}; \
	  cp model/$$source $(MODEL_DIR)/$$name.m; \
	  if [ "$$setting" != none ]; then \
	    constant=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^  $$constant: [0-9]*;/  $$constant: $$value;/" $(MODEL_DIR)/$$name.m; \
	    grep -q "^  $$constant: $$value;" $(MODEL_DIR)/$$name.m; \
	  fi; \
	  rumur -q --threads $(MODEL_THREADS) $(MODEL_DIR)/$$name.m -o $(MODEL_DIR)/$$name.c; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  start=$$(date +%s.%N); status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  summary=$$(grep -A2 'State Space Explored' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$$//'); \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: FAIL (exit $$status), see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	  printf 'model %-20s pass  %s, %.1f s\n' $$name "$$summary" $$seconds; \
	done

# Every patch under tests/cases is a deliberate model bug. Its second line
# names the failure that the patched copy must report.
model-bugs:
	@mkdir -p $(MODEL_DIR)/bugs
	@set -e; test -n "$(MODEL_BUGS)"; for bug in $(MODEL_BUGS); do \
	  name=$$(basename $$bug .patch); \
	  source=$$(sed -n 's|^--- \(model/[a-z]*\.m\)$$|\1|p' $$bug); \
	  expected=$$(sed -n '2s/^Fails with: //p' $$bug); \
	  test -n "$$source" && test -n "$$expected"; \
	  patch -s -o - $$source $$bug > $(MODEL_DIR)/bugs/$$name.m; \
	  rumur -q --threads 1 $(MODEL_DIR)/bugs/$$name.m -o $(MODEL_DIR)/bugs/$$name.c; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/bugs/$$name $(MODEL_DIR)/bugs/$$name.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/bugs/$$name > $(MODEL_DIR)/bugs/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qF "$$expected" $(MODEL_DIR)/bugs/$$name.log; then \
	    echo "model bug $$name: not caught as \"$$expected\" (exit $$status)"; exit 1; \
	  fi; \
	  echo "model bug $$name: caught, $$expected"; \
	done
