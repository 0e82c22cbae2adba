ROOT := $(abspath ../..)
STAGE ?= place
NETLIST ?= $(ROOT)/build/desync/$(STAGE)/desync.v
BUILD := $(ROOT)/build/checks/xcheck
CELL_MODELS := $(ROOT)/build/checks/cells
THREADS ?= 4
PYTHON ?= python3
SEED ?= 1
BENCH := $(ROOT)/tests/xcheck/line_source.sv $(ROOT)/tests/xcheck/xcheck_tb.sv

include $(ROOT)/tools/make.mk

RTL_FILES := $(shell cd $(ROOT) && $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')
RTL_MODELS := $(ROOT)/sim/ICGx4_ASAP7_75t_R.sv $(ROOT)/sim/fakeregfile_128x64.sv
RTL_GROUPS = $(shell sed -n 's/.*parameter int GROUPS = \([0-9]*\).*/\1/p' $(ROOT)/rtl/desync.sv)
NETLIST_GROUPS = $(shell sed -n 's/^ *output \[\([0-9]*\):0\] lane_valid;/\1/p' $(NETLIST) | awk '{ print $$1 + 1 }')

.PHONY: check check-rtl check-netlist check-fails

check: check-rtl check-fails

$(CELL_MODELS)/cells.f: $(ROOT)/scripts/cell_models.py
	$(PYTHON) $< --out $(CELL_MODELS)

check-rtl:
	@mkdir -p $(BUILD)
	@cd $(ROOT) && $(call run_four_state,$(RTL_MODELS) $(RTL_FILES) $(BENCH),xcheck_tb,-G GROUPS=$(RTL_GROUPS) --seed $(SEED) +seed=$(SEED)) \
	  > $(BUILD)/rtl.log 2>&1 || { tail -n 20 $(BUILD)/rtl.log; exit 1; }
	@tail -n 2 $(BUILD)/rtl.log

# The same run on a netlist, from unknown flops, takes about half a minute.
check-netlist: $(CELL_MODELS)/cells.f
	@mkdir -p $(BUILD)
	@cd $(ROOT) && $(call run_netlist_sim,$(ROOT)/sim/fakeregfile_128x64.sv $(NETLIST) $(BENCH),xcheck_tb,-G GROUPS=$(NETLIST_GROUPS) --seed $(SEED) +seed=$(SEED)) \
	  > $(BUILD)/$(STAGE).log 2>&1 || { tail -n 20 $(BUILD)/$(STAGE).log; exit 1; }
	@tail -n 2 $(BUILD)/$(STAGE).log

# Copies of the RTL with one output register spoiled must each fail.
check-fails:
	@mkdir -p $(BUILD)/spoiled
	@$(PYTHON) spoil.py $(ROOT) $(BUILD)/spoiled > $(BUILD)/spoiled/units.txt
	@set -e; cd $(ROOT); for unit in $$(cat $(BUILD)/spoiled/units.txt); do \
	  files=$$(echo $(RTL_FILES) | sed "s|rtl/$$unit.sv|$(BUILD)/spoiled/$$unit.sv|"); \
	  if $(call run_four_state,$(RTL_MODELS) $$files $(BENCH),xcheck_tb,-G GROUPS=$(RTL_GROUPS) --seed $(SEED)) \
	       > $(BUILD)/spoiled/$$unit.log 2>&1; then \
	    echo "four-state run passed with $$unit spoiled"; exit 1; \
	  fi; \
	  echo "fails as expected with $$unit spoiled: $$(grep -m 1 '^UNKNOWN' $(BUILD)/spoiled/$$unit.log)"; \
	done
