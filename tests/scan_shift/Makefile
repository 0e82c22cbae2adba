ROOT := $(abspath ../..)
STAGE ?= place
NETLIST ?= $(ROOT)/build/desync/$(STAGE)/desync.v
CHAINS ?= $(ROOT)/build/desync/scan_chains.txt
BUILD := $(ROOT)/build/checks/$(STAGE)/scan_shift
CELL_MODELS := $(ROOT)/build/checks/cells
THREADS ?= 4
PYTHON ?= python3
MODELS := $(ROOT)/sim/fakeregfile_128x64.sv
BENCH := $(ROOT)/tests/scan_shift/scan_shift_tb.sv

include $(ROOT)/tools/make.mk

.PHONY: check check-shift check-fails

check: check-shift check-fails

$(CELL_MODELS)/cells.f: $(ROOT)/scripts/cell_models.py
	$(PYTHON) $< --out $(CELL_MODELS)

# Every chain of the netlist, with the lengths and inversions of the list.
check-shift: $(CELL_MODELS)/cells.f
	@mkdir -p $(BUILD)
	@cd $(ROOT) && $(call run_netlist_sim,$(MODELS) $(NETLIST) $(BENCH),scan_shift_tb,+chains=$(CHAINS)) \
	  > $(BUILD)/shift.log 2>&1 || { grep -v MISMATCH $(BUILD)/shift.log | tail -n 20; exit 1; }
	@grep '^chain' $(BUILD)/shift.log
	@tail -n 1 $(BUILD)/shift.log

# A chain list one flop short, one with an inverter too many, and a netlist
# with one scan input tied low must each fail.
check-fails: $(CELL_MODELS)/cells.f
	@mkdir -p $(BUILD)
	@awk '/^chain 3 /{ $$6 = $$6 - 1; print; cut = 1; next } /^chain/{ cut = 0 } \
	  cut && $$2 !~ /^scan_out/ { cut = 0; next } { print }' $(CHAINS) > $(BUILD)/short_chains.txt
	@awk '/^chain 7 /{ print; flip = 1; next } /^chain/{ flip = 0 } \
	  flip && $$2 !~ /^scan_out/ { $$1 = $$1 + 1; flip = 0; print "  " $$1 " " $$2; next } { print }' \
	  $(CHAINS) > $(BUILD)/inverted_chains.txt
	@$(PYTHON) break_chain.py $(NETLIST) $(CHAINS) --chain 5 --out $(BUILD)/broken.v
	@set -e; cd $(ROOT); \
	for spoiled in "short_chains.txt $(NETLIST) 3" "inverted_chains.txt $(NETLIST) 7" "$(CHAINS) $(BUILD)/broken.v 5"; do \
	  set -- $$spoiled; \
	  list=$$1; case $$list in /*) ;; *) list=$(BUILD)/$$list;; esac; \
	  if $(call run_netlist_sim,$(MODELS) $$2 $(BENCH),scan_shift_tb,+chains=$$list) > $(BUILD)/spoiled.log 2>&1; then \
	    echo "scan shift passed with $$list on $$2"; exit 1; \
	  fi; \
	  grep -q "^chain $$3 .*: [1-9][0-9]* of [0-9]* bits wrong" $(BUILD)/spoiled.log \
	    || { echo "chain $$3 not reported broken with $$list"; tail -n 5 $(BUILD)/spoiled.log; exit 1; }; \
	  echo "fails as expected: $$(grep "^chain $$3 " $(BUILD)/spoiled.log)"; \
	done
