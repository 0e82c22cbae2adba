ROOT := $(abspath ../..)
STAGE ?= place
DESIGN ?= desync
DESIGN_BUILD ?= $(ROOT)/build/$(DESIGN)
CHECK_ROOT ?= $(ROOT)/build/checks
NETLIST ?= $(DESIGN_BUILD)/$(STAGE)/$(DESIGN).v
CHAINS ?= $(DESIGN_BUILD)/scan_chains.txt
WORK := $(CHECK_ROOT)/$(STAGE)/scan_shift
CELL_MODELS := $(CHECK_ROOT)/cells
THREADS ?= 4
PYTHON ?= python3
MODELS := $(ROOT)/sim/fakeregfile_128x64.sv
BENCH := $(ROOT)/tests/scan_shift/$(DESIGN)_dut.sv $(ROOT)/tests/scan_shift/scan_shift_tb.sv

# A top with a hardened block reads the block's final netlist, and its chain
# list names each chain of a copy by the copy's scan input pin.
BLOCK := $(if $(filter desync_odu4,$(DESIGN)),odu2_pair)
BLOCK_NETLIST := $(if $(BLOCK),$(ROOT)/build/$(BLOCK)/final/$(BLOCK).v)
BLOCK_CHAINS := $(if $(BLOCK),$(ROOT)/build/$(BLOCK)/scan_chains.txt)
FLAT_CHAINS := $(if $(BLOCK),$(WORK)/flat_chains.txt,$(CHAINS))

# The chains that the spoiled inputs break: one shortened, one inverted and
# one tied low. With a hardened block the tied input is in the block's
# netlist, and the last number is the block's chain.
SPOILED := $(if $(filter desync,$(DESIGN)),3 7 5,$(if $(BLOCK),3 7 1,3 1 2))
SHORT_CHAIN := $(word 1,$(SPOILED))
INVERTED_CHAIN := $(word 2,$(SPOILED))
BROKEN_CHAIN := $(word 3,$(SPOILED))

include $(ROOT)/tools/make.mk

.PHONY: check check-shift check-fails

check: check-shift check-fails

$(CELL_MODELS)/cells.f: $(ROOT)/scripts/cell_models.py
	$(PYTHON) $< --out $(CELL_MODELS)

$(WORK)/flat_chains.txt: $(CHAINS) $(BLOCK_CHAINS) flat_chains.py
	@mkdir -p $(WORK)
	$(PYTHON) flat_chains.py $(CHAINS) --block-chains $(BLOCK_CHAINS) --out $@

# Every chain of the netlist, with the lengths and inversions of the list.
check-shift: $(CELL_MODELS)/cells.f $(FLAT_CHAINS)
	@mkdir -p $(WORK)
	@cd $(ROOT) && $(call run_netlist_sim,$(MODELS) $(BLOCK_NETLIST) $(NETLIST) $(BENCH),scan_shift_tb,+chains=$(FLAT_CHAINS)) \
	  > $(WORK)/shift.log 2>&1 || { grep -v MISMATCH $(WORK)/shift.log | tail -n 20; exit 1; }
	@grep '^chain' $(WORK)/shift.log
	@tail -n 1 $(WORK)/shift.log

# A chain list one flop short, one with an inverter too many, and a netlist
# with one scan input tied low must each fail.
check-fails: $(CELL_MODELS)/cells.f $(FLAT_CHAINS)
	@mkdir -p $(WORK)
	@awk '/^chain $(SHORT_CHAIN) /{ $$6 = $$6 - 1; print; cut = 1; next } /^chain/{ cut = 0 } \
	  cut && $$2 !~ /^scan_out/ { cut = 0; next } { print }' $(FLAT_CHAINS) > $(WORK)/short_chains.txt
	@awk '/^chain $(INVERTED_CHAIN) /{ print; flip = 1; next } /^chain/{ flip = 0 } \
	  flip && $$2 !~ /^scan_out/ { $$1 = $$1 + 1; flip = 0; print "  " $$1 " " $$2; next } { print }' \
	  $(FLAT_CHAINS) > $(WORK)/inverted_chains.txt
ifeq ($(BLOCK),)
	@$(PYTHON) break_chain.py $(NETLIST) $(CHAINS) --chain $(BROKEN_CHAIN) --out $(WORK)/broken.v
	@set -e; cd $(ROOT); \
	for spoiled in "short_chains.txt $(NETLIST) $(SHORT_CHAIN)" "inverted_chains.txt $(NETLIST) $(INVERTED_CHAIN)" \
	  "$(CHAINS) $(WORK)/broken.v $(BROKEN_CHAIN)"; do \
	  set -- $$spoiled; \
	  list=$$1; case $$list in /*) ;; *) list=$(WORK)/$$list;; esac; \
	  if $(call run_netlist_sim,$(MODELS) $$2 $(BENCH),scan_shift_tb,+chains=$$list) > $(WORK)/spoiled.log 2>&1; then \
	    echo "scan shift passed with $$list on $$2"; exit 1; \
	  fi; \
	  grep -q "^chain $$3 .*: [1-9][0-9]* of [0-9]* bits wrong" $(WORK)/spoiled.log \
	    || { echo "chain $$3 not reported broken with $$list"; tail -n 5 $(WORK)/spoiled.log; exit 1; }; \
	  echo "fails as expected: $$(grep "^chain $$3 " $(WORK)/spoiled.log)"; \
	done
else
	@$(PYTHON) break_chain.py $(BLOCK_NETLIST) $(BLOCK_CHAINS) --chain $(BROKEN_CHAIN) --out $(WORK)/broken_block.v
	@broken=$$(awk '/^chain/{ chain = $$2 } $$2 ~ /\/scan_in\[$(BROKEN_CHAIN)\]$$/{ print chain }' $(CHAINS) | sort -un); \
	test -n "$$broken" || { echo "no top chain passes block chain $(BROKEN_CHAIN)"; exit 1; }; \
	set -e; cd $(ROOT); \
	for spoiled in "short_chains.txt $(BLOCK_NETLIST) $(SHORT_CHAIN)" "inverted_chains.txt $(BLOCK_NETLIST) $(INVERTED_CHAIN)" \
	  "$(FLAT_CHAINS) $(WORK)/broken_block.v $$broken"; do \
	  set -- $$spoiled; \
	  list=$$1; case $$list in /*) ;; *) list=$(WORK)/$$list;; esac; \
	  block=$$2; shift 2; \
	  if $(call run_netlist_sim,$(MODELS) $$block $(NETLIST) $(BENCH),scan_shift_tb,+chains=$$list) > $(WORK)/spoiled.log 2>&1; then \
	    echo "scan shift passed with $$list on $$block"; exit 1; \
	  fi; \
	  for chain in $$*; do \
	    grep -q "^chain $$chain .*: [1-9][0-9]* of [0-9]* bits wrong" $(WORK)/spoiled.log \
	      || { echo "chain $$chain not reported broken with $$list on $$block"; tail -n 5 $(WORK)/spoiled.log; exit 1; }; \
	    echo "fails as expected: $$(grep "^chain $$chain " $(WORK)/spoiled.log)"; \
	  done; \
	done
endif
