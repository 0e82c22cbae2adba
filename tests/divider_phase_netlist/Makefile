ROOT := $(abspath ../..)
SEEDS ?= 1 2 3 4 5 6 7 8
STAGES ?= synth place
DESIGN ?= desync
DESIGN_BUILD ?= $(ROOT)/build/$(DESIGN)
# Final netlists of the hardened blocks that the top instances, read with
# every netlist of the top
BLOCK_NETLISTS ?=
CHECK_ROOT ?= $(ROOT)/build/checks
CELL_MODELS := $(CHECK_ROOT)/cells
THREADS ?= 4
PYTHON ?= python3
MODELS := $(ROOT)/sim/fakeregfile_128x64.sv
BENCH := $(ROOT)/tests/divider_phase_netlist/clock_gen_netlist.sv $(ROOT)/tests/divider_phase/divider_phase_tb.sv

include $(ROOT)/tools/make.mk

netlist = $(BLOCK_NETLISTS) $(DESIGN_BUILD)/$(1)/$(DESIGN).v
DEFINES := +define+DIVIDER_TOP=$(DESIGN) $(if $(filter-out desync,$(DESIGN)),+define+CLOCK_GEN_AT_TOP)
log_dir = $(CHECK_ROOT)/$(1)/divider_phase

.PHONY: check check-netlists check-fails $(addprefix check-,$(STAGES))

check: check-netlists check-fails

$(CELL_MODELS)/cells.f: $(ROOT)/scripts/cell_models.py
	$(PYTHON) $< --out $(CELL_MODELS)

check-netlists: $(addprefix check-,$(STAGES))

# The RTL bench on each netlist, from a random state of every flop, once with
# the reset from power-up and once after a stretch of scan shift.
$(addprefix check-,$(STAGES)): check-%: $(CELL_MODELS)/cells.f
	@mkdir -p $(call log_dir,$*)
	@set -e; cd $(ROOT); for seed in $(SEEDS); do \
	  for scan in 0 1; do \
	    log=$(call log_dir,$*)/seed$$seed.scan$$scan.log; \
	    $(call run_random_start,$(MODELS) $(call netlist,$*) $(DEFINES) $(BENCH),divider_phase_tb,$$seed,+seed=$$seed +scan_first=$$scan) \
	      > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    echo "$* seed $$seed scan $$scan: $$(grep 'DIVIDER PHASE' $$log)"; \
	  done; \
	done

# A wrong expected edge must make the bench fail on the last netlist.
check-fails: $(CELL_MODELS)/cells.f
	@mkdir -p $(call log_dir,$(lastword $(STAGES)))
	@set -e; cd $(ROOT); for wrong in +d2_first=6 +d4_first=9 +rst_fall=31; do \
	  log=$(call log_dir,$(lastword $(STAGES)))/wrong.log; \
	  if $(call run_random_start,$(MODELS) $(call netlist,$(lastword $(STAGES))) $(DEFINES) $(BENCH),divider_phase_tb,1,+seed=1 $$wrong) \
	       > $$log 2>&1; then \
	    echo "bench passed with $$wrong"; exit 1; \
	  fi; \
	  echo "bench fails as expected with $$wrong: $$(grep -c MISMATCH $$log) mismatches"; \
	done
