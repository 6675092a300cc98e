# Release 1.4: bench, proof and reset simulations of the 1.2 GHz grade

# The sub-make builds in the grade's folder and takes only the rules of the main build
ifneq ($(BUILD),$(GRADE_BUILD))

.PHONY: grade-bench grade-bench-full grade-random-start grade-equiv grade-equiv-bad grade-gate-bench \
    grade-gate-bench-synth grade-gate-bench-bad grade-reset-sim

# The bench's runs take the period of the grade's first clock, as sign-off passes it
GRADE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(GRADE_SRC)/design.json"))["clocks"][0]["period_ns"])')
GRADE_PERIOD_PLUSARG = +period_ns=$(GRADE_PERIOD_NS)

# The locked bench on the grade's RTL, sign-off's design and bench checks
grade-bench: $(GRADE_SRC)/design.json
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench --out $(GRADE_BUILD)/signoff_bench

# The same with coverage and mutants
grade-bench-full: $(GRADE_SRC)/design.json
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(GRADE_BUILD)/signoff_bench_full

# Bench runs from random two-state start values, with no reset order rule and no listed miss
GRADE_SEEDS ?= $(shell seq 1 20)

grade-random-start: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) bench-random-start RANDOM_START_DESIGN=$(GRADE_SRC)/design.json RANDOM_START_MISSES= \
	    RANDOM_START_PLUSARGS=$(GRADE_PERIOD_PLUSARG) RANDOM_START_SEEDS="$(GRADE_SEEDS)"

# The grade's reference synthesis against its RTL. The layout is proved against this netlist by
# sign-off's equiv check, through files.synth.
grade-equiv: $(GRADE_SRC)/design.json $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)
	$(GRADE_MAKE) equiv

# Bad input: a netlist without the 1.3 fix, by default the 1.1 reference netlist, must be shown
# different from the grade's RTL
GRADE_EQUIV_BAD_NETLIST ?= $(NSR_SYNTH_NETLIST)
GRADE_EQUIV_BAD_DIR = $(GRADE_BUILD)/equiv/bad

grade-equiv-bad: $(GRADE_EQUIV_BAD_NETLIST) $(GRADE_SRC)/design.json $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)
	rm -rf $(GRADE_EQUIV_BAD_DIR)
	mkdir -p $(GRADE_BUILD)/equiv
	-$(GRADE_MAKE) equiv EQUIV_NETLIST=$(abspath $(GRADE_EQUIV_BAD_NETLIST)) EQUIV_DIR=$(GRADE_EQUIV_BAD_DIR) \
	    > $(GRADE_BUILD)/equiv/bad.log 2>&1
	test ! -e $(GRADE_EQUIV_BAD_DIR)/equiv.pass
	grep -h '$(EQUIV_DIFFERENCE)' $(GRADE_EQUIV_BAD_DIR)/$(EQUIV_LOG_NAME)

# Four-state simulation from reset of the grade's RTL, and of a netlist when one is named
GRADE_RESET_NETLIST ?=

grade-reset-sim: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) reset-sim $(if $(GRADE_RESET_NETLIST),RESET_NETLIST=$(abspath $(GRADE_RESET_NETLIST)))

# The directed run of review case S8 on a netlist of the grade with the cell models of the 1.3 gate
# runs (eco/sensor_ready/bench.mk), from zero, all-ones and random start values, as release 1.3 runs it.
# The reference synthesis is the default, and the final netlist can be named once the layout has
# written it.
GRADE_GATE_NETLIST ?= $(GRADE_SYNTH_NETLIST)
GRADE_GATE_RUN ?= sensor_resets
GRADE_GATE_STARTS ?= 0 1 2
GRADE_GATE_DIR = $(GRADE_BUILD)/gate_bench/$(basename $(notdir $(GRADE_GATE_NETLIST)))
GRADE_GATE_TIMEOUT ?= 1800

