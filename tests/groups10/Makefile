ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/groups10
GROUPS ?= 10
TESTS ?= burst workload
SEED ?= 1
THREADS ?= 4
PYTHON ?= python3
RUN_SECONDS ?= 600
# Another copy of the RTL, for a run on a spoiled design
RTL_ROOT ?= $(ROOT)

include $(ROOT)/tools/make.mk

design_field = $(shell cd $(ROOT) && $(PYTHON) -c 'import json; value = json.load(open("design.json"))$(1); print(*value) if isinstance(value, list) else print(value)')
RTL_FILES := $(addprefix $(RTL_ROOT)/,$(call design_field,["files"]))
BENCH_FILES := $(addprefix $(ROOT)/,$(call design_field,["bench"]["files"]))
PERIOD_NS := $(call design_field,["clocks"][0]["period_ns"])
SIM_MODELS := $(wildcard $(ROOT)/sim/*.sv)
WRAPPER := $(ROOT)/tests/groups10/groups10_tb.sv

# SIZE SEEN BY THE BENCH
# A run that silently kept the default size would pass as well, so each run
# must show the size asked for: every group of one loop engine in a judged
# burst, and every channel in the workload.
ENGINE_GROUPS := $(shell echo $$(( ($(GROUPS) + 1) / 2 )))
size_line_burst := ^CHECK burst of loop engine 0 at .*: $(ENGINE_GROUPS) words within
size_line_workload := ^CHECK workload: every byte and frequency word of $(shell echo $$(( 8 * $(GROUPS) ))) channels

.PHONY: check $(addprefix check-,$(TESTS))

check: $(addprefix check-,$(TESTS))

# A run passes on a clean exit, which a failed assertion prevents, and on a
# last line of BENCH PASS with no BENCH FAIL before it.
$(addprefix check-,$(TESTS)): check-%:
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_FILES)" -a -n "$(PERIOD_NS)" || { echo "$*: no design description"; exit 1; }
	@mkdir -p $(BUILD)
	@status=0; cd $(ROOT) && timeout $(RUN_SECONDS) \
	  $(call run_four_state,$(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(WRAPPER),groups10_tb,-G GROUPS=$(GROUPS) --seed $(SEED) +seed=$(SEED) +test=$* +period_ns=$(PERIOD_NS)) \
	  > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E '^(CHECK|FAIL)' $(BUILD)/$*.log | grep -v '^CHECK lane' || true; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BUILD)/$*.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BUILD)/$*.log \
	     && grep -q '$(size_line_$*)' $(BUILD)/$*.log; then \
	  echo "$* at $(GROUPS) groups: pass"; \
	else \
	  grep -m 5 -A 1 '^ERROR' $(BUILD)/$*.log || true; \
	  echo "$* at $(GROUPS) groups: FAIL (exit $$status), see $(BUILD)/$*.log"; exit 1; \
	fi
