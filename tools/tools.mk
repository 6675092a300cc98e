# Tool commands and the recipes that run them; the rest of the build names only these variables

THREADS ?= 8

SYNTH = gatesyn
PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM = poppy sim
EQUIV = eqcheck

SYNTH_VERSION := $(shell gatesyn --version 2>&1)
EQUIV_VERSION := $(shell eqcheck --version 2>&1)

# Slow-corner standard cells, the first of them setting the units
SYNTH_VT ?= LVT RVT
# The derivative's fixed outline holds its cells at 62% only with the longest search (run 034)
SYNTH_EFFORT_flexen_dba_b4 = max
SYNTH_EFFORT ?= $(or $(SYNTH_EFFORT_$(DESIGN)),medium)
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_libs = $(foreach vt,$(1),\
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LIBS_SLOW = $(call slow_libs,$(SYNTH_VT))


# Synthesis

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/synth.v
# A top that wraps the block runs the block's script through synth_top.tcl
SYNTH_TOP ?=
SYNTH_SCRIPT = $(if $(SYNTH_TOP),tools/synth_top.tcl,tools/synth.tcl)
SYNTH_SCRIPT_FILES = tools/synth.tcl $(if $(SYNTH_TOP),tools/synth_top.tcl)
SYNTH_SETTINGS = $(SYNTH_VERSION) $(NUM_BANKS) $(SYNTH_VT) $(SYNTH_EFFORT) $(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW) \
    $(MACRO_LEFS) $(SIGNOFF_SDC_PROCS)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_SETTINGS),$(RTL_LIST) $(RTL_FILES) $(RTL_INCLUDES) $(SYNTH_SCRIPT_FILES) $(FUNC_SDC) $(SIGNOFF_SDC_PROCS) \
	    $(filter-out $(FLOW_HOME)/%,$(MACRO_LIBS_SLOW) $(MACRO_LEFS)))

