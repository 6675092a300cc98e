# Release 1.3: the specification patch of review case S8, its reference netlist, proof and benches

SENSOR_READY ?= $(DESIGN)_sensor_ready
SENSOR_READY_DIR = eco/sensor_ready
SENSOR_READY_BUILD ?= build/$(SENSOR_READY)
SENSOR_READY_SRC = $(SENSOR_READY_BUILD)/src
SENSOR_READY_SIGNOFF_CONFIG ?= signoff/$(SENSOR_READY).toml

SENSOR_READY_RTL_LIST = $(SENSOR_READY_SRC)/rtl/files.f
SENSOR_READY_SYNTH_NETLIST = $(SENSOR_READY_BUILD)/synth/synth.v

# Synthesis reads the block's mission constraints and then the release's own, as one file
SENSOR_READY_SDC ?= constraints/$(DESIGN).sensor_ready.sdc
SENSOR_READY_SYNTH_SDC = $(SENSOR_READY_BUILD)/constraints/$(DESIGN).func.sdc

# Sub-makes for the reference netlist, its proof and simulations keep the 1.0 layout folder
SENSOR_READY_MAKE = $(MAKE) BUILD=$(SENSOR_READY_BUILD) FLOW_BUILD=$(FLOW_BUILD) RTL_LIST=$(SENSOR_READY_RTL_LIST) \
    FUNC_SDC=$(SENSOR_READY_SYNTH_SDC)

# Cell models of the gate-level runs, here and in the grade's bench: the kit's, with each flop's output
# updated after every flop of the clock edge has sampled (models/cell_models.py). With the kit's flops
# (GATE_FLOP_MODELS=kit) a flop fed from another through inverters alone can take that flop's new value
# on the same edge, and the reference netlists fail the directed runs (run 022).
GATE_FLOP_MODELS ?= nonblocking
GATE_CELL_MODELS = python3 models/cell_models.py $(if $(filter kit,$(GATE_FLOP_MODELS)),--kit)

# The sub-makes build in the release's folder and take only the rules of the main build
ifneq ($(BUILD),$(SENSOR_READY_BUILD))

.PHONY: sensor-ready-src sensor-ready-synth sensor-ready-equiv sensor-ready-equiv-direct sensor-ready-equiv-bad sensor-ready-bench \
    sensor-ready-bench-1.2 sensor-ready-gate-bench sensor-ready-gate-bench-synth sensor-ready-gate-bench-bad \
    sensor-ready-random-start sensor-ready-random-start-1.2 sensor-ready-reset-sim

