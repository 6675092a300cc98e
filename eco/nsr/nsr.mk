# Release 1.1: burst profile bit 16 (nsr) as a functional ECO on the released 1.0 layout
#
# The 1.0 build stays as it is. This include applies the specification change in eco/nsr to a copy
# of the sources, synthesizes that copy as the reference netlist, takes the changed cones from it
# and wires them into the 1.0 routed database, read by its path. Results go to build/flexen_dba_nsr.

NSR = $(DESIGN)_nsr
NSR_DIR = eco/nsr
NSR_BUILD = build/$(NSR)
NSR_SRC = $(NSR_BUILD)/src
NSR_SIGNOFF_CONFIG = signoff/$(NSR).toml
NSR_SIGNOFF_OUT = build/signoff/$(NSR)

# The released database and its chain list
NSR_BASE_DB = $(FLOW_BUILD)/route/$(DESIGN).odb
NSR_BASE_CHAINS = $(FLOW_BUILD)/place/scan_chains.txt

NSR_RTL_LIST = $(NSR_SRC)/rtl/files.f
NSR_SYNTH_NETLIST = $(NSR_BUILD)/synth/synth.v
NSR_PATCH = $(NSR_BUILD)/patch/patch.tcl
NSR_ECO = $(NSR_BUILD)/eco/$(DESIGN)
NSR_FINAL = $(NSR_BUILD)/final/$(DESIGN)
NSR_CHAINS = $(NSR_BUILD)/eco/scan_chains.txt

# Sub-makes for the reference netlist, its proof and simulations keep the 1.0 layout folder
NSR_MAKE = $(MAKE) BUILD=$(NSR_BUILD) FLOW_BUILD=$(FLOW_BUILD) RTL_LIST=$(NSR_RTL_LIST)

# The sub-makes build in the ECO's folder and take only the rules of the main build
ifneq ($(BUILD),$(NSR_BUILD))

.PHONY: nsr-src nsr-synth nsr-patch nsr-eco nsr-final nsr-gds nsr-views nsr-equiv nsr-bench nsr-bench-1.0 \
    nsr-checks nsr-check-route nsr-patch-paths nsr-signoff

# Patched sources
# Paths in the copied file list and design.json point into the copy. Test data stays in tests/cases.
NSR_SRC_INPUTS = $(NSR_DIR)/spec.patch design.json $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv)

nsr-src: $(NSR_SRC)/design.json

$(NSR_SRC)/inputs.sha: FORCE
	$(call stamp,$(NSR_SRC),$(NSR_SRC_INPUTS))

