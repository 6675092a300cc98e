# Release 1.3: the sensor ready fix (review case S8), made on metal alone on the 1.2 spares
#
# The 1.0 to 1.2 builds stay as they are. This include reads the 1.2 final database by its path, wires
# the fix from the spares listed in eco/sensor_ready/used_spares.csv and routes the nets whose pins
# change. Results go to build/flexen_dba_sensor_ready. eco/sensor_ready/bench.mk builds the patched
# sources, the reference netlist and the benches.

SENSOR_READY ?= $(DESIGN)_sensor_ready
SENSOR_READY_BUILD ?= build/$(SENSOR_READY)
SENSOR_READY_SIGNOFF_CONFIG = signoff/$(SENSOR_READY).toml
SENSOR_READY_SIGNOFF_OUT = build/signoff/$(SENSOR_READY)
SENSOR_READY_BASE_DB = $(SPARE_FINAL).odb
SENSOR_READY_BASE_CHAINS = $(NSR_CHAINS)
SENSOR_READY_USED = eco/sensor_ready/used_spares.csv
SENSOR_READY_ECO = $(SENSOR_READY_BUILD)/eco/$(DESIGN)
SENSOR_READY_CHAINS = $(SENSOR_READY_BUILD)/eco/scan_chains.txt
SENSOR_READY_FINAL = $(SENSOR_READY_BUILD)/final/$(DESIGN)
SENSOR_READY_VIEWS = $(SENSOR_READY_BUILD)/views
SENSOR_READY_LIST = $(SENSOR_READY_VIEWS)/spare_cells.csv

# Constraints of each mode: the block's file, then the release's own
SENSOR_READY_SDC = constraints/$(DESIGN).sensor_ready.sdc
SENSOR_READY_FUNC_SDC = $(SENSOR_READY_VIEWS)/$(DESIGN).func.sdc
SENSOR_READY_SHIFT_SDC = $(SENSOR_READY_VIEWS)/$(DESIGN).shift.sdc
SENSOR_READY_ENV = FLOW_BUILD=$(abspath $(SENSOR_READY_BUILD)) FLOW_SDC=$(abspath $(SENSOR_READY_FUNC_SDC)) \
    FLOW_SHIFT_SDC=$(abspath $(SENSOR_READY_SHIFT_SDC))

ifeq ($(filter $(BUILD),$(NSR_BUILD) $(SENSOR_READY_BUILD)),)

.PHONY: sensor-ready-eco sensor-ready-check-route sensor-ready-final sensor-ready-gds sensor-ready-views \
    sensor-ready-list sensor-ready-picture sensor-ready-checks sensor-ready-signoff sensor-ready-base

$(SENSOR_READY_FUNC_SDC): $(FUNC_SDC) $(SENSOR_READY_SDC)
$(SENSOR_READY_SHIFT_SDC): $(SHIFT_SDC) $(SENSOR_READY_SDC)
$(SENSOR_READY_FUNC_SDC) $(SENSOR_READY_SHIFT_SDC):
	@mkdir -p $(@D)
	cat $^ > $@

# ECO stage on the released 1.2 database
SENSOR_READY_ECO_INPUTS = $(SENSOR_READY_BASE_DB) $(SENSOR_READY_BASE_CHAINS) $(SENSOR_READY_USED) $(FLOW_COMMON) \
    $(SENSOR_READY_FUNC_SDC) $(SENSOR_READY_SHIFT_SDC) $(FLOW_SCRIPTS)/sensor_ready_eco.tcl $(FLOW_SCRIPTS)/spare_check.tcl

sensor-ready-eco: $(SENSOR_READY_ECO).odb

