ROOT := $(abspath ../..)
WORK ?= $(ROOT)/build/divider_phase
SEEDS ?= 1 2 3 4 5 6 7 8
DESIGN_FILES ?= $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/clock_gen.sv \
                $(ROOT)/sim/ICGx4_ASAP7_75t_R.sv
# Verilator, because the simulator starts RTL registers unknown or at zero
# and cannot give them a random state. Its random start reaches only the
# sequential tables of cell models, which the netlist runs use.
VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing -j 4 --x-initial unique --x-assign unique --timescale 1ps/1ps -Wno-fatal

.PHONY: check check-rtl check-fails clean

check: check-rtl check-fails

$(WORK)/Vdivider_phase_tb: divider_phase_tb.sv $(DESIGN_FILES)
	mkdir -p $(WORK)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module divider_phase_tb --Mdir $(WORK) \
	  -o Vdivider_phase_tb $(DESIGN_FILES) divider_phase_tb.sv > $(WORK)/build.log 2>&1

# Every seed starts from its own random state, once with the reset applied
# from power-up and once after a stretch of scan shift.
check-rtl: $(WORK)/Vdivider_phase_tb
	@set -e; for seed in $(SEEDS); do \
	  for scan in 0 1; do \
	    $(WORK)/Vdivider_phase_tb +verilator+rand+reset+2 +verilator+seed+$$seed \
	      +seed=$$seed +scan_first=$$scan > $(WORK)/seed$$seed.scan$$scan.log 2>&1 \
	      || { tail -20 $(WORK)/seed$$seed.scan$$scan.log; exit 1; }; \
	    echo "seed $$seed scan $$scan: $$(grep "DIVIDER PHASE" $(WORK)/seed$$seed.scan$$scan.log)"; \
	  done; \
	done

# A wrong expected edge must make the bench fail.
check-fails: $(WORK)/Vdivider_phase_tb
	@set -e; for wrong in +d2_first=6 +d4_first=9 +rst_fall=31; do \
	  if $(WORK)/Vdivider_phase_tb +verilator+rand+reset+2 +verilator+seed+1 $$wrong \
	       > $(WORK)/wrong.log 2>&1; then \
	    echo "bench passed with $$wrong"; exit 1; \
	  fi; \
	  echo "bench fails as expected with $$wrong: $$(grep -c MISMATCH $(WORK)/wrong.log) mismatches"; \
	done

clean:
	rm -rf $(WORK)