$(NSR_SRC)/design.json: $(NSR_SRC)/inputs.sha
	rm -rf $(NSR_SRC)/rtl $(NSR_SRC)/tb $(NSR_SRC)/design.json
	mkdir -p $(NSR_SRC)
	cp -r rtl tb design.json $(NSR_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(NSR_SRC) < $(NSR_DIR)/spec.patch
	@if find $(NSR_SRC) -name '*.rej' | grep -q .; then echo "spec.patch did not apply"; exit 1; fi
	sed -i -e 's@^rtl/@$(NSR_SRC)/rtl/@' $(NSR_SRC)/rtl/files.f
	sed -i -e 's@"rtl/@"$(NSR_SRC)/rtl/@' -e 's@"tb/@"$(NSR_SRC)/tb/@' $(NSR_SRC)/design.json

# Reference netlist of the patched RTL
$(NSR_SYNTH_NETLIST): $(NSR_SRC)/design.json FORCE
	$(NSR_MAKE) synth

nsr-synth: $(NSR_SYNTH_NETLIST)

# Functional patch: the changed cones, taken from the reference netlist
nsr-patch: $(NSR_PATCH)

$(NSR_BUILD)/patch/inputs.sha: $(NSR_SYNTH_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(EQUIV_LIBS),$(NSR_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FLOW_DIR)/eco_cones.tcl)

$(NSR_PATCH): $(NSR_BUILD)/patch/inputs.sha
	@mkdir -p $(@D)
	tclsh $(FLOW_DIR)/eco_cones.tcl $(SYNTH_NETLIST) $(NSR_SYNTH_NETLIST) $@.new u_map. $(EQUIV_LIBS) \
	    > $(@D)/eco_cones.log 2>&1 || { cat $(@D)/eco_cones.log; rm -f $@.new; exit 1; }
	@cat $(@D)/eco_cones.log
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

# ECO stage on the released routed database
NSR_ECO_INPUTS = $(NSR_BASE_DB) $(NSR_BASE_CHAINS) $(NSR_PATCH) $(FLOW_TREE_COMMON) \
    $(FLOW_SCRIPTS)/functional_eco.tcl

nsr-eco: $(NSR_ECO).odb

$(NSR_BASE_CHAINS): $(FLOW_BUILD)/place/$(DESIGN).odb ;

$(NSR_BUILD)/eco/inputs.sha256: $(NSR_ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(NSR_ECO_INPUTS); echo "$(PNR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NSR_ECO).odb: $(NSR_BUILD)/eco/inputs.sha256
	@echo "layout stage nsr eco"
	@start=$$(date +%s); \
	FLOW_STAGE_DIR=$(abspath $(NSR_BUILD))/eco ECO_PATCH=$(abspath $(NSR_PATCH)) \
	ECO_BASE_CHAINS=$(abspath $(NSR_BASE_CHAINS)) \
	    $(PNR) $(FLOW_SCRIPTS)/functional_eco.tcl > $(NSR_BUILD)/eco/eco.log 2>&1 \
	    || { tail -20 $(NSR_BUILD)/eco/eco.log; rm -f $@; exit 1; }; \
	echo "layout stage nsr eco: $$(( $$(date +%s) - start )) s"
	@grep -E '^ECO' $(NSR_BUILD)/eco/eco.log
	@test -s $@

$(NSR_ECO).v $(NSR_CHAINS): $(NSR_ECO).odb ;

# Final database, GDS and hand-off views, with the flow's own scripts on the ECO's folder
nsr-final: $(NSR_FINAL).odb

$(NSR_FINAL).odb: $(NSR_ECO).odb $(FLOW_DIR)/final.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(abspath $(NSR_BUILD)) FLOW_STAGE_DIR=$(abspath $(NSR_BUILD))/final \
	    $(PNR) $(FLOW_DIR)/final.tcl > $(NSR_BUILD)/final/final.log 2>&1 \
	    || { tail -20 $(NSR_BUILD)/final/final.log; rm -f $@; exit 1; }
	@test -s $@

$(NSR_FINAL).def $(NSR_FINAL).v: $(NSR_FINAL).odb ;

nsr-gds: $(NSR_FINAL).gds

$(NSR_FINAL).gds: $(NSR_FINAL).def $(FLOW_DIR)/merge_gds.py
	$(GDS_TOOL) -r $(FLOW_DIR)/merge_gds.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd def_file=$(abspath $(NSR_FINAL).def) -rd out=$(abspath $@) \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_SRAM_LEFS) $(FLOW_SENSOR_LEF)" \
	    -rd gds="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(wildcard $(FLOW_ROOT)/views/*.gds)" \
	    > $(NSR_BUILD)/final/gds.log 2>&1 || { tail -20 $(NSR_BUILD)/final/gds.log; exit 1; }

NSR_VIEWS = $(NSR_BUILD)/views
NSR_VIEW_FILES = $(NSR_VIEWS)/$(DESIGN).lef $(foreach suffix,ss tt ff,$(NSR_VIEWS)/$(DESIGN)_$(suffix).lib) \
    $(foreach rc,max typical min,$(NSR_VIEWS)/$(DESIGN)_$(rc).spef) $(NSR_VIEWS)/$(DESIGN).v $(NSR_VIEWS)/$(DESIGN).gds \
    $(NSR_VIEWS)/scan_chains.txt

# One session for each view, as for 1.0
define nsr_view
$(addprefix $(NSR_VIEWS)/,$(2)) &: $(NSR_FINAL).odb $(FLOW_COMMON) $(FLOW_DIR)/views.tcl $(3)
	@mkdir -p $(NSR_VIEWS)/work
	@rm -f $(addprefix $(NSR_VIEWS)/,$(2))
	FLOW_BUILD=$(abspath $(NSR_BUILD)) FLOW_STAGE_DIR=$(abspath $(NSR_VIEWS))/work FLOW_VIEW_DIR=$(abspath $(NSR_VIEWS)) \
	FLOW_VIEW=$(1) FLOW_CORNERS=$(if $(filter abstract,$(1)),,$(1)) \
	    $(PNR) $(FLOW_DIR)/views.tcl > $(NSR_VIEWS)/work/$(1).log 2>&1 \
	    || { tail -20 $(NSR_VIEWS)/work/$(1).log; rm -f $(addprefix $(NSR_VIEWS)/,$(2)); exit 1; }
	@for view in $(addprefix $(NSR_VIEWS)/,$(2)); do \
	    test -s $$$$view || { echo "$$$$view was not written"; rm -f $(addprefix $(NSR_VIEWS)/,$(2)); exit 1; }; \
	done
endef
$(eval $(call nsr_view,abstract,$(DESIGN).lef))
$(eval $(call nsr_view,slow,$(DESIGN)_ss.lib $(DESIGN)_max.spef,$(FLOW_SDC) $(FLOW_SENSOR_LIB_SLOW)))
$(eval $(call nsr_view,typical,$(DESIGN)_tt.lib $(DESIGN)_typical.spef,$(FLOW_SDC) $(FLOW_SENSOR_LIB_TYPICAL)))
$(eval $(call nsr_view,fast,$(DESIGN)_ff.lib $(DESIGN)_min.spef,$(FLOW_SDC) $(FLOW_SENSOR_LIB_FAST)))

$(NSR_VIEWS)/$(DESIGN).v: $(NSR_FINAL).v
$(NSR_VIEWS)/$(DESIGN).gds: $(NSR_FINAL).gds
$(NSR_VIEWS)/scan_chains.txt: $(NSR_CHAINS)
$(NSR_VIEWS)/$(DESIGN).v $(NSR_VIEWS)/$(DESIGN).gds $(NSR_VIEWS)/scan_chains.txt:
	@mkdir -p $(@D)
	cp $< $@

nsr-views: $(NSR_VIEW_FILES)

# Proof of the ECO netlist against the patched RTL
NSR_EQUIV_NETLIST ?= $(NSR_ECO).v

nsr-equiv: $(NSR_EQUIV_NETLIST) $(NSR_SRC)/design.json
	$(NSR_MAKE) equiv EQUIV_NETLIST=$(NSR_EQUIV_NETLIST)

# The patched bench on the patched RTL, and the patched bench on the 1.0 RTL, which must fail
nsr-bench: $(NSR_SRC)/design.json
	signoff run $(NSR_SIGNOFF_CONFIG) --only lock,design,bench --out $(NSR_BUILD)/signoff_bench

NSR_OLD_RTL = $(NSR_BUILD)/bench_1.0
nsr-bench-1.0: $(NSR_SRC)/design.json
	rm -rf $(NSR_OLD_RTL)
	mkdir -p $(NSR_OLD_RTL)
	sed -e 's@"$(NSR_SRC)/rtl/@"rtl/@' $(NSR_SRC)/design.json > $(NSR_OLD_RTL)/design.json
	sed -e 's@^design = .*@design = "$(NSR_OLD_RTL)/design.json"@' $(NSR_SIGNOFF_CONFIG) > $(NSR_OLD_RTL)/$(NSR).toml
	-signoff run $(NSR_OLD_RTL)/$(NSR).toml --only design,bench --out $(NSR_OLD_RTL)/signoff > $(NSR_OLD_RTL)/bench.log 2>&1
	tclsh $(NSR_DIR)/bench_fails.tcl $(NSR_OLD_RTL)/signoff/report.json exact

# Own checks on the ECO's final database
nsr-checks: $(NSR_FINAL).odb $(NSR_FINAL).v $(NSR_CHAINS)
	$(NSR_MAKE) check-scan SCAN_NETLIST=$(NSR_FINAL).v SCAN_CHAIN_LIST=$(NSR_CHAINS)
	tclsh checks/slvt_share.tcl $(NSR_FINAL).def
	@# Baseline: the 1.0 final database read the same way, with the parasitics of its own sign-off run
	rm -f $(NSR_BUILD)/final/clock_skew_1.0.txt $(NSR_BUILD)/final/clock_skew.txt
	FLOW_STAGE_DIR=$(abspath $(NSR_BUILD))/checks CLOCK_CHECK_STAGE=final CLOCK_CHECK_CORNER=$(CLOCK_CHECK_CORNER) \
	CLOCK_CHECK_SPEF=$(call clock_check_spef,$(SIGNOFF_OUT)) \
	CLOCK_CHECK_SIGNOFF_SINKS=$(call clock_check_sinks,$(SIGNOFF_OUT)) \
	CLOCK_CHECK_TABLE=$(abspath $(NSR_BUILD))/final/clock_skew_1.0.txt \
	    $(PNR) checks/clock_skew.tcl > $(NSR_BUILD)/final/clock_skew_1.0.log 2>&1 \
	    || { grep '^FAIL clock_skew' $(NSR_BUILD)/final/clock_skew_1.0.log || tail -5 $(NSR_BUILD)/final/clock_skew_1.0.log; exit 1; }
	FLOW_BUILD=$(abspath $(NSR_BUILD)) FLOW_STAGE_DIR=$(abspath $(NSR_BUILD))/checks CLOCK_CHECK_STAGE=final \
	CLOCK_CHECK_CORNER=$(CLOCK_CHECK_CORNER) CLOCK_CHECK_SPEF=$(call clock_check_spef,$(NSR_SIGNOFF_OUT)) \
	CLOCK_CHECK_SIGNOFF_SINKS=$(call clock_check_sinks,$(NSR_SIGNOFF_OUT)) \
	CLOCK_CHECK_TABLE=$(abspath $(NSR_BUILD))/final/clock_skew.txt \
	CLOCK_CHECK_BASELINE=$(abspath $(NSR_BUILD))/final/clock_skew_1.0.txt \
	    $(PNR) checks/clock_skew.tcl > $(NSR_BUILD)/final/clock_skew.log 2>&1; status=$$?; \
	cat $(NSR_BUILD)/final/clock_skew.txt 2>/dev/null; \
	grep -E '^(SIGNOFF |PASS clock_skew|FAIL clock_skew)' $(NSR_BUILD)/final/clock_skew.log \
	    || tail -5 $(NSR_BUILD)/final/clock_skew.log; \
	test $$status -eq 0 && grep -q '^PASS clock_skew' $(NSR_BUILD)/final/clock_skew.log
	tclsh checks/sensor_ir.tcl $(NSR_SIGNOFF_OUT)/ir $(IR_SUPPLY_V)
	$(MAKE) nsr-check-route
	$(MAKE) nsr-patch-paths
	FLOW_STAGE_DIR=$(abspath $(NSR_BUILD))/check FLOW_CHECK_DB=$(abspath $(NSR_FINAL)).odb \
	    $(PNR) $(FLOW_DIR)/checks/check_floorplan.tcl > $(NSR_BUILD)/final/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|CHECK)' $(NSR_BUILD)/final/check_floorplan.log; \
	    grep -q '^CHECK PASSED' $(NSR_BUILD)/final/check_floorplan.log && test $$status -eq 0

# Worst paths through the patch at SS and FF, each corner in a session of its own
nsr-patch-paths: $(NSR_FINAL).odb $(NSR_PATCH) $(NSR_VIEWS)/$(DESIGN)_max.spef $(NSR_VIEWS)/$(DESIGN)_min.spef
	for corner in slow fast; do \
	    FLOW_BUILD=$(abspath $(NSR_BUILD)) FLOW_STAGE_DIR=$(abspath $(NSR_BUILD))/checks FLOW_CORNERS=$$corner \
	    FLOW_VIEW_DIR=$(abspath $(NSR_VIEWS)) ECO_PATCH=$(abspath $(NSR_PATCH)) \
	        $(PNR) $(FLOW_DIR)/patch_paths.tcl > $(NSR_BUILD)/final/patch_paths_$$corner.log 2>&1 \
	        || { tail -20 $(NSR_BUILD)/final/patch_paths_$$corner.log; exit 1; }; \
	    grep '^PATCH' $(NSR_BUILD)/final/patch_paths_$$corner.log; \
	done

# Router violations and slack of the ECO stage
nsr-check-route: $(NSR_ECO).odb
	tclsh checks/route_clean.tcl $(NSR_BUILD)/eco/eco.log $(NSR_BUILD)/eco/route_drc.rpt signoff/pending

# Sign-off of the ECO: four-state reset on the patched RTL and the ECO netlist, the sign-off run,
# then the own checks
nsr-signoff: $(NSR_FINAL).odb $(NSR_FINAL).gds nsr-views
	$(NSR_MAKE) reset-sim
	$(NSR_MAKE) reset-sim RESET_NETLIST=$(NSR_FINAL).v
	signoff run $(NSR_SIGNOFF_CONFIG)
	$(MAKE) nsr-checks

endif
