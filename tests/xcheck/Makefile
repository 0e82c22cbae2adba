ROOT := $(abspath ../..)
STAGE ?= place
DESIGN ?= desync
DESIGN_FILE ?= $(if $(filter desync,$(DESIGN)),design.json,designs/$(DESIGN).json)
DESIGN_BUILD ?= $(ROOT)/build/$(DESIGN)
CHECK_ROOT ?= $(ROOT)/build/checks
NETLIST ?= $(DESIGN_BUILD)/$(STAGE)/$(DESIGN).v
# Final netlists of the hardened blocks that the top instances
BLOCK_NETLISTS ?=
WORK := $(CHECK_ROOT)/xcheck
CELL_MODELS := $(CHECK_ROOT)/cells
THREADS ?= 4
PYTHON ?= python3
SEED ?= 1
BENCH := $(ROOT)/tests/xcheck/line_source.sv $(ROOT)/tests/xcheck/xcheck_tb.sv

include $(ROOT)/tools/make.mk

RTL_FILES := $(shell cd $(ROOT) && $(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_FILE)"))["files"])')
RTL_MODELS := $(ROOT)/sim/ICGx4_ASAP7_75t_R.sv $(ROOT)/sim/fakeregfile_128x64.sv
RTL_GROUPS = $(shell sed -n 's/.*parameter int GROUPS = \([0-9]*\).*/\1/p' $(ROOT)/rtl/$(DESIGN).sv)
DEFINES := +define+XCHECK_TOP=$(DESIGN)
NETLIST_GROUPS = $(shell sed -n 's/^ *output \[\([0-9]*\):0\] lane_valid;/\1/p' $(NETLIST) | awk '{ print $$1 + 1 }')

.PHONY: check check-rtl check-netlist check-fails

check: check-rtl check-fails

$(CELL_MODELS)/cells.f: $(ROOT)/scripts/cell_models.py
	$(PYTHON) $< --out $(CELL_MODELS)

check-rtl:
	@mkdir -p $(WORK)
	@cd $(ROOT) && $(call run_four_state,$(RTL_MODELS) $(RTL_FILES) $(DEFINES) $(BENCH),xcheck_tb,-G GROUPS=$(RTL_GROUPS) --seed $(SEED) +seed=$(SEED)) \
	  > $(WORK)/rtl.log 2>&1 || { tail -n 20 $(WORK)/rtl.log; exit 1; }
	@tail -n 2 $(WORK)/rtl.log

# The same run on a netlist, from unknown flops, takes about half a minute.
check-netlist: $(CELL_MODELS)/cells.f
	@mkdir -p $(WORK)
	@cd $(ROOT) && $(call run_netlist_sim,$(ROOT)/sim/fakeregfile_128x64.sv $(BLOCK_NETLISTS) $(NETLIST) $(DEFINES) $(BENCH),xcheck_tb,-G GROUPS=$(NETLIST_GROUPS) --seed $(SEED) +seed=$(SEED)) \
	  > $(WORK)/$(STAGE).log 2>&1 || { tail -n 20 $(WORK)/$(STAGE).log; exit 1; }
	@tail -n 2 $(WORK)/$(STAGE).log

# Copies of the RTL with one output register spoiled must each fail.
check-fails:
	@mkdir -p $(WORK)/spoiled
	@$(PYTHON) spoil.py $(ROOT) $(WORK)/spoiled > $(WORK)/spoiled/units.txt
	@set -e; cd $(ROOT); for unit in $$(cat $(WORK)/spoiled/units.txt); do \
	  files=$$(echo $(RTL_FILES) | sed "s|rtl/$$unit.sv|$(WORK)/spoiled/$$unit.sv|"); \
	  if $(call run_four_state,$(RTL_MODELS) $$files $(DEFINES) $(BENCH),xcheck_tb,-G GROUPS=$(RTL_GROUPS) --seed $(SEED)) \
	       > $(WORK)/spoiled/$$unit.log 2>&1; then \
	    echo "four-state run passed with $$unit spoiled"; exit 1; \
	  fi; \
	  echo "fails as expected with $$unit spoiled: $$(grep -m 1 '^UNKNOWN' $(WORK)/spoiled/$$unit.log)"; \
	done
