# VERSIONS
# Each stage's stamp carries the version of the tool that runs it.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
SIM_VERSION := $(shell poppy --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# SYNTHESIS
define synthesize
	SYNTH_LIB_DIR=$(LIB_DIR) SYNTH_FLAVOURS="$(FLAVOURS)" SYNTH_TOP=$(DESIGN) \
	  SYNTH_GROUPS=$(GROUPS) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_BLOCKS="$(HARDENED)" SYNTH_BLOCK_LIBS="$(HARDENED_SLOW_LIBS)" \
	  SYNTH_OUT=$(SYNTH_DIR) \
	  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/log.txt 2>&1
	grep 'FLOW-040' $(SYNTH_DIR)/log.txt
endef

# LAYOUT
# run_layout,SCRIPT,STAGE runs the stage script SCRIPT with its log in the
# stage's folder.
run_layout = DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) SDC_FUNC=$(FUNC_SDC) THREADS=$(THREADS) \
	laypnr -threads $(THREADS) -no_splash -log $(BUILD)/$(2)/log.txt -exit $(1) > /dev/null

# run_view,CORNER,MODE writes the views of one corner and mode. Mode func,
# the default, gives the timing view, and with the slow corner the abstract,
# netlist and constraints; another mode gives its constraints alone.
# tools/views.tcl holds the router's own timer settings for the views.
run_view = VIEW_CORNER=$(1) VIEW_MODE=$(or $(2),func) DESIGN=$(DESIGN) BUILD_DIR=$(BUILD) SDC_FUNC=$(FUNC_SDC) THREADS=$(THREADS) \
	VIEW_SETTINGS=tools/views.tcl \
	laypnr -threads $(THREADS) -no_splash -log $(VIEW_DIR)/log_$(1)$(if $(2),_$(2)).txt -exit flow/views.tcl > /dev/null

