# The flat block desync is described by design.json, and every other
# design (the partition odu2_pair, the top desync_odu4) by designs/NAME.json.
# Each has its flow settings in flow/NAME/ and builds in build/NAME/.
DESIGN ?= desync
# ECO=NAME builds the functional change NAME on the routed database of the
# design's release, in build/DESIGN_NAME/ by designs/DESIGN_NAME.json.
ECO ?=
VARIANT := $(DESIGN)$(if $(ECO),_$(ECO))
DESIGN_FILE := $(if $(filter desync,$(VARIANT)),design.json,designs/$(VARIANT).json)
# The RTL's default size unless GROUPS names another
GROUPS ?=
THREADS := 4
BUILD := build/$(VARIANT)
PYTHON ?= python3
# The kit's platform of the open flow, where this machine installs it
export FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
SIGNOFF_CONFIG := signoff/$(VARIANT).toml

.PHONY: all synth place cts route final gds views views-update view-check picture floorplan-check flow-check feed-points bench model-check equiv \
  signoff-early signoff ci clean FORCE \
  crossing-skew clock-tree cell-share scan-shift xcheck divider-phase-netlist checks-self-test checks
all: synth

# DESIGN DESCRIPTION
# A field that the description lacks reads empty.
design_field = $(shell $(PYTHON) -c 'import json; Table = type("Table", (dict,), {"__missing__": lambda self, key: Table()}); \
	value = json.load(open("$(DESIGN_FILE)"), object_hook=Table)$(1); print(*value) if isinstance(value, (list, dict)) else print(value)')