# Patched sources: the 1.1 patch, then this one, on a copy of the frozen sources
SENSOR_READY_SRC_INPUTS = $(NSR_DIR)/spec.patch $(SENSOR_READY_DIR)/spec.patch design.json $(RTL_LIST) $(RTL_FILES) \
    $(wildcard tb/*.sv)

sensor-ready-src: $(SENSOR_READY_SRC)/design.json

$(SENSOR_READY_SRC)/inputs.sha: FORCE
	$(call stamp,$(SENSOR_READY_SRC),$(SENSOR_READY_SRC_INPUTS))

$(SENSOR_READY_SRC)/design.json: $(SENSOR_READY_SRC)/inputs.sha
	rm -rf $(SENSOR_READY_SRC)/rtl $(SENSOR_READY_SRC)/tb $(SENSOR_READY_SRC)/design.json
	mkdir -p $(SENSOR_READY_SRC)
	cp -r rtl tb design.json $(SENSOR_READY_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(SENSOR_READY_SRC) < $(NSR_DIR)/spec.patch
	patch -p1 --no-backup-if-mismatch -d $(SENSOR_READY_SRC) < $(SENSOR_READY_DIR)/spec.patch
	@if find $(SENSOR_READY_SRC) -name '*.rej' | grep -q .; then echo "a specification patch did not apply"; exit 1; fi
	sed -i -e 's@^rtl/@$(SENSOR_READY_SRC)/rtl/@' $(SENSOR_READY_RTL_LIST)
	sed -i -e 's@"rtl/@"$(SENSOR_READY_SRC)/rtl/@' -e 's@"tb/@"$(SENSOR_READY_SRC)/tb/@' $(SENSOR_READY_SRC)/design.json

$(SENSOR_READY_SYNTH_SDC): $(FUNC_SDC) $(SENSOR_READY_SDC)
	@mkdir -p $(@D)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Reference netlist of the patched RTL
$(SENSOR_READY_SYNTH_NETLIST): $(SENSOR_READY_SRC)/design.json $(SENSOR_READY_SYNTH_SDC) FORCE
	$(SENSOR_READY_MAKE) synth

sensor-ready-synth: $(SENSOR_READY_SYNTH_NETLIST)

# Proof of the layout against the patched RTL, in two steps: the reference netlist against the RTL
# here, and the layout's netlist against the reference netlist by sign-off's equiv check, which every
# sign-off run of 1.3 and ci-sensor-ready-layout run. Together they prove the layout against the RTL.
sensor-ready-equiv: $(SENSOR_READY_SYNTH_NETLIST)
	$(SENSOR_READY_MAKE) equiv

# A direct proof of a netlist of the layout against the patched RTL, by default the ECO stage's. The used
# spare flops keep their names there, so u_sensor_ready_sync.stage[0] and stage[1] are spare_17_dff_1
# and spare_17_dff_0, and the proof pairs registers by their function. It gave no answer within its
# budget, guided by the records of either synthesis (run 016), so CI takes the two steps above.
SENSOR_READY_EQUIV_NETLIST ?= $(SENSOR_READY_BUILD)/eco/$(DESIGN).v
SENSOR_READY_EQUIV_HINTS ?= $(abspath $(NSR_BUILD))/synth/stages

sensor-ready-equiv-direct: $(SENSOR_READY_EQUIV_NETLIST) $(SENSOR_READY_SYNTH_NETLIST) $(NSR_SYNTH_NETLIST)
	$(SENSOR_READY_MAKE) equiv EQUIV_NETLIST=$(abspath $(SENSOR_READY_EQUIV_NETLIST)) EQUIV_HINTS=$(SENSOR_READY_EQUIV_HINTS)

# The same proof with the three resets held asserted for its first cycles, in a folder of its own, which
# would cover only the states that the reset reaches. The proof refuses it, since its job names no count
# of cycles for the reset to be held (run 024).
SENSOR_READY_EQUIV_RESET = rst_n: 0, axi_rst_n: 0, sensor_rst_n: 0
SENSOR_READY_EQUIV_THREADS ?= $(THREADS)

.PHONY: sensor-ready-equiv-direct-reset
sensor-ready-equiv-direct-reset: $(SENSOR_READY_EQUIV_NETLIST) $(SENSOR_READY_SYNTH_NETLIST) $(NSR_SYNTH_NETLIST)
	$(SENSOR_READY_MAKE) equiv EQUIV_NETLIST=$(abspath $(SENSOR_READY_EQUIV_NETLIST)) EQUIV_HINTS=$(SENSOR_READY_EQUIV_HINTS) \
	    EQUIV_RESET='$(SENSOR_READY_EQUIV_RESET)' EQUIV_DIR=$(SENSOR_READY_BUILD)/equiv/direct_reset \
	    THREADS=$(SENSOR_READY_EQUIV_THREADS)

# Bad input: the 1.1 reference netlist, which lacks the fix, must be shown different from the patched RTL
SENSOR_READY_EQUIV_BAD_DIR = $(SENSOR_READY_BUILD)/equiv/bad

sensor-ready-equiv-bad: $(NSR_SYNTH_NETLIST) $(SENSOR_READY_SYNTH_NETLIST)
	rm -rf $(SENSOR_READY_EQUIV_BAD_DIR)
	-$(SENSOR_READY_MAKE) equiv EQUIV_NETLIST=$(abspath $(NSR_SYNTH_NETLIST)) EQUIV_DIR=$(SENSOR_READY_EQUIV_BAD_DIR) \
	    > $(SENSOR_READY_BUILD)/equiv/bad.log 2>&1
	test ! -e $(SENSOR_READY_EQUIV_BAD_DIR)/equiv.pass
	grep -h '$(EQUIV_DIFFERENCE)' $(SENSOR_READY_EQUIV_BAD_DIR)/$(EQUIV_LOG_NAME)

# The patched bench on the patched RTL, sign-off's design and bench checks
sensor-ready-bench: $(SENSOR_READY_SRC)/design.json
	signoff run $(SENSOR_READY_SIGNOFF_CONFIG) --only lock,design,bench --out $(SENSOR_READY_BUILD)/signoff_bench

# The patched bench on the 1.2 RTL, which is 1.1's, must fail its resets run (review case S8)
SENSOR_READY_OLD_RTL = $(SENSOR_READY_BUILD)/bench_1.2

sensor-ready-bench-1.2: $(SENSOR_READY_SRC)/design.json $(NSR_SRC)/design.json
	rm -rf $(SENSOR_READY_OLD_RTL)
	mkdir -p $(SENSOR_READY_OLD_RTL)
	sed -e '/sync_cell_inverting/d' -e 's@"$(SENSOR_READY_SRC)/rtl/@"$(NSR_SRC)/rtl/@' $(SENSOR_READY_SRC)/design.json \
	    > $(SENSOR_READY_OLD_RTL)/design.json
	sed -e 's@^design = .*@design = "$(SENSOR_READY_OLD_RTL)/design.json"@' $(SENSOR_READY_SIGNOFF_CONFIG) \
	    > $(SENSOR_READY_OLD_RTL)/$(SENSOR_READY).toml
	-signoff run $(SENSOR_READY_OLD_RTL)/$(SENSOR_READY).toml --only design,bench --out $(SENSOR_READY_OLD_RTL)/signoff \
	    > $(SENSOR_READY_OLD_RTL)/bench.log 2>&1
	tclsh $(NSR_DIR)/bench_fails.tcl $(SENSOR_READY_OLD_RTL)/signoff/report.json resets sensor-ready-bench-1.2 1.3 1.2

# Bench runs from random two-state start values, with no reset order rule and no listed miss
SENSOR_READY_SEEDS ?= $(shell seq 1 20)
SENSOR_READY_RANDOM_START = $(SENSOR_READY_MAKE) bench-random-start RANDOM_START_DESIGN=$(SENSOR_READY_SRC)/design.json \
    RANDOM_START_MISSES= RANDOM_START_PLUSARGS=

sensor-ready-random-start: $(SENSOR_READY_SRC)/design.json
	$(SENSOR_READY_RANDOM_START) RANDOM_START_SEEDS="$(SENSOR_READY_SEEDS)"

# Bad input: the resets run from random starts on the 1.2 RTL must fail
SENSOR_READY_RANDOM_START_BAD = $(SENSOR_READY_BUILD)/bench_random_start_1.2

sensor-ready-random-start-1.2: $(SENSOR_READY_SRC)/design.json $(NSR_SRC)/design.json
	rm -rf $(SENSOR_READY_RANDOM_START_BAD)
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) bench-random-start BUILD=$(SENSOR_READY_BUILD) RTL_LIST=$(NSR_RTL_LIST) \
	    RANDOM_START_DESIGN=$(SENSOR_READY_SRC)/design.json RANDOM_START_DIR=$(SENSOR_READY_RANDOM_START_BAD) \
	    RANDOM_START_RUNS=resets RANDOM_START_SEEDS="1 2 3" RANDOM_START_MISSES= RANDOM_START_PLUSARGS= \
	    > $(SENSOR_READY_RANDOM_START_BAD).log 2>&1
	grep '^bench from random starts: 3 of 3 runs failed' $(SENSOR_READY_RANDOM_START_BAD).log
	grep '^FAIL 1.resets: ERROR .*SENSOR_CODE' $(SENSOR_READY_RANDOM_START_BAD)/runs/summary.txt

# Four-state simulation from reset of the patched RTL, and of a netlist when one is named
SENSOR_READY_RESET_NETLIST ?=

sensor-ready-reset-sim: $(SENSOR_READY_SRC)/design.json
	$(SENSOR_READY_MAKE) reset-sim $(if $(SENSOR_READY_RESET_NETLIST),RESET_NETLIST=$(abspath $(SENSOR_READY_RESET_NETLIST)))

# One bench run on a netlist with the cell models above, from zero, all-ones and random start values:
# by default sensor_resets, the directed cases of review case S8 that the resets run also takes. The run
# sets the sensor's toggle to 1 through the ports (one code), so it needs no access inside the netlist.
SENSOR_READY_GATE_NETLIST ?= $(SENSOR_READY_SYNTH_NETLIST)
SENSOR_READY_GATE_RUN ?= sensor_resets
SENSOR_READY_GATE_STARTS ?= 0 1 2
SENSOR_READY_GATE_DIR = $(SENSOR_READY_BUILD)/gate_bench/$(basename $(notdir $(SENSOR_READY_GATE_NETLIST)))
SENSOR_READY_GATE_TIMEOUT ?= 1800

sensor-ready-gate-bench: $(SENSOR_READY_GATE_NETLIST) $(SENSOR_READY_SRC)/design.json
	rm -rf $(SENSOR_READY_GATE_DIR)
	$(GATE_CELL_MODELS) $(SENSOR_READY_GATE_DIR)/cells $(CELL_MODELS) $(PHYSICAL_CELL_MODELS)
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	    --Mdir $(SENSOR_READY_GATE_DIR)/obj --prefix Vbench -o bench --top-module flexen_dba_tb \
	    $$(printf -- '-v %s ' $(SENSOR_READY_GATE_DIR)/cells/*.v) $(MACRO_MODELS) $(SENSOR_READY_GATE_NETLIST) \
	    $(SENSOR_READY_SRC)/tb/dba_model_pkg.sv $(SENSOR_READY_SRC)/tb/flexen_dba_tb.sv \
	    > $(SENSOR_READY_GATE_DIR)/verilate.log 2>&1 || { tail -20 $(SENSOR_READY_GATE_DIR)/verilate.log; exit 1; }
	$(MAKE) -s -C $(SENSOR_READY_GATE_DIR)/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    > $(SENSOR_READY_GATE_DIR)/compile.log 2>&1 || { tail -20 $(SENSOR_READY_GATE_DIR)/compile.log; exit 1; }
	@failed=0; \
	for start in $(SENSOR_READY_GATE_STARTS); do \
	    log=$(SENSOR_READY_GATE_DIR)/$(SENSOR_READY_GATE_RUN).start$$start.log; \
	    timeout $(SENSOR_READY_GATE_TIMEOUT) $(SENSOR_READY_GATE_DIR)/obj/bench +verilator+rand+reset+$$start +verilator+seed+1 \
	        +test=$(SENSOR_READY_GATE_RUN) > $$log 2>&1; echo "exit status $$?" >> $$log; \
	    if grep -q '^BENCH PASS' $$log && grep -q '^exit status 0$$' $$log && ! grep -qE 'BENCH FAIL|%Error|^ERROR' $$log; then \
	        echo "PASS $(SENSOR_READY_GATE_RUN), start values $$start: $$(grep -m1 'codes captured' $$log)"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL $(SENSOR_READY_GATE_RUN), start values $$start: $$(grep -m1 -E '%Error|^ERROR|BENCH FAIL|^exit status' $$log)"; \
	    fi; \
	done; \
	test $$failed -eq 0

# The directed runs on the reference netlist, which sign-off of 1.3 takes beside the final netlist's
sensor-ready-gate-bench-synth: $(SENSOR_READY_SYNTH_NETLIST) $(SENSOR_READY_SRC)/design.json
	$(MAKE) sensor-ready-gate-bench SENSOR_READY_GATE_NETLIST=$(SENSOR_READY_SYNTH_NETLIST)

# Bad input: the 1.1 reference netlist, whose function 1.2 keeps, must fail the directed runs as the 1.2
# RTL does, on SENSOR_CODE after all three resets with the toggle at 1
SENSOR_READY_GATE_BAD_DIR = $(SENSOR_READY_BUILD)/gate_bench/bad

sensor-ready-gate-bench-bad: $(NSR_SYNTH_NETLIST) $(SENSOR_READY_SRC)/design.json
	@mkdir -p $(dir $(SENSOR_READY_GATE_BAD_DIR))
	-$(MAKE) sensor-ready-gate-bench SENSOR_READY_GATE_NETLIST=$(NSR_SYNTH_NETLIST) SENSOR_READY_GATE_STARTS=0 \
	    SENSOR_READY_GATE_DIR=$(SENSOR_READY_GATE_BAD_DIR) > $(SENSOR_READY_GATE_BAD_DIR).log 2>&1
	grep '^FAIL $(SENSOR_READY_GATE_RUN), start values 0' $(SENSOR_READY_GATE_BAD_DIR).log
	grep -m1 '^ERROR .*all three with the toggle at 1: SENSOR_CODE reads [0-9a-f]*, expected 00000000' \
	    $(SENSOR_READY_GATE_BAD_DIR)/$(SENSOR_READY_GATE_RUN).start0.log

endif