# SIMULATION
# run_bench,ARGS runs the bench once with these plusargs, and passes on a
# last line of BENCH PASS.
run_bench = poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed 1 $(1) +period_ns=$(PERIOD_NS)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. Scan is held
# off, and scan_out, which the chains drive only in the layout, is taken off
# both designs. Hardened blocks are black boxes on both sides, compared at
# their pins, and their scan inputs are tied low in the netlist's copy as
# the RTL ties them, since the chains through them act only in shift.
define check_equivalence
	rm -rf $(EQUIV_DIR)/in
	mkdir -p $(EQUIV_DIR)/in
	$(PYTHON) -c "$$without_scan_out" $(EQUIV_NETLIST) $(HARDENED) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	gatesyn ref --top $(DESIGN) $(if $(GROUPS),-G GROUPS=$(GROUPS)) $(addprefix --lib ,$(LIBS)) --remove-port scan_out \
	  $(addprefix --blackbox ,$(HARDENED)) \
	  -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBS),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach port,$(CLOCK_PORTS),'$(port)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; } > $(EQUIV_DIR)/job.yaml
	cd $(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > log.txt 2>&1
endef

# A copy of the netlist in which scan_out is an inner wire, and the scan_in
# pins of the blocks named after the netlist are tied low.
define without_scan_out
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
module, ports = head.split("(", 1)
ports = [port.strip() for port in ports.split(",") if port.strip() != "scan_out"]
body = re.sub(r"\boutput (\[[^]]*\] )?scan_out;", r"wire \1scan_out;", body, count=1)
def tie(match):
    bits = len(match.group(1).split(",")) if match.group(1).startswith("{") else 1
    return ".scan_in(" + str(bits) + "'b" + "0" * bits + ")"
def tie_block(match):
    return match.group(1) + re.sub(r"\.scan_in\(\s*(\{[^}]*\}|[^()]*?)\s*\)", tie, match.group(2)) + match.group(3)
for block in sys.argv[2:]:
    body, count = re.subn(r"(\n\s*" + re.escape(block) + r"\s+\S+\s*\()(.*?)(\);)", tie_block, body, flags=re.S)
    if not count:
        sys.exit("no instance of " + block)
sys.stdout.write(module + "(" + ",\n    ".join(ports) + ");" + body)
endef
export without_scan_out

space := $(subst ,, )
comma := ,

# MUTANT PROOFS
# A proof folder holds a copy of the RTL under its own rtl/ and the job in
# job/. mutant_synthesis,DIR synthesizes that copy as the flow does, with
# the stages that guide the checker.
mutant_synthesis = mkdir -p $(1)/synth && \
	SYNTH_LIB_DIR=$(LIB_DIR) SYNTH_FLAVOURS="$(FLAVOURS)" SYNTH_TOP=$(DESIGN) SYNTH_GROUPS=$(GROUPS) \
	  SYNTH_SOURCES="$(addprefix $(1)/,$(RTL_FILES))" SYNTH_SDC=$(FUNC_SDC) SYNTH_OUT=$(1)/synth \
	  gatesyn tools/synth.tcl > $(1)/synth/log.txt 2>&1

# mutant_reference,DIR writes the copy of the RTL flat for the checker.
mutant_reference = mkdir -p $(1)/job/in && \
	gatesyn ref --top $(DESIGN) $(if $(GROUPS),-G GROUPS=$(GROUPS)) $(addprefix --lib ,$(LIBS)) \
	  -o $(1)/job/in/reference.v --findings $(1)/job/in/findings.txt $(addprefix $(1)/,$(RTL_FILES)) \
	  > $(1)/job/reference.log 2>&1

# check_mutant,DIR,BASE proves the RTL of DIR against the netlist of BASE
# from the line and APB resets on (mode reset, registers free), and writes
# the checker's exit code to DIR/job/exit: 0 equivalent, 1 not, 2 no
# answer. The netlist is linked in, since the checker takes no symbolic
# link.
# The checker applies both resets at once, as the clears of the reset
# synchronizers, and counts no clock tick whatever reset_cycles says. The
# block's own release sequence is therefore compared as well.
MUTANT_PROOF_SECONDS ?= 900

define check_mutant
	rm -rf $(1)/job/in/netlist.v $(1)/job/in/stages $(1)/job/exit
	cp -l $(2)/synth/$(DESIGN).v $(1)/job/in/netlist.v
	cp -rl $(2)/synth/stages $(1)/job/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBS),'$(realpath $(lib))'))]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 1"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_PROOF_SECONDS)"; \
	  echo "report_json: 'report.json'"; } > $(1)/job/job.yaml
	status=0; cd $(realpath $(1)/job) && eqcheck --config job.yaml > log.txt 2>&1 || status=$$?; \
	  echo $$status > $(realpath $(1)/job)/exit
endef

# NETLIST AND FOUR-STATE SIMULATION
# run_netlist_sim,FILES,TOP,ARGS runs a netlist with the kit's cell models
# (file list $(CELL_MODELS)/cells.f) from an unknown state, without timing.
run_netlist_sim = poppy sim -nospecify --threads $(THREADS) -f $(CELL_MODELS)/cells.f $(1) --top $(2) $(3)

# run_random_start,FILES,TOP,SEED,ARGS does the same from a random state of
# every flop and latch.
run_random_start = poppy sim -nospecify --threads $(THREADS) -initreg random:$(3) -f $(CELL_MODELS)/cells.f \
	$(1) --top $(2) --seed $(3) $(4)

# run_four_state,FILES,TOP,ARGS runs RTL in four states, so that a register
# without reset starts unknown.
run_four_state = poppy sim --threads $(THREADS) $(1) --top $(2) $(3)

# LAYOUT VIEWS FOR THE CHECKS
# write_stage_def,DATABASE,DEF writes a stage's database as DEF, which the
# open timer reads.
write_stage_def = CHECK_DB=$(1) CHECK_DEF=$(2) laypnr -threads $(THREADS) -no_splash -exit scripts/write_def.tcl \
	> $(2).log 2>&1
