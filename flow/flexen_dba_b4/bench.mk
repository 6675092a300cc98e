# Release 1.5: bench, proof and reset simulations of the 4-bank derivative

# The sub-make builds in the derivative's folder and takes only the rules of the main build
ifneq ($(BUILD),$(B4_BUILD))

.PHONY: b4-bench b4-bench-full b4-random-start b4-equiv b4-reset-sim b4-gate-bench b4-gate-bench-synth b4-sensor-resets

# The derivative's bench on its RTL, sign-off's design and bench checks
B4_BENCH_CORES ?= 4

b4-bench: $(B4_SRC)/design.json
	signoff run $(B4_SIGNOFF_CONFIG) --only lock,design,bench -j $(B4_BENCH_CORES) --out $(B4_BUILD)/signoff_bench

# The same with coverage and mutants at four banks
b4-bench-full: $(B4_SRC)/design.json
	signoff run $(B4_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(B4_BENCH_CORES) \
	    --out $(B4_BUILD)/signoff_bench_full

# Bench runs from random two-state start values, with no reset order rule and no listed miss
B4_SEEDS ?= $(shell seq 1 20)

b4-random-start: $(B4_SRC)/design.json
	$(B4_MAKE) bench-random-start RANDOM_START_DESIGN=$(B4_SRC)/design.json RANDOM_START_MISSES= \
	    RANDOM_START_PLUSARGS= RANDOM_START_SEEDS="$(B4_SEEDS)"

# The derivative's reference synthesis against its RTL. The layout is proved against this netlist by
# sign-off's equiv check, through files.synth.
b4-equiv: $(B4_INPUTS)
	$(B4_MAKE) equiv

# Four-state simulation from reset of the derivative's RTL, and of a netlist when one is named
B4_RESET_NETLIST ?=

b4-reset-sim: $(B4_SRC)/design.json
	$(B4_MAKE) reset-sim $(if $(B4_RESET_NETLIST),RESET_NETLIST=$(abspath $(B4_RESET_NETLIST)))

# The directed runs of review case S8 on a netlist with the cell models of the 1.3 gate runs, from zero,
# all-ones and random start values, as release 1.3 runs them. The final netlist is the default once the
# layout has written it, and the reference synthesis before that.
B4_GATE_NETLIST ?= $(if $(wildcard $(B4_FINAL).v),$(B4_FINAL).v,$(B4_SYNTH_NETLIST))
B4_GATE_SOURCES = $(B4_GATE_NETLIST)
B4_GATE_RUN ?= sensor_resets
B4_GATE_STARTS ?= 0 1 2
B4_GATE_DIR = $(B4_BUILD)/gate_bench/$(basename $(notdir $(B4_GATE_NETLIST)))
B4_GATE_TIMEOUT ?= 1800

# The reference synthesis is brought up to date first
B4_GATE_INPUT = $(if $(filter $(B4_SYNTH_NETLIST),$(B4_GATE_NETLIST)),b4-synth,$(B4_GATE_NETLIST))

b4-gate-bench: $(B4_GATE_INPUT) $(B4_SRC)/design.json
	rm -rf $(B4_GATE_DIR)
	$(GATE_CELL_MODELS) $(B4_GATE_DIR)/cells $(CELL_MODELS) $(PHYSICAL_CELL_MODELS)
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	    --Mdir $(B4_GATE_DIR)/obj --prefix Vbench -o bench --top-module flexen_dba_tb \
	    $$(printf -- '-v %s ' $(B4_GATE_DIR)/cells/*.v) $(MACRO_MODELS) $(B4_GATE_SOURCES) \
	    $(B4_SRC)/tb/dba_model_pkg.sv $(B4_SRC)/tb/flexen_dba_tb.sv \
	    > $(B4_GATE_DIR)/verilate.log 2>&1 || { tail -20 $(B4_GATE_DIR)/verilate.log; exit 1; }
	$(MAKE) -s -C $(B4_GATE_DIR)/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    > $(B4_GATE_DIR)/compile.log 2>&1 || { tail -20 $(B4_GATE_DIR)/compile.log; exit 1; }
	@failed=0; \
	for start in $(B4_GATE_STARTS); do \
	    log=$(B4_GATE_DIR)/$(B4_GATE_RUN).start$$start.log; \
	    timeout $(B4_GATE_TIMEOUT) $(B4_GATE_DIR)/obj/bench +verilator+rand+reset+$$start +verilator+seed+1 \
	        +test=$(B4_GATE_RUN) > $$log 2>&1; echo "exit status $$?" >> $$log; \
	    if grep -q '^BENCH PASS' $$log && grep -q '^exit status 0$$' $$log && ! grep -qE 'BENCH FAIL|%Error|^ERROR' $$log; then \
	        echo "PASS $(B4_GATE_RUN), start values $$start: $$(grep -m1 'codes captured' $$log)"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL $(B4_GATE_RUN), start values $$start: $$(grep -m1 -E '%Error|^ERROR|BENCH FAIL|^exit status' $$log)"; \
	    fi; \
	done; \
	test $$failed -eq 0

# The directed runs on the reference synthesis, which the derivative's sign-off takes beside the final
# netlist's
b4-gate-bench-synth: b4-synth $(B4_SRC)/design.json
	$(MAKE) b4-gate-bench B4_GATE_NETLIST=$(B4_SYNTH_NETLIST)

# The same directed runs on the derivative's RTL, whose clock gates take the kit's cell models
b4-sensor-resets: $(B4_SRC)/design.json
	$(MAKE) b4-gate-bench B4_GATE_INPUT= B4_GATE_SOURCES="-f $(B4_RTL_LIST)" B4_GATE_DIR=$(B4_BUILD)/gate_bench/rtl

endif