$(SENSOR_READY_BUILD)/eco/inputs.sha256: $(SENSOR_READY_ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SENSOR_READY_ECO_INPUTS); echo "$(PNR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SENSOR_READY_ECO).odb: $(SENSOR_READY_BUILD)/eco/inputs.sha256
	@echo "layout stage sensor ready eco"
	@start=$$(date +%s); \
	$(SENSOR_READY_ENV) FLOW_STAGE_DIR=$(abspath $(SENSOR_READY_BUILD))/eco \
	SENSOR_READY_BASE_DB=$(abspath $(SENSOR_READY_BASE_DB)) SENSOR_READY_BASE_CHAINS=$(abspath $(SENSOR_READY_BASE_CHAINS)) \
	SENSOR_READY_USED=$(abspath $(SENSOR_READY_USED)) \
	    $(PNR) $(FLOW_SCRIPTS)/sensor_ready_eco.tcl > $(SENSOR_READY_BUILD)/eco/eco.log 2>&1 \
	    || { tail -20 $(SENSOR_READY_BUILD)/eco/eco.log; rm -f $@; exit 1; }; \
	echo "layout stage sensor ready eco: $$(( $$(date +%s) - start )) s"
	@grep -E '^Sensor ready' $(SENSOR_READY_BUILD)/eco/eco.log
	$(SENSOR_READY_ENV) FLOW_STAGE_DIR=$(abspath $(SENSOR_READY_BUILD))/eco \
	    $(PNR) $(FLOW_SCRIPTS)/spare_check.tcl > $(SENSOR_READY_BUILD)/eco/check.log 2>&1 \
	    || { tail -20 $(SENSOR_READY_BUILD)/eco/check.log; rm -f $@; exit 1; }
	@grep -E '^(Spare check|worst slack|Scene)' $(SENSOR_READY_BUILD)/eco/check.log
	@test -s $@

$(SENSOR_READY_ECO).v $(SENSOR_READY_ECO).def $(SENSOR_READY_CHAINS): $(SENSOR_READY_ECO).odb ;

# Router violations of the ECO stage, read in the check session without the stage's via keep-outs
sensor-ready-check-route: $(SENSOR_READY_ECO).odb
	tclsh checks/route_clean.tcl $(SENSOR_READY_BUILD)/eco/check.log $(SENSOR_READY_BUILD)/eco/check_drc.rpt signoff/pending

# Final database and GDS, with the flow's own scripts on the ECO's folder
sensor-ready-final: $(SENSOR_READY_FINAL).odb

$(SENSOR_READY_FINAL).odb: $(SENSOR_READY_ECO).odb $(FLOW_DIR)/final.tcl
	@mkdir -p $(@D)
	$(SENSOR_READY_ENV) FLOW_STAGE_DIR=$(abspath $(SENSOR_READY_BUILD))/final \
	    $(PNR) $(FLOW_DIR)/final.tcl > $(SENSOR_READY_BUILD)/final/final.log 2>&1 \
	    || { tail -20 $(SENSOR_READY_BUILD)/final/final.log; rm -f $@; exit 1; }
	@test -s $@

$(SENSOR_READY_FINAL).def $(SENSOR_READY_FINAL).v: $(SENSOR_READY_FINAL).odb ;

sensor-ready-gds: $(SENSOR_READY_FINAL).gds