# A failed SDC command or a guessed input ends the run with a non-zero code, by the run record.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	SYNTH_DIR=$(SYNTH_DIR) FILE_LIST=$(RTL_LIST) NUM_BANKS=$(NUM_BANKS) SYNTH_TOP=$(SYNTH_TOP) THREADS=$(THREADS) \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) BLACK_BOXES="$(MACRO_MASTERS)" \
	MACRO_LIBS="$(MACRO_LIBS_SLOW)" MACRO_LEFS="$(MACRO_LEFS)" \
	SDC_FILE=$(FUNC_SDC) SDC_DIR=$(dir $(SIGNOFF_SDC_PROCS)) \
	    $(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { grep -E '^(ERROR|Warning)' $(SYNTH_DIR)/synth.log | tail -20; rm -f $@; exit 1; }
	@grep -E 'FLOW-04[012]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells.txt


# Equivalence of a netlist with the RTL
#
# The reference and a copy of the netlist lose scan_out, and scan_en is held low, so the chains are
# compared in mission mode only. With three clocks the glitch rule is off. eqcheck refuses paths through
# links and inputs in its own folder, so it runs in the real folder with its inputs one level below.

EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(BUILD)/equiv/$(basename $(notdir $(EQUIV_NETLIST)))
# The proof's log in EQUIV_DIR, which other includes read by this name
EQUIV_LOG_NAME = eqcheck.log
# The line of that log that a proof which found a difference writes (a bad input must end so, not with
# no answer)
EQUIV_DIFFERENCE = Verdict: NOT-EQUIVALENT
# Synthesis records that guide the proof's pairing of registers; a metal-only release takes those of the
# synthesis that its layout's registers came from
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
# Reset inputs held for the proof's first cycles, as NAME: VALUE pairs (none by default, so that the
# proof covers every power-up state)
EQUIV_RESET ?=
# Ticks for which a named reset is held, from the specification's longest minimum reset (32 clk cycles)
EQUIV_RESET_CYCLES ?= 32
EQUIV_BUDGET ?= 3600
# The block's bank count; a top that wraps the block sets its own
EQUIV_PARAMETERS ?= $(if $(SYNTH_TOP),,-G NUM_BANKS=$(NUM_BANKS))
# Layout may swap cells to any flavour
EQUIV_LIBS = $(call slow_libs,LVT RVT SLVT) $(MACRO_LIBS_SLOW)
EQUIV_SETTINGS = $(SYNTH_VERSION) $(EQUIV_VERSION) $(NUM_BANKS) $(EQUIV_LIBS) $(EQUIV_BUDGET) $(EQUIV_HINTS) $(EQUIV_RESET) $(if $(EQUIV_RESET),$(EQUIV_RESET_CYCLES))

.PHONY: equiv
equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/inputs.sha: FORCE
	$(call stamp,$(EQUIV_SETTINGS),$(RTL_LIST) $(RTL_FILES) $(RTL_INCLUDES) $(EQUIV_NETLIST) $(SYNTH_NETLIST) \
	    $(filter-out $(FLOW_HOME)/%,$(MACRO_LIBS_SLOW)))

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/inputs.sha $(SYNTH_NETLIST)
	rm -f $@
	rm -rf $(EQUIV_DIR)/work
	mkdir -p $(EQUIV_DIR)/work/in
	$(SYNTH) ref --top $(DESIGN) $(EQUIV_LIBS:%=--lib %) $(MACRO_MASTERS:%=--blackbox %) $(EQUIV_PARAMETERS) \
	    --remove-port scan_out \
	    -o $(EQUIV_DIR)/work/in/reference.v --findings $(EQUIV_DIR)/reference.findings -f $(RTL_LIST) \
	    > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	perl -0pe 's/(module\s+$(DESIGN)\s*\([^;]*?),\s*scan_out\b/$$1/s; \
	    s/\boutput\s+(\[\d+:\d+\]\s*)scan_out\s*;/wire $$1scan_out;/' $(EQUIV_NETLIST) > $(EQUIV_DIR)/work/in/netlist.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/work/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'axi_clk', 'sensor_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(EQUIV_RESET),echo "reset: {$(EQUIV_RESET)}"; echo "reset_cycles: $(EQUIV_RESET_CYCLES)";) \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "hints: ['in/stages']"; } > $(EQUIV_DIR)/work/job.yaml
	cd "$$(realpath $(EQUIV_DIR)/work)" && $(EQUIV) --config job.yaml > ../$(EQUIV_LOG_NAME) 2>&1 \
	    || { tail -5 ../$(EQUIV_LOG_NAME); exit 1; }
	@grep Verdict $(EQUIV_DIR)/$(EQUIV_LOG_NAME)
	touch $@


# Four-state simulation from reset
#
# The bench resets the design from unknown state and fails when a control output is still unknown.
# Clock gates in the RTL and every cell of a netlist take the kit's models, without delays. The kit
# models RVT only, so the other flavours get renamed copies.

RESET_BENCH ?= tb/reset_x_tb.sv
RESET_BENCH_TOP ?= reset_x_tb
RESET_SEED ?= 1
RESET_NETLIST ?=
RESET_DIR ?= $(BUILD)/reset_sim/$(if $(RESET_NETLIST),$(basename $(notdir $(RESET_NETLIST))),rtl)
CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
# Taps, fillers and decaps of a routed netlist have empty models
PHYSICAL_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

.PHONY: reset-sim
reset-sim:
	rm -rf $(RESET_DIR)
	mkdir -p $(RESET_DIR)/cells
	for model in $(CELL_MODELS) $(PHYSICAL_CELL_MODELS); do \
	    cp $$model $(RESET_DIR)/cells/; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(RESET_DIR)/cells/L_$$(basename $$model); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(RESET_DIR)/cells/SL_$$(basename $$model); \
	done
	$(SIM) $(if $(RESET_NETLIST),$(RESET_NETLIST) -nospecify,-f $(RTL_LIST)) $$(printf -- '-v %s ' $(RESET_DIR)/cells/*.v) \
	    $(MACRO_MODELS) $(RESET_BENCH) --top $(RESET_BENCH_TOP) --seed $(RESET_SEED) \
	    > $(RESET_DIR)/sim.log 2>&1 || { tail -20 $(RESET_DIR)/sim.log; exit 1; }
	@tail -3 $(RESET_DIR)/sim.log

# Scan shift through every chain of a stitched netlist, with the chain list of the placement
# that stitched it. The kit models RVT only, so the other flavours get renamed copies.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAIN_LIST ?= $(FLOW_BUILD)/place/scan_chains.txt
# Spare flops on this list are accepted off the chains
SCAN_SPARE_LIST ?=
SCAN_DIR = $(BUILD)/checks/scan_shift
SCAN_TIMEOUT ?= 3600
# A top that wraps the block takes a copy of the shift bench that instantiates it
SCAN_BENCH ?= tb/scan_shift_tb.sv

.PHONY: check-scan
check-scan:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)/cells
	for model in $(CELL_MODELS) $(PHYSICAL_CELL_MODELS); do \
	    cp $$model $(SCAN_DIR)/cells/; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(SCAN_DIR)/cells/L_$$(basename $$model); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(SCAN_DIR)/cells/SL_$$(basename $$model); \
	done
	tclsh checks/scan_chains.tcl $(SCAN_CHAIN_LIST) $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.hex $(SCAN_SPARE_LIST); rules=$$?; \
	timeout $(SCAN_TIMEOUT) $(SIM) $(SCAN_NETLIST) -nospecify $$(printf -- '-v %s ' $(SCAN_DIR)/cells/*.v) \
	    $(MACRO_MODELS) $(SCAN_BENCH) --top scan_shift_tb --seed 1 +chains=$(SCAN_DIR)/scan_chains.hex \
	    > $(SCAN_DIR)/sim.log 2>&1; shift=$$?; \
	grep -E 'PASS scan_shift|FAIL scan_shift|^chain [0-9]+:' $(SCAN_DIR)/sim.log || tail -5 $(SCAN_DIR)/sim.log; \
	test $$rules -eq 0 && test $$shift -eq 0 && grep -q '^PASS scan_shift' $(SCAN_DIR)/sim.log

# Clock latency and skew at the register clock pins, on a database after the clock tree
#
# A final database is read with the extracted parasitics of the sign-off run on it, at the
# corner where sign-off reports clock skew (slow, its SS), and compared with sign-off's sink
# latencies there. A placed or cts database is read with the placement estimate. Another
# build folder, such as an ECO's, is named by CLOCK_CHECK_BUILD with its sign-off output
# in CLOCK_CHECK_SIGNOFF.
CLOCK_CHECK_STAGE ?= final
CLOCK_CHECK_BUILD ?= $(FLOW_BUILD)
CLOCK_CHECK_SIGNOFF ?= $(if $(filter final,$(CLOCK_CHECK_STAGE)),$(SIGNOFF_OUT))
CLOCK_CHECK_CORNER ?= slow
CLOCK_CHECK_SIGNOFF_CORNER ?= SS
CLOCK_CHECK_BASELINE ?=
CLOCK_CHECK_DIR ?= $(CLOCK_CHECK_BUILD)/$(CLOCK_CHECK_STAGE)
CLOCK_CHECK_TABLE ?= $(CLOCK_CHECK_DIR)/clock_skew.txt
CLOCK_CHECK_LOG ?= $(CLOCK_CHECK_DIR)/clock_skew.log
CLOCK_CHECK_WORK ?= $(CLOCK_CHECK_BUILD)/checks

# Parasitics and sink latencies in a sign-off output folder
clock_check_spef = $(if $(1),$(abspath $(1))/parasitics/$(CLOCK_CHECK_SIGNOFF_CORNER).spef)
clock_check_sinks = $(if $(1),$(abspath $(1))/timing/func/$(CLOCK_CHECK_SIGNOFF_CORNER)/sta.tsv)

# One session: sign-off folder, table, baseline and log
clock_check = FLOW_BUILD=$(abspath $(CLOCK_CHECK_BUILD)) FLOW_STAGE_DIR=$(abspath $(CLOCK_CHECK_WORK)) \
    CLOCK_CHECK_STAGE=$(CLOCK_CHECK_STAGE) CLOCK_CHECK_CORNER=$(CLOCK_CHECK_CORNER) \
    CLOCK_CHECK_SPEF=$(call clock_check_spef,$(1)) CLOCK_CHECK_SIGNOFF_SINKS=$(call clock_check_sinks,$(1)) \
    CLOCK_CHECK_TABLE=$(abspath $(2)) CLOCK_CHECK_BASELINE=$(if $(3),$(abspath $(3))) \
    $(PNR) checks/clock_skew.tcl > $(4) 2>&1

.PHONY: check-clocks check-clocks-bad
check-clocks: $(CLOCK_CHECK_BUILD)/$(CLOCK_CHECK_STAGE)/$(DESIGN).odb
	@mkdir -p $(sort $(dir $(CLOCK_CHECK_TABLE) $(CLOCK_CHECK_LOG)))
	rm -f $(CLOCK_CHECK_TABLE)
	$(call clock_check,$(CLOCK_CHECK_SIGNOFF),$(CLOCK_CHECK_TABLE),$(CLOCK_CHECK_BASELINE),$(CLOCK_CHECK_LOG)); status=$$?; \
	cat $(CLOCK_CHECK_TABLE) 2>/dev/null; \
	grep -E '^(SIGNOFF |PASS clock_skew|FAIL clock_skew)' $(CLOCK_CHECK_LOG) || tail -5 $(CLOCK_CHECK_LOG); \
	test $$status -eq 0 && grep -q '^PASS clock_skew' $(CLOCK_CHECK_LOG)

# The check must fail on a baseline 2 ps below the measured clk skew, and on a sign-off
# folder without parasitics.
CLOCK_CHECK_BAD_DIR ?= $(CLOCK_CHECK_WORK)/clock_skew_bad

check-clocks-bad: check-clocks
	rm -rf $(CLOCK_CHECK_BAD_DIR)
	mkdir -p $(CLOCK_CHECK_BAD_DIR)/signoff
	awk '$$1 == "clk" { $$6 = sprintf("%.2f", $$6 - 2) } { print }' $(CLOCK_CHECK_TABLE) > $(CLOCK_CHECK_BAD_DIR)/low.baseline
	$(call clock_check,$(CLOCK_CHECK_SIGNOFF),$(CLOCK_CHECK_BAD_DIR)/low.txt,$(CLOCK_CHECK_BAD_DIR)/low.baseline,$(CLOCK_CHECK_BAD_DIR)/low.log); \
	test $$? -ne 0 && grep -E '^FAIL clock_skew .*clk skew [0-9.]+ ps against [0-9.]+ ps in the baseline' $(CLOCK_CHECK_BAD_DIR)/low.log
	$(call clock_check,$(CLOCK_CHECK_BAD_DIR)/signoff,$(CLOCK_CHECK_BAD_DIR)/no_spef.txt,,$(CLOCK_CHECK_BAD_DIR)/no_spef.log); \
	test $$? -ne 0 && grep -E '^FAIL clock_skew no parasitics ' $(CLOCK_CHECK_BAD_DIR)/no_spef.log

# The four tools named above must be installed; CI checks this before the build
.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done