RTL_FILES := $(call design_field,["files"])
BENCH_TOP := $(call design_field,["bench"]["top"])
BENCH_FILES := $(call design_field,["bench"]["files"])
BENCH_DATA := $(call design_field,["bench"]["data"])
BENCH_DEFINES := $(call design_field,["bench"]["defines"])
PERIOD_NS := $(call design_field,["clocks"][0]["period_ns"])
CLOCK_PORTS := $(shell $(PYTHON) -c 'import json; print(*[clock["port"] for clock in json.load(open("$(DESIGN_FILE)"))["clocks"]])')
SIM_MODELS := $(wildcard sim/*.sv)

# ECO SOURCES
# An ECO's RTL, benches and model are the released files with the patches of
# eco/ applied, in a copy under the ECO's build folder. The released files
# stay as they are.
ECO_SRC := $(BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(if $(ECO),$(ECO_SRC)/patched)

$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv sim/*.sv model/*.py model/Makefile tests/cases/*.txt)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb sim model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch; done
	touch $@

$(ECO_SRC)/%: $(ECO_SOURCES) ;

# HARDENED BLOCKS
# The top instantiates the partition by the views, netlist, parasitics,
# scan chains and GDS of the partition's own build, never by the committed
# views. The partition's make runs first on every call and rebuilds only
# what its stamps find changed, so the top always reads the partition of
# the same checkout.
HARDENED := $(if $(filter desync_odu4,$(DESIGN)),odu2_pair)
HARDENED_VIEWS := $(foreach block,$(HARDENED),build/$(block)/views/$(block).lef \
	$(foreach corner,SS TT FF,build/$(block)/views/$(block)_$(corner).lib))
HARDENED_SLOW_LIBS := $(foreach block,$(HARDENED),build/$(block)/views/$(block)_SS.lib)
HARDENED_RESULTS := $(HARDENED_VIEWS) $(foreach block,$(HARDENED),build/$(block)/views/$(block).spef build/$(block)/views/$(block).v \
	build/$(block)/scan_chains.txt $(foreach kind,v spef def gds,build/$(block)/final/$(block).$(kind)))

.PHONY: hardened
hardened:
	$(foreach block,$(HARDENED),$(MAKE) DESIGN=$(block) ECO= final gds views &&) true

$(HARDENED_RESULTS): hardened ;

include tools/make.mk

# CONTENT STAMPS
# A stage reruns when the hash of its inputs and settings changes. The stamp
# is written only then, so its date follows the content and not the dates of
# the inputs. Upstream results are order-only prerequisites of the stamp, so
# they are brought up to date before it is hashed.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# LIBRARIES
# Slow-corner Liberty of the three flavours, unpacked at build time. The
# first file sets the units, and the register file comes last.
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAVOURS := RVT LVT SLVT
LIB_DIR := $(BUILD)/lib
KIT_LIBS := $(foreach flavour,$(FLAVOURS),$(foreach group,SIMPLE INVBUF AO OA SEQ,\
	$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(KIT_LIB)/fakeregfile_128x64.lib
LIBS := $(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir $(KIT_LIBS))))

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/inputs.sha256: FORCE | $(HARDENED_VIEWS) $(ECO_SOURCES)
	$(call stamp,$(DESIGN_FILE) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(KIT_LIBS) $(HARDENED_SLOW_LIBS),GROUPS=$(GROUPS) FLAVOURS=$(FLAVOURS) $(SYNTH_VERSION))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256 | $(LIBS)
	$(synthesize)

$(SYNTH_DIR)/%.sdc: constraints/%.sdc FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

synth: $(NETLIST) $(SYNTH_DIR)/$(DESIGN)_func.sdc $(SYNTH_DIR)/$(DESIGN)_shift.sdc

# LAYOUT
# A stage script opens the database of the stage before it and saves its
# own as $(BUILD)/STAGE/$(DESIGN).odb. The design's own script
# flow/$(DESIGN)/SCRIPT.tcl is taken where there is one, else flow/SCRIPT.tcl.
# layout_stage,SCRIPT,STAGE,UPSTREAM makes the rules of one stage.
FLOW_SETTINGS := flow/$(DESIGN)/settings.tcl
FLOW_COMMON := flow/config.tcl flow/common.tcl $(FLOW_SETTINGS) $(FUNC_SDC) $(HARDENED_VIEWS) \
	$(foreach block,$(HARDENED),build/$(block)/scan_chains.txt)
stage_script = $(firstword $(wildcard flow/$(DESIGN)/$(1).tcl) flow/$(1).tcl)

define layout_stage
$(BUILD)/$(2)/inputs.sha256: FORCE | $(3)
	$$(call stamp,$(call stage_script,$(1)) $(FLOW_COMMON) $(3),$(LAYOUT_VERSION))

$(BUILD)/$(2)/$(DESIGN).odb: $(BUILD)/$(2)/inputs.sha256
	$$(call run_layout,$(call stage_script,$(1)),$(2)) || { tail -n 20 $(BUILD)/$(2)/log.txt; exit 1; }
	test -e $$@
endef

stage_db = $(BUILD)/$(1)/$(DESIGN).odb

ifeq ($(ECO),)
$(eval $(call layout_stage,floorplan,floorplan,$(NETLIST)))
$(eval $(call layout_stage,pdn,pdn,$(call stage_db,floorplan)))
$(eval $(call layout_stage,scan_swap,scan_swap,$(call stage_db,pdn)))
$(eval $(call layout_stage,place,global_place,$(call stage_db,scan_swap)))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(call stage_db,global_place)))
$(eval $(call layout_stage,detail_place,place,$(call stage_db,scan_stitch)))

place: $(call stage_db,place)

$(eval $(call layout_stage,cts,cts,$(call stage_db,place) flow/trees.tcl))

cts: $(call stage_db,cts)

$(eval $(call layout_stage,route,route,$(call stage_db,cts) flow/trees.tcl))

route: $(call stage_db,route)

$(eval $(call layout_stage,finish,final,$(call stage_db,route) flow/trees.tcl))

else
# ECO STAGE
# The start is the release's final database, rebuilt by its own make. The
# patch holds the new registers and the cones of every register, macro pin
# and output whose function changed, cut where the release's netlist already
# has the same function, and the release's gates that go dead.
ECO_START := build/$(DESIGN)/final/$(DESIGN)
ECO_DIR := $(BUILD)/eco
ECO_LIBS := $(LIBS) $(HARDENED_SLOW_LIBS)

.PHONY: eco-start
eco-start:
	$(MAKE) DESIGN=$(DESIGN) ECO= final

$(ECO_START).odb $(ECO_START).v: eco-start ;

$(ECO_DIR)/inputs.sha256: FORCE | $(ECO_START).v $(NETLIST) $(LIBS)
	$(call stamp,$(ECO_START).v $(NETLIST) scripts/eco_netlist.py,)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/inputs.sha256
	$(PYTHON) scripts/eco_netlist.py --old $(ECO_START).v --new $(NETLIST) $(addprefix --lib ,$(ECO_LIBS)) \
	  --tcl $@ --json $(ECO_DIR)/patch.json > $(ECO_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO_DIR)/patch.log; exit 1; }

$(BUILD)/final/inputs.sha256: FORCE | $(ECO_START).odb $(ECO_DIR)/patch.tcl
	$(call stamp,$(ECO_START).odb $(ECO_DIR)/patch.tcl $(call stage_script,eco_$(ECO)) $(FLOW_COMMON) flow/trees.tcl,$(LAYOUT_VERSION))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	ECO_START=$(ECO_START).odb ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_REPORT=$(ECO_DIR)/patch.json START_CHAINS=build/$(DESIGN)/scan_chains.txt \
	  $(call run_layout,$(call stage_script,eco_$(ECO)),final) || { tail -n 20 $(BUILD)/final/log.txt; exit 1; }
	test -e $@
endif

final: $(call stage_db,final)

# HAND-OFF VIEWS
# Liberty for each corner in a session of its own, and from the slow
# corner's session the abstract, netlist and resolved constraints. Each
# committed view starts with a line that names the rule that writes it, in
# place of the router's own first line.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
FINAL_DIR := $(BUILD)/final
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib)
VIEW_NOTE := Generated by make views from the final layout, do not edit
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
hash := \#

# view_note,FILE,OPEN,CLOSE puts the note on the first line of FILE as a
# comment, in place of a comment there.
view_note = sed -i -e '1{/^[[:space:]]*\(\#\|\/\*\)/d}' $(1) && sed -i -e '1i $(strip $(2) $(VIEW_NOTE) $(3))' $(1)

# The views' parasitics come from OpenROAD's extraction. The router's own
# extraction ignores via resistances set on the cut layers, and with them set
# it still gave the flow's SPEF, which sign-off's extraction does not match.
$(VIEW_DIR)/$(DESIGN).spef: $(call stage_db,final) flow/views.tcl $(HARDENED_VIEWS)
	@mkdir -p $(@D)
	VIEW_MODE=parasitics BUILD_DIR=$(BUILD) THREADS=$(THREADS) openroad -threads $(THREADS) -no_splash \
	  -log $(VIEW_DIR)/log_parasitics.txt -exit flow/views.tcl > /dev/null || { tail -n 20 $(VIEW_DIR)/log_parasitics.txt; exit 1; }

$(VIEW_DIR)/$(DESIGN)_%.lib: $(call stage_db,final) $(VIEW_DIR)/$(DESIGN).spef flow/views.tcl tools/views.tcl $(FUNC_SDC) $(FLOW_SETTINGS) \
  $(HARDENED_VIEWS)
	@mkdir -p $(@D)
	$(call run_view,$*) || { tail -n 20 $(VIEW_DIR)/log_$*.txt; exit 1; }
	$(call view_note,$@,/*,*/)
	if [ $* = SS ]; then $(call view_note,$(VIEW_DIR)/$(DESIGN).lef,$(hash)); fi

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_func.sdc: $(VIEW_DIR)/$(DESIGN)_SS.lib