$(SENSOR_READY_FINAL).gds: $(SENSOR_READY_FINAL).def $(FLOW_DIR)/merge_gds.py
	$(GDS_TOOL) -r $(FLOW_DIR)/merge_gds.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd def_file=$(abspath $(SENSOR_READY_FINAL).def) -rd out=$(abspath $@) \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_SRAM_LEFS) $(FLOW_SENSOR_LEF)" \
	    -rd gds="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(wildcard $(FLOW_ROOT)/views/*.gds)" \
	    > $(SENSOR_READY_BUILD)/final/gds.log 2>&1 || { tail -20 $(SENSOR_READY_BUILD)/final/gds.log; exit 1; }

# Hand-off views, one session each as for 1.0: the abstract, each corner's timing model and
# parasitics, the netlist, GDS, the constraints of each mode, the chain list and the spare list
SENSOR_READY_VIEW_FILES = $(SENSOR_READY_VIEWS)/$(DESIGN).lef $(foreach suffix,ss tt ff,$(SENSOR_READY_VIEWS)/$(DESIGN)_$(suffix).lib) \
    $(foreach rc,max typical min,$(SENSOR_READY_VIEWS)/$(DESIGN)_$(rc).spef) $(SENSOR_READY_VIEWS)/$(DESIGN).v \
    $(SENSOR_READY_VIEWS)/$(DESIGN).gds $(SENSOR_READY_FUNC_SDC) $(SENSOR_READY_SHIFT_SDC) \
    $(SENSOR_READY_VIEWS)/scan_chains.txt $(SENSOR_READY_LIST)

define sensor_ready_view
$(addprefix $(SENSOR_READY_VIEWS)/,$(2)) &: $(SENSOR_READY_FINAL).odb $(FLOW_COMMON) $(FLOW_DIR)/views.tcl $(SENSOR_READY_FUNC_SDC) $(3)
	@mkdir -p $(SENSOR_READY_VIEWS)/work
	@rm -f $(addprefix $(SENSOR_READY_VIEWS)/,$(2))
	$(SENSOR_READY_ENV) FLOW_STAGE_DIR=$(abspath $(SENSOR_READY_VIEWS))/work FLOW_VIEW_DIR=$(abspath $(SENSOR_READY_VIEWS)) \
	FLOW_VIEW=$(1) FLOW_CORNERS=$(if $(filter abstract,$(1)),,$(1)) \
	    $(PNR) $(FLOW_DIR)/views.tcl > $(SENSOR_READY_VIEWS)/work/$(1).log 2>&1 \
	    || { tail -20 $(SENSOR_READY_VIEWS)/work/$(1).log; rm -f $(addprefix $(SENSOR_READY_VIEWS)/,$(2)); exit 1; }
	@for view in $(addprefix $(SENSOR_READY_VIEWS)/,$(2)); do \
	    test -s $$$$view || { echo "$$$$view was not written"; rm -f $(addprefix $(SENSOR_READY_VIEWS)/,$(2)); exit 1; }; \
	done
endef
$(eval $(call sensor_ready_view,abstract,$(DESIGN).lef))
$(eval $(call sensor_ready_view,slow,$(DESIGN)_ss.lib $(DESIGN)_max.spef,$(FLOW_SENSOR_LIB_SLOW)))
$(eval $(call sensor_ready_view,typical,$(DESIGN)_tt.lib $(DESIGN)_typical.spef,$(FLOW_SENSOR_LIB_TYPICAL)))
$(eval $(call sensor_ready_view,fast,$(DESIGN)_ff.lib $(DESIGN)_min.spef,$(FLOW_SENSOR_LIB_FAST)))

$(SENSOR_READY_VIEWS)/$(DESIGN).v: $(SENSOR_READY_FINAL).v
$(SENSOR_READY_VIEWS)/$(DESIGN).gds: $(SENSOR_READY_FINAL).gds
$(SENSOR_READY_VIEWS)/scan_chains.txt: $(SENSOR_READY_CHAINS)
$(SENSOR_READY_VIEWS)/$(DESIGN).v $(SENSOR_READY_VIEWS)/$(DESIGN).gds $(SENSOR_READY_VIEWS)/scan_chains.txt:
	@mkdir -p $(@D)
	cp $< $@

sensor-ready-views: $(SENSOR_READY_VIEW_FILES)

# Spare list of 1.3: the spares of 1.2 that are still free
sensor-ready-list: $(SENSOR_READY_LIST)

$(SENSOR_READY_LIST): $(SENSOR_READY_FINAL).odb $(FLOW_COMMON) $(FLOW_DIR)/spare_list.tcl $(SENSOR_READY_USED)
	@mkdir -p $(SENSOR_READY_VIEWS)/work
	FLOW_BUILD=$(abspath $(SENSOR_READY_BUILD)) FLOW_STAGE_DIR=$(abspath $(SENSOR_READY_VIEWS))/work \
	FLOW_VIEW_DIR=$(abspath $(SENSOR_READY_VIEWS)) FLOW_USED_SPARES=$(abspath $(SENSOR_READY_USED)) \
	    $(PNR) $(FLOW_DIR)/spare_list.tcl > $(SENSOR_READY_VIEWS)/work/spare_list.log 2>&1 \
	    || { tail -20 $(SENSOR_READY_VIEWS)/work/spare_list.log; rm -f $@; exit 1; }
	@test -s $@

include eco/sensor_ready/checks.mk

# Own checks on the ECO's final database
# The skew check reads each release with its own sign-off run's parasitics, one corner a session,
# with the 1.2 final database read the same way as its baseline.
SENSOR_READY_CHECK_DIR = $(SENSOR_READY_BUILD)/checks

sensor-ready-checks: $(SENSOR_READY_FINAL).odb $(SENSOR_READY_FINAL).v $(SENSOR_READY_LIST) $(SENSOR_READY_CHAINS)
	$(MAKE) check-scan SCAN_DIR=$(SENSOR_READY_CHECK_DIR)/scan_shift SCAN_NETLIST=$(SENSOR_READY_FINAL).v \
	    SCAN_CHAIN_LIST=$(SENSOR_READY_CHAINS) SCAN_SPARE_LIST=$(SENSOR_READY_LIST)
	$(MAKE) check-scan-first-stage-bad
	$(MAKE) check-spares-used
	$(MAKE) check-spares-used-bad
	$(MAKE) check-spare-list-used-bad
	tclsh checks/slvt_share.tcl $(SENSOR_READY_FINAL).def
	for corner in slow:SS typical:TT fast:FF; do \
	    $(MAKE) check-clocks CLOCK_CHECK_BUILD=$(SPARE_BUILD) CLOCK_CHECK_SIGNOFF=$(SPARE_SIGNOFF_OUT) \
	        CLOCK_CHECK_CORNER=$${corner%:*} CLOCK_CHECK_SIGNOFF_CORNER=$${corner#*:} \
	        CLOCK_CHECK_DIR=$(SENSOR_READY_CHECK_DIR)/skew_1.2_$${corner%:*} CLOCK_CHECK_WORK=$(SENSOR_READY_CHECK_DIR) || exit 1; \
	    $(MAKE) check-clocks CLOCK_CHECK_BUILD=$(SENSOR_READY_BUILD) CLOCK_CHECK_SIGNOFF=$(SENSOR_READY_SIGNOFF_OUT) \
	        CLOCK_CHECK_CORNER=$${corner%:*} CLOCK_CHECK_SIGNOFF_CORNER=$${corner#*:} \
	        CLOCK_CHECK_DIR=$(SENSOR_READY_CHECK_DIR)/skew_$${corner%:*} CLOCK_CHECK_WORK=$(SENSOR_READY_CHECK_DIR) \
	        CLOCK_CHECK_BASELINE=$(SENSOR_READY_CHECK_DIR)/skew_1.2_$${corner%:*}/clock_skew.txt || exit 1; \
	done
	tclsh checks/sensor_ir.tcl $(SENSOR_READY_SIGNOFF_OUT)/ir $(IR_SUPPLY_V)
	$(MAKE) sensor-ready-check-route
	FLOW_STAGE_DIR=$(abspath $(SENSOR_READY_CHECK_DIR)) FLOW_CHECK_DB=$(abspath $(SENSOR_READY_FINAL)).odb \
	FLOW_CHECK_SPARE_LIST=$(abspath $(SENSOR_READY_LIST)) \
	    $(PNR) $(FLOW_DIR)/checks/check_floorplan.tcl > $(SENSOR_READY_BUILD)/final/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|CHECK)' $(SENSOR_READY_BUILD)/final/check_floorplan.log; \
	    grep -q '^CHECK PASSED' $(SENSOR_READY_BUILD)/final/check_floorplan.log && test $$status -eq 0
	@# Without the spare list the floorplan check must fail on the unchained spare flops
	FLOW_STAGE_DIR=$(abspath $(SENSOR_READY_CHECK_DIR)) FLOW_CHECK_DB=$(abspath $(SENSOR_READY_FINAL)).odb \
	    $(PNR) $(FLOW_DIR)/checks/check_floorplan.tcl > $(SENSOR_READY_BUILD)/final/check_floorplan_no_list.log 2>&1; \
	    grep '^FAIL scan_chains' $(SENSOR_READY_BUILD)/final/check_floorplan_no_list.log && \
	    grep -q '^CHECK FAILED' $(SENSOR_READY_BUILD)/final/check_floorplan_no_list.log
	$(MAKE) check-floorplan-first-stage-bad

# The rebuilt 1.2 database and netlist are the released ones, for the release that builds on them
sensor-ready-base: $(SENSOR_READY_BASE_DB)
	$(MAKE) check-release-1.2

# Sign-off of release 1.3: four-state reset on the ECO netlist, the directed S8 runs on the reference
# netlist, the sign-off run, the own checks
# The sign-off configuration reads the patched sources and the reference synthesis, so they are built first.
sensor-ready-signoff: $(SENSOR_READY_FINAL).odb $(SENSOR_READY_FINAL).gds sensor-ready-views $(SENSOR_READY_SRC)/design.json \
    $(SENSOR_READY_SYNTH_NETLIST)
	$(MAKE) reset-sim RESET_NETLIST=$(abspath $(SENSOR_READY_FINAL).v) \
	    RESET_DIR=$(SENSOR_READY_BUILD)/reset_sim/$(DESIGN)
	$(MAKE) sensor-ready-gate-bench-synth
	signoff run $(SENSOR_READY_SIGNOFF_CONFIG)
	$(MAKE) sensor-ready-checks

# DRC review of 1.3: sign-off's drc check under further seeds, each with its own folder, with the release
# run's drc folder, until every window that holds a net routed again by the fix has been checked
# (signoff/drc_review.mk). The seeds are those that signoff/drc_screen.py kept (run 016).
SENSOR_READY_DRC_SEEDS ?= 1 2 3 4 5 6 10 12 13
SENSOR_READY_DRC_OUT ?= build/drc_review_1.3
SENSOR_READY_DRC = $(MAKE) drc-review DRC_REVIEW_CONFIG=$(SENSOR_READY_SIGNOFF_CONFIG) DRC_REVIEW_OUT=$(SENSOR_READY_DRC_OUT) \
    DRC_REVIEW_SEEDS="$(SENSOR_READY_DRC_SEEDS)" DRC_REVIEW_SHARE=0 DRC_REVIEW_EXTRA=release=$(SENSOR_READY_SIGNOFF_OUT)

.PHONY: sensor-ready-drc-review sensor-ready-drc-review-bad
sensor-ready-drc-review: $(SENSOR_READY_BUILD)/eco/routed_windows.txt
	$(SENSOR_READY_DRC) DRC_REVIEW_REQUIRE=$(SENSOR_READY_BUILD)/eco/routed_windows.txt

# Bad input: the required windows and one that no run checked; the review must fail on that window
sensor-ready-drc-review-bad: sensor-ready-drc-review
	grep -q -m1 -v '^#' $(SENSOR_READY_DRC_OUT)/unchecked.txt || { echo "no unchecked window to add"; exit 1; }
	{ cat $(SENSOR_READY_BUILD)/eco/routed_windows.txt; grep -m1 -v '^#' $(SENSOR_READY_DRC_OUT)/unchecked.txt; } \
	    > $(SENSOR_READY_DRC_OUT)/required_bad.txt
	! $(SENSOR_READY_DRC) DRC_REVIEW_REQUIRE=$(SENSOR_READY_DRC_OUT)/required_bad.txt \
	    > $(SENSOR_READY_DRC_OUT)/bad.log 2>&1
	grep -E '^  required window at column [0-9]+, row [0-9]+ was not checked$$' $(SENSOR_READY_DRC_OUT)/bad.log
	grep -E '^FAIL drc_windows 1 problem' $(SENSOR_READY_DRC_OUT)/bad.log

# The rebuilt 1.3 database is the released one: its GDS and netlist have the SHA-256 of the release run
.PHONY: check-release-1.3
check-release-1.3: $(SENSOR_READY_FINAL).gds $(SENSOR_READY_FINAL).v
	sha256sum -c signoff/release-1.3.sha256

# Routed picture of the fix, drawn over the dimmed wiring of its window (eco/sensor_ready/checks.mk)
sensor-ready-picture: sensor-ready-fix-picture

endif