# The reference synthesis is brought up to date first
GRADE_GATE_INPUT = $(if $(filter $(GRADE_SYNTH_NETLIST),$(GRADE_GATE_NETLIST)),grade-synth,$(GRADE_GATE_NETLIST))

grade-gate-bench: $(GRADE_GATE_INPUT) $(GRADE_SRC)/design.json
	rm -rf $(GRADE_GATE_DIR)
	$(GATE_CELL_MODELS) $(GRADE_GATE_DIR)/cells $(CELL_MODELS) $(PHYSICAL_CELL_MODELS)
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	    --Mdir $(GRADE_GATE_DIR)/obj --prefix Vbench -o bench --top-module flexen_dba_tb \
	    $$(printf -- '-v %s ' $(GRADE_GATE_DIR)/cells/*.v) $(MACRO_MODELS) $(GRADE_GATE_NETLIST) \
	    $(GRADE_SRC)/tb/dba_model_pkg.sv $(GRADE_SRC)/tb/flexen_dba_tb.sv \
	    > $(GRADE_GATE_DIR)/verilate.log 2>&1 || { tail -20 $(GRADE_GATE_DIR)/verilate.log; exit 1; }
	$(MAKE) -s -C $(GRADE_GATE_DIR)/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    > $(GRADE_GATE_DIR)/compile.log 2>&1 || { tail -20 $(GRADE_GATE_DIR)/compile.log; exit 1; }
	@failed=0; \
	for start in $(GRADE_GATE_STARTS); do \
	    log=$(GRADE_GATE_DIR)/$(GRADE_GATE_RUN).start$$start.log; \
	    timeout $(GRADE_GATE_TIMEOUT) $(GRADE_GATE_DIR)/obj/bench +verilator+rand+reset+$$start +verilator+seed+1 \
	        +test=$(GRADE_GATE_RUN) $(GRADE_PERIOD_PLUSARG) > $$log 2>&1; echo "exit status $$?" >> $$log; \
	    if grep -q '^BENCH PASS' $$log && grep -q '^exit status 0$$' $$log && ! grep -qE 'BENCH FAIL|%Error|^ERROR' $$log; then \
	        echo "PASS $(GRADE_GATE_RUN), start values $$start: $$(grep -m1 'codes captured' $$log)"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL $(GRADE_GATE_RUN), start values $$start: $$(grep -m1 -E '%Error|^ERROR|BENCH FAIL|^exit status' $$log)"; \
	    fi; \
	done; \
	test $$failed -eq 0

# The directed runs on the reference synthesis, which the grade's sign-off takes beside the final netlist's
grade-gate-bench-synth: grade-synth $(GRADE_SRC)/design.json
	$(MAKE) grade-gate-bench GRADE_GATE_NETLIST=$(GRADE_SYNTH_NETLIST)

# Bad input: a netlist without the 1.3 fix, by default the 1.1 reference netlist, must fail the directed
# runs at the grade's period, on SENSOR_CODE after all three resets with the toggle at 1
GRADE_GATE_BAD_NETLIST ?= $(NSR_SYNTH_NETLIST)
GRADE_GATE_BAD_DIR = $(GRADE_BUILD)/gate_bench/bad

grade-gate-bench-bad: $(GRADE_GATE_BAD_NETLIST) $(GRADE_SRC)/design.json
	@mkdir -p $(dir $(GRADE_GATE_BAD_DIR))
	-$(MAKE) grade-gate-bench GRADE_GATE_NETLIST=$(GRADE_GATE_BAD_NETLIST) GRADE_GATE_STARTS=0 \
	    GRADE_GATE_DIR=$(GRADE_GATE_BAD_DIR) > $(GRADE_GATE_BAD_DIR).log 2>&1
	grep '^FAIL $(GRADE_GATE_RUN), start values 0' $(GRADE_GATE_BAD_DIR).log
	grep -m1 '^ERROR .*all three with the toggle at 1: SENSOR_CODE reads [0-9a-f]*, expected 00000000' \
	    $(GRADE_GATE_BAD_DIR)/$(GRADE_GATE_RUN).start0.log

endif