$(VIEW_DIR)/$(DESIGN)_shift.sdc: $(call stage_db,final) $(VIEW_DIR)/$(DESIGN).spef flow/views.tcl tools/views.tcl $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(call run_view,SS,shift) || { tail -n 20 $(VIEW_DIR)/log_SS_shift.txt; exit 1; }

$(FINAL_DIR)/$(DESIGN).spef $(FINAL_DIR)/$(DESIGN).v: $(call stage_db,final)

# A top hands off each hardened block's netlist and parasitics beside its
# own, as the block's views wrote them.
BLOCK_VIEW_FILES := $(foreach block,$(HARDENED),$(VIEW_DIR)/$(block).v $(VIEW_DIR)/$(block).spef)

define block_view
$(VIEW_DIR)/$(1): build/$(basename $(1))/views/$(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach file,$(notdir $(BLOCK_VIEW_FILES)),$(eval $(call block_view,$(file))))

# The register file has no layout of its own and stays an empty cell.
$(FINAL_DIR)/$(DESIGN).gds: $(call stage_db,final) scripts/merge_gds.py $(foreach block,$(HARDENED),build/$(block)/final/$(block).gds)
	$(GDS_PYTHON) scripts/merge_gds.py --def $(FINAL_DIR)/$(DESIGN).def --top $(DESIGN) \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(KIT_DIR)/lef/fakeregfile_128x64.lef \
	  $(foreach block,$(HARDENED),--lef build/$(block)/views/$(block).lef) \
	  $(foreach vt,R L SL,--gds $(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(foreach block,$(HARDENED),--gds build/$(block)/final/$(block).gds) \
	  --allow-empty 'fakeregfile_.*' --out $@

# The routed picture is cut to 32 colours to keep it small.
PICTURE := $(if $(filter desync,$(DESIGN)),doc/layout_routed.png,doc/layout_$(VARIANT).png)

ifeq ($(ECO),)
$(PICTURE): $(call stage_db,final) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=$(DESIGN) PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$(FINAL_DIR)/picture.png \
	  openroad -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	convert $(FINAL_DIR)/picture.png -colors 32 PNG8:$@
else
# An ECO's picture marks the cells that it added, on the whole die and on
# the spine's west half below it.
$(PICTURE): $(call stage_db,final) scripts/layout_marks.py
	$(PYTHON) scripts/layout_marks.py --def $(FINAL_DIR)/$(DESIGN).def --marks $(FINAL_DIR)/reports/eco_cells.txt \
	  $(foreach vt,R L SL,--lef $(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --lef $(KIT_DIR)/lef/fakeregfile_128x64.lef \
	  $(foreach block,$(HARDENED),--lef build/$(block)/views/$(block).lef) --zoom 0,0,135,36 --out $@
endif

gds: $(FINAL_DIR)/$(DESIGN).gds
views: gds $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) $(VIEW_DIR)/$(DESIGN).v \
  $(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc $(VIEW_DIR)/$(DESIGN).spef $(BLOCK_VIEW_FILES)

# The committed abstract and timing views, which sign-off holds equal to the
# ones just built.
# An ECO's views keep the cell's name, in a folder of the ECO's own.
COMMITTED_VIEWS := views$(if $(ECO),/$(VARIANT))

views-update: views
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) $(COMMITTED_VIEWS)/
picture: $(PICTURE)

# Utilization, keep-outs, pin sides, macro orientation, chains and layers of
# the placed layout against the flow's settings.
floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py --design $(DESIGN) --build $(BUILD)

# Router markers, wiring faults, unrouted nets and slack of the routed and
# final layouts, each failure either passing or listed in signoff/pending.
flow-check: final
	$(PYTHON) scripts/check_flow_summary.py --design $(VARIANT) --pending signoff/pending \
	  $(if $(ECO),,$(BUILD)/route/summary.tsv) $(BUILD)/final/summary.tsv

# Sign-off's power sources against the feed points of the power grid, on
# the layer of the design's supply pins.
SUPPLY_LAYER = $(lastword $(shell grep '^set supply_pin_layer' $(FLOW_SETTINGS)))
feed-points: $(call stage_db,pdn)
	$(PYTHON) scripts/feed_points.py --build $(BUILD) --toml $(SIGNOFF_CONFIG) --layer $(SUPPLY_LAYER)

# BENCH
BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := $(BENCH_DIR)/runs.txt

$(BENCH_DIR)/inputs.sha256: FORCE | $(ECO_SOURCES)
	$(call stamp,$(DESIGN_FILE) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(BENCH_DATA),$(SIM_VERSION))

# One line of plusargs for each run of the design description.
$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.sha256
	rm -f $@
	$(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"], sep="\n")' > $(BENCH_RUNS)
	printf '%s\n' $(addprefix +define+,$(BENCH_DEFINES)) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	run=0; while read -r plusargs; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/run$$run.log; \
	  status=0; $(call run_bench,$$plusargs) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$plusargs: pass"; \
	  else \
	    echo "$$plusargs: FAIL, see $$log"; touch $(BENCH_DIR)/failed; \
	  fi; \
	done < $(BENCH_RUNS)
	test ! -e $(BENCH_DIR)/failed || { rm $(BENCH_DIR)/failed; exit 1; }
	touch $@

# The long counters' bench, a second bench of the top for the counts that
# need thousands of frames. Sign-off also runs it, for coverage and mutants.
LONG_BENCH_DIR := $(BUILD)/bench_long
LONG_BENCH_TOP := desync_long_tb
LONG_BENCH_FILES := $(if $(ECO),$(ECO_SRC)/)tb/desync_long_tb.sv
LONG_BENCH_DEFINES := $(if $(filter desync,$(DESIGN)),,+define+DESYNC_TOP=$(DESIGN))

$(LONG_BENCH_DIR)/inputs.sha256: FORCE | $(ECO_SOURCES)
	$(call stamp,$(RTL_FILES) $(SIM_MODELS) $(LONG_BENCH_FILES),$(SIM_VERSION))

$(LONG_BENCH_DIR)/passed: $(LONG_BENCH_DIR)/inputs.sha256
	rm -f $@
	log=$(LONG_BENCH_DIR)/run.log; status=0; \
	$(call run_four_state,$(LONG_BENCH_DEFINES) $(SIM_MODELS) $(RTL_FILES) $(LONG_BENCH_FILES),$(LONG_BENCH_TOP),--seed 1 +test=counters +period_ns=$(PERIOD_NS)) \
	  > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "+test=counters (long counters): pass"; \
	else \
	  echo "+test=counters (long counters): FAIL, see $$log"; exit 1; \
	fi
	touch $@

.PHONY: bench-long
bench-long: $(LONG_BENCH_DIR)/passed

# The lane bench of the tops: the lane tests on the widest top, and on both
# tops the lock reads, repeated losses of ODU2 frame under back-to-back
# reads of ODU2_LOCK, and the scan ports, scan_out low at every edge in the
# RTL. Sign-off counts these runs for coverage and mutants but runs none of
# them at a release, so the own checks run them too. The simulator here is
# four-state, so an undriven scan_out reads unknown without a random start.
LANE_BENCH_DIR := $(BUILD)/bench_lane
LANE_BENCH_TOP := desync_lane_tb
LANE_BENCH_FILES := $(if $(ECO),$(ECO_SRC)/)tb/desync_lane_tb.sv
LANE_BENCH_DEFINES := $(if $(filter desync,$(DESIGN)),,+define+DESYNC_TOP=$(DESIGN) +define+DESYNC_GROUPS=10)
LANE_BENCH_TESTS := $(if $(filter desync,$(DESIGN)),,aligned_dues reset_idle) lock_reads scan_ports

$(LANE_BENCH_DIR)/inputs.sha256: FORCE | $(ECO_SOURCES)
	$(call stamp,$(RTL_FILES) $(SIM_MODELS) $(LANE_BENCH_FILES),$(SIM_VERSION) $(LANE_BENCH_TESTS))

$(LANE_BENCH_DIR)/passed: $(LANE_BENCH_DIR)/inputs.sha256
	rm -f $@
	failed=""; for test in $(LANE_BENCH_TESTS); do \
	  log=$(LANE_BENCH_DIR)/$$test.log; status=0; \
	  $(call run_four_state,$(LANE_BENCH_DEFINES) $(SIM_MODELS) $(RTL_FILES) $(LANE_BENCH_FILES),$(LANE_BENCH_TOP),--seed 1 +test=$$test +period_ns=$(PERIOD_NS)) \
	    > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "+test=$$test (lane bench): pass"; \
	  else \
	    echo "+test=$$test (lane bench): FAIL, see $$log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	test -z "$$failed"
	touch $@

.PHONY: bench-lane
bench-lane: $(LANE_BENCH_DIR)/passed

bench: $(BENCH_DIR)/passed $(LONG_BENCH_DIR)/passed $(LANE_BENCH_DIR)/passed

# REFERENCE MODEL
model-check:
	$(MAKE) -C model check

# EQUIVALENCE
# The final netlist of the flow against the RTL.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/final/$(DESIGN).v

$(EQUIV_DIR)/inputs.sha256: FORCE | $(EQUIV_NETLIST)
	$(call stamp,$(DESIGN_FILE) $(RTL_FILES) $(EQUIV_NETLIST),$(EQUIV_VERSION))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256 | $(LIBS)
	rm -f $@
	$(check_equivalence)
	touch $@

equiv: $(EQUIV_DIR)/passed

# Mutant survivors under tests/mutants, each proved equal to the RTL from
# reset, through the RTL's own netlist. tests/mutants/killed holds one that
# the bench catches, which must fail here.
MUTANT_DIR := $(BUILD)/mutants
MUTANT_PATCHES ?= $(wildcard tests/mutants/*.patch)

.PHONY: mutant-proofs mutant-step
mutant-proofs: | $(LIBS)
	MUTANT_RTL="$(RTL_FILES)" tests/mutants/prove.sh $(MUTANT_DIR) $(MUTANT_PATCHES)

mutant-step: | $(LIBS)
	$(call $(MUTANT_STEP),$(MUTANT_WORK),$(MUTANT_BASE))

# The same survivors proved in the open formal tools, one design unit each,
# against the unit with its patch (tests/mutants/formal/proofs.toml). Two
# solver processes run for each proof, on every engine that its table lists,
# or on MUTANT_ENGINE alone. A failed, unknown or timed-out proof fails the
# target. killed_default_5 and the tables of variants.toml must fail.
MUTANT_FORMAL ?= default_7 default_7_shadow default_7_bus default_7_lane_cut default_19 default_105_cut seed2_21_pair seed2_21_release seed2_21_loop seed2_105_cut
MUTANT_PROOFS ?= tests/mutants/formal/proofs.toml
MUTANT_TIMEOUT ?= 3600
MUTANT_ENGINE ?=

# The survivors are those of release 1.1, so the proofs read its RTL.
MUTANT_RTL_COMMIT ?= 5283bdf

.PHONY: mutant-formal
mutant-formal:
	TMPDIR=/tmp $(PYTHON) tests/mutants/formal/prove.py --out $(BUILD)/mutant_formal \
	  --jobs $(if $(filter 1,$(THREADS)),1,$(shell expr $(THREADS) / 2)) \
	  --proofs $(MUTANT_PROOFS) --timeout $(MUTANT_TIMEOUT) \
	  --commit $(MUTANT_RTL_COMMIT) $(if $(MUTANT_ENGINE),--engine "$(MUTANT_ENGINE)") $(MUTANT_FORMAL)

# Survivors of desync_odu4's draw, proved on the RTL that the draw read
# (tests/mutants/formal/odu4.toml). tests/mutants/formal/odu4_variants.toml
# holds tables that must fail.
MUTANT_ODU4_FORMAL ?= odu4_6 odu4_100 odu4_15 odu4_7 odu4_7_shadow odu4_7_bus odu4_7_lane
MUTANT_ODU4_PROOFS ?= tests/mutants/formal/odu4.toml
MUTANT_ODU4_COMMIT ?= d51fa09

.PHONY: mutant-formal-odu4
mutant-formal-odu4:
	TMPDIR=/tmp $(PYTHON) tests/mutants/formal/prove.py --out $(BUILD)/mutant_formal_odu4 \
	  --jobs $(if $(filter 1,$(THREADS)),1,$(shell expr $(THREADS) / 2)) \
	  --proofs $(MUTANT_ODU4_PROOFS) --timeout $(MUTANT_TIMEOUT) \
	  --commit $(MUTANT_ODU4_COMMIT) $(if $(MUTANT_ENGINE),--engine "$(MUTANT_ENGINE)") $(MUTANT_ODU4_FORMAL)

# OWN CHECKS
# Targets that sign-off does not measure, on the database of one stage. A
# top with hardened blocks is checked flat: its own netlist and parasitics,
# with each block's final netlist and parasitics under every copy.
CHECK_STAGE ?= final
CHECK_ROOT ?= $(if $(filter desync,$(VARIANT)),build/checks,build/checks/$(VARIANT))
CHECKS := $(CHECK_ROOT)/$(CHECK_STAGE)
CHECK_PATHS = DESIGN_BUILD=$(CURDIR)/$(BUILD) CHECK_ROOT=$(CURDIR)/$(CHECK_ROOT)
CHECK_DEF := $(or $(wildcard $(BUILD)/$(CHECK_STAGE)/$(DESIGN).def),$(CHECKS)/$(DESIGN).def)
CHECK_NETLIST := $(BUILD)/$(CHECK_STAGE)/$(DESIGN).v
block_final = build/$(1)/final/$(1).$(2)

$(CHECKS)/$(DESIGN).def: $(call stage_db,$(CHECK_STAGE))
	$(call write_stage_def,$<,$@)

ifeq ($(HARDENED),)
CLOCK_INPUTS = --def $(CHECK_DEF)
CLOCK_DEPENDS = $(CHECK_DEF)
else
CLOCK_INPUTS = --netlist $(CHECK_NETLIST) --spef $(BUILD)/$(CHECK_STAGE)/$(DESIGN).spef \
  $(foreach block,$(HARDENED),--block $(block)=$(call block_final,$(block),v)$(comma)$(call block_final,$(block),spef))
CLOCK_DEPENDS = $(foreach block,$(HARDENED),$(call block_final,$(block),v) $(call block_final,$(block),spef))
endif
CLOCK_ARGS = $(CLOCK_INPUTS) --top $(DESIGN) --sdc $(FUNC_SDC) --out $(CURDIR)/$(CHECKS) --threads $(THREADS)
# The partition has no APB clock.
CHECK_CLOCKS := clk,clk_d2,clk_d4$(if $(filter odu2_pair,$(DESIGN)),,$(comma)pclk)

crossing-skew: $(CLOCK_DEPENDS)
	$(PYTHON) scripts/check_crossing_skew.py $(CLOCK_ARGS)

clock-tree: $(CLOCK_DEPENDS)
	$(PYTHON) scripts/check_clock_tree.py $(CLOCK_ARGS) --shift-sdc $(SHIFT_SDC) --clocks $(CHECK_CLOCKS)

# SLVT share of each level, and with hardened blocks of the whole hierarchy
cell-share: $(CHECK_DEF) $(foreach block,$(HARDENED),$(call block_final,$(block),v) $(call block_final,$(block),def))
	$(PYTHON) scripts/check_cells.py --design $(DESIGN) --netlist $(CHECK_NETLIST)
	$(PYTHON) scripts/check_cells.py --design $(DESIGN) --def $(CHECK_DEF)
ifneq ($(HARDENED),)
	for block in $(HARDENED); do \
	  $(PYTHON) scripts/check_cells.py --design $$block --netlist build/$$block/final/$$block.v; \
	  $(PYTHON) scripts/check_cells.py --design $$block --def build/$$block/final/$$block.def; \
	done
	$(PYTHON) scripts/check_cells.py --design $(DESIGN) --netlist $(CHECK_NETLIST) \
	  $(foreach block,$(HARDENED),--block $(block)=$(call block_final,$(block),v))
	$(PYTHON) scripts/check_cells.py --design $(DESIGN) --def $(CHECK_DEF) \
	  $(foreach block,$(HARDENED),--block $(block)=$(call block_final,$(block),def))
endif

scan-shift:
	$(MAKE) -C tests/scan_shift check STAGE=$(CHECK_STAGE) DESIGN=$(DESIGN) $(CHECK_PATHS)

BLOCK_NETLISTS = $(foreach block,$(HARDENED),$(CURDIR)/$(call block_final,$(block),v))

# The four-state run and the divider phase need the top's ports, so a
# hardened block is checked in place in its top.
ifeq ($(filter odu2_pair,$(DESIGN)),)
xcheck:
	$(MAKE) -C tests/xcheck check check-netlist STAGE=$(CHECK_STAGE) DESIGN=$(DESIGN) DESIGN_FILE=$(DESIGN_FILE) $(CHECK_PATHS) BLOCK_NETLISTS="$(BLOCK_NETLISTS)"

divider-phase-netlist:
	$(MAKE) -C tests/divider_phase_netlist check STAGES="synth $(CHECK_STAGE)" DESIGN=$(DESIGN) $(CHECK_PATHS) BLOCK_NETLISTS="$(BLOCK_NETLISTS)"
else
xcheck divider-phase-netlist:
	@echo "$@ runs on the top that instances $(DESIGN): make DESIGN=desync_odu4 $@"; exit 1
endif

# The bench's burst and workload runs on the RTL at ten groups, where each
# loop engine serves five.
.PHONY: groups10
groups10:
	$(MAKE) -k -C tests/groups10 check BUILD=$(CURDIR)/$(BUILD)/groups10

checks-self-test:
	for check in crossing_skew clock_tree cells views; do $(PYTHON) scripts/check_$$check.py --self-test; done

CHECK_TARGETS_desync := bench-lane crossing-skew clock-tree cell-share scan-shift xcheck divider-phase-netlist groups10 checks-self-test
CHECK_TARGETS_odu2_pair := crossing-skew clock-tree cell-share scan-shift checks-self-test
CHECK_TARGETS_desync_odu4 := bench-lane crossing-skew clock-tree cell-share scan-shift xcheck divider-phase-netlist checks-self-test

checks: $(CHECK_TARGETS_$(DESIGN))

# Port timing of the slow and fast views and the pins of the abstract,
# against the routed layout timed with sign-off's parasitics.
SIGNOFF_OUT ?= build/signoff/$(VARIANT)
view-check: views
	$(PYTHON) scripts/check_views.py --design $(DESIGN) --views $(VIEW_DIR) --def $(FINAL_DIR)/$(DESIGN).def \
	  --signoff $(SIGNOFF_OUT) --out $(BUILD)/view_check --threads $(THREADS)

# FLAT TIMING
# Setup, hold and crossing skew of the top in both modes at SS and FF, with
# each copy of the hardened block read as the block's own final netlist and
# parasitics. Both levels' parasitics are those of the views, extracted as
# sign-off extracts.
.PHONY: flat-timing
flat-timing: final $(VIEW_DIR)/$(DESIGN).spef $(foreach block,$(HARDENED),build/$(block)/final/$(block).v build/$(block)/views/$(block).spef)
	$(PYTHON) scripts/flat_timing.py --top $(DESIGN) --top-netlist $(FINAL_DIR)/$(DESIGN).v \
	  --top-spef $(VIEW_DIR)/$(DESIGN).spef --block $(HARDENED) \
	  --block-netlist build/$(HARDENED)/final/$(HARDENED).v --block-spef build/$(HARDENED)/views/$(HARDENED).spef \
	  --out $(BUILD)/flat_timing --jobs $(THREADS)

# SIGN-OFF
# Constraints and taps of the placed layout, before routing.
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff_early

# The whole sign-off on the final layout, then the project's own checks.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS := 4
SIGNOFF_ARGS ?=
# make signoff takes every level in turn, the partition ahead of the top,
# whose levels check reads the partition's run, and fails at the end if
# any level failed.
# An ECO follows the level that it changes, as LEVEL:ECO.
SIGNOFF_LEVELS := desync odu2_pair desync_odu4 desync_odu4:hold

.PHONY: signoff-level
signoff: FORCE
	failed=""; for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) signoff-level DESIGN=$${level%%:*} ECO=$$(echo $$level | sed -n 's/.*://p') || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "sign-off failed:$$failed"; exit 1; }

# One level: its layout, views and sign-off, then the own checks. The view
# check holds the views of the flat block and of the top to their layouts;
# the partition's ports fall in none of its port groups.
# A level whose sign-off fails still gets its own checks, and fails after
# them.
signoff-level: final gds views
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	$(MAKE) checks || failed="$$failed checks"; \
	$(if $(filter desync desync_odu4,$(DESIGN)),$(MAKE) view-check || failed="$$failed view-check";) \
	test -z "$$failed" || { echo "$(VARIANT) failed:$$failed"; exit 1; }

# CONTINUOUS INTEGRATION
# Sign-off's lock, design and bench checks, then the flow at full size
# through detailed routing and the final layout, with its floorplan rules,
# early sign-off, router and slack summary, and equivalence of the final
# netlist.
# The sub-makes get a folder of their own under $(BUILD), since a BUILD given
# on the command line reaches them too.
# ci-level holds the steps of one level, and ci runs them for the flat
# block, the partition and the top, the partition first, since the top is
# built on its views.
ci:
	$(MAKE) -C model check BUILD=$(CURDIR)/$(BUILD)/model
	$(MAKE) -C tests/divider_phase check WORK=$(CURDIR)/$(BUILD)/divider_phase
	$(MAKE) ci-level
	$(MAKE) ci-level DESIGN=odu2_pair
	$(MAKE) ci-level DESIGN=desync_odu4
	$(MAKE) ci-eco DESIGN=desync_odu4 ECO=hold

.PHONY: ci-level
ci-level:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench
	$(MAKE) place
	$(MAKE) floorplan-check
	$(PYTHON) scripts/check_floorplan.py --design $(DESIGN) --build $(BUILD) --self-test
	$(MAKE) feed-points
	$(MAKE) signoff-early
	$(MAKE) flow-check
	$(MAKE) equiv

# An ECO: its patched model's check, its bench, coverage and mutants on the
# patched RTL, the stage on
# the release's rebuilt database, the layout held to its start and the
# netlist to the patched RTL, by sign-off and by the flow's own equivalence
# check.
.PHONY: ci-eco
ci-eco: $(ECO_SOURCES)
	$(MAKE) -C $(ECO_SRC)/model check check-bad BUILD=$(CURDIR)/$(BUILD)/model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench
	$(MAKE) final
	$(MAKE) flow-check
	signoff run $(SIGNOFF_CONFIG) --only frozen,equiv --out $(BUILD)/signoff_frozen
	$(MAKE) equiv

clean:
	rm -rf $(BUILD)
