# Release 1.2: spare-cell islands for metal-only changes, an ECO on the released 1.1 layout
#
# The 1.0 and 1.1 builds stay as they are. This include reads the 1.1 final database by its path,
# adds the spare islands and routes their tie nets and clock branches. Results go to
# build/flexen_dba_spare. The function is release 1.1's, so the reference is 1.1's patched RTL.

SPARE = $(DESIGN)_spare
SPARE_BUILD ?= build/$(SPARE)
SPARE_SIGNOFF_CONFIG = signoff/$(SPARE).toml
SPARE_SIGNOFF_OUT = build/signoff/$(SPARE)
SPARE_BASE_DB = $(NSR_FINAL).odb
SPARE_ECO = $(SPARE_BUILD)/eco/$(DESIGN)
SPARE_FINAL ?= $(SPARE_BUILD)/final/$(DESIGN)
SPARE_VIEWS = $(SPARE_BUILD)/views
SPARE_LIST ?= $(SPARE_VIEWS)/spare_cells.csv

ifneq ($(BUILD),$(NSR_BUILD))

.PHONY: spare-eco spare-final spare-gds spare-views spare-list spare-equiv spare-checks spare-check-route \
    spare-signoff spare-picture check-release-1.1 check-release-1.2

include eco/spare/checks.mk

# ECO stage on the released 1.1 database
SPARE_ECO_INPUTS = $(SPARE_BASE_DB) $(FLOW_TREE_COMMON) $(FLOW_SCRIPTS)/spare_eco.tcl $(FLOW_SCRIPTS)/spare_check.tcl

spare-eco: $(SPARE_ECO).odb

$(SPARE_BUILD)/eco/inputs.sha256: $(SPARE_ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SPARE_ECO_INPUTS); echo "$(PNR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_ECO).odb: $(SPARE_BUILD)/eco/inputs.sha256
	@echo "layout stage spare eco"
	@start=$$(date +%s); \
	FLOW_STAGE_DIR=$(abspath $(SPARE_BUILD))/eco SPARE_BASE_DB=$(abspath $(SPARE_BASE_DB)) \
	    $(PNR) $(FLOW_SCRIPTS)/spare_eco.tcl > $(SPARE_BUILD)/eco/eco.log 2>&1 \
	    || { tail -20 $(SPARE_BUILD)/eco/eco.log; rm -f $@; exit 1; }; \
	echo "layout stage spare eco: $$(( $$(date +%s) - start )) s"
	@grep -E '^Spare(:| plan| route)' $(SPARE_BUILD)/eco/eco.log
	FLOW_STAGE_DIR=$(abspath $(SPARE_BUILD))/eco $(PNR) $(FLOW_SCRIPTS)/spare_check.tcl > $(SPARE_BUILD)/eco/check.log 2>&1 \
	    || { tail -20 $(SPARE_BUILD)/eco/check.log; rm -f $@; exit 1; }
	@grep -E '^(Spare check|worst slack)' $(SPARE_BUILD)/eco/check.log
	@test -s $@

$(SPARE_ECO).v $(SPARE_ECO).def: $(SPARE_ECO).odb ;

# Final database, GDS and hand-off views, with the flow's own scripts on the ECO's folder
spare-final: $(SPARE_FINAL).odb

$(SPARE_FINAL).odb: $(SPARE_ECO).odb $(FLOW_DIR)/final.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(abspath $(SPARE_BUILD)) FLOW_STAGE_DIR=$(abspath $(SPARE_BUILD))/final \
	    $(PNR) $(FLOW_DIR)/final.tcl > $(SPARE_BUILD)/final/final.log 2>&1 \
	    || { tail -20 $(SPARE_BUILD)/final/final.log; rm -f $@; exit 1; }
	@test -s $@

$(SPARE_FINAL).def $(SPARE_FINAL).v: $(SPARE_FINAL).odb ;

spare-gds: $(SPARE_FINAL).gds

$(SPARE_FINAL).gds: $(SPARE_FINAL).def $(FLOW_DIR)/merge_gds.py
	$(GDS_TOOL) -r $(FLOW_DIR)/merge_gds.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd def_file=$(abspath $(SPARE_FINAL).def) -rd out=$(abspath $@) \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_SRAM_LEFS) $(FLOW_SENSOR_LEF)" \
	    -rd gds="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(wildcard $(FLOW_ROOT)/views/*.gds)" \
	    > $(SPARE_BUILD)/final/gds.log 2>&1 || { tail -20 $(SPARE_BUILD)/final/gds.log; exit 1; }

# Hand-off views, one session each as for 1.0, and the spare list
SPARE_VIEW_FILES = $(SPARE_VIEWS)/$(DESIGN).lef $(foreach suffix,ss tt ff,$(SPARE_VIEWS)/$(DESIGN)_$(suffix).lib) \
    $(foreach rc,max typical min,$(SPARE_VIEWS)/$(DESIGN)_$(rc).spef) $(SPARE_VIEWS)/$(DESIGN).v $(SPARE_VIEWS)/$(DESIGN).gds \
    $(SPARE_VIEWS)/scan_chains.txt $(SPARE_LIST)

define spare_view
$(addprefix $(SPARE_VIEWS)/,$(2)) &: $(SPARE_FINAL).odb $(FLOW_COMMON) $(FLOW_DIR)/views.tcl $(3)
	@mkdir -p $(SPARE_VIEWS)/work
	@rm -f $(addprefix $(SPARE_VIEWS)/,$(2))
	FLOW_BUILD=$(abspath $(SPARE_BUILD)) FLOW_STAGE_DIR=$(abspath $(SPARE_VIEWS))/work FLOW_VIEW_DIR=$(abspath $(SPARE_VIEWS)) \
	FLOW_VIEW=$(1) FLOW_CORNERS=$(if $(filter abstract,$(1)),,$(1)) \
	    $(PNR) $(FLOW_DIR)/views.tcl > $(SPARE_VIEWS)/work/$(1).log 2>&1 \
	    || { tail -20 $(SPARE_VIEWS)/work/$(1).log; rm -f $(addprefix $(SPARE_VIEWS)/,$(2)); exit 1; }
	@for view in $(addprefix $(SPARE_VIEWS)/,$(2)); do \
	    test -s $$$$view || { echo "$$$$view was not written"; rm -f $(addprefix $(SPARE_VIEWS)/,$(2)); exit 1; }; \
	done
endef
$(eval $(call spare_view,abstract,$(DESIGN).lef))
$(eval $(call spare_view,slow,$(DESIGN)_ss.lib $(DESIGN)_max.spef,$(FLOW_SDC) $(FLOW_SENSOR_LIB_SLOW)))
$(eval $(call spare_view,typical,$(DESIGN)_tt.lib $(DESIGN)_typical.spef,$(FLOW_SDC) $(FLOW_SENSOR_LIB_TYPICAL)))
$(eval $(call spare_view,fast,$(DESIGN)_ff.lib $(DESIGN)_min.spef,$(FLOW_SDC) $(FLOW_SENSOR_LIB_FAST)))

$(SPARE_VIEWS)/$(DESIGN).v: $(SPARE_FINAL).v
$(SPARE_VIEWS)/$(DESIGN).gds: $(SPARE_FINAL).gds
$(SPARE_VIEWS)/scan_chains.txt: $(NSR_CHAINS)
$(SPARE_VIEWS)/$(DESIGN).v $(SPARE_VIEWS)/$(DESIGN).gds $(SPARE_VIEWS)/scan_chains.txt:
	@mkdir -p $(@D)
	cp $< $@

spare-list: $(SPARE_LIST)

$(SPARE_LIST): $(SPARE_FINAL).odb $(FLOW_COMMON) $(FLOW_DIR)/spare_list.tcl
	@mkdir -p $(SPARE_VIEWS)/work
	FLOW_BUILD=$(abspath $(SPARE_BUILD)) FLOW_STAGE_DIR=$(abspath $(SPARE_VIEWS))/work \
	FLOW_VIEW_DIR=$(abspath $(SPARE_VIEWS)) \
	    $(PNR) $(FLOW_DIR)/spare_list.tcl > $(SPARE_VIEWS)/work/spare_list.log 2>&1 \
	    || { tail -20 $(SPARE_VIEWS)/work/spare_list.log; rm -f $@; exit 1; }
	@test -s $@

spare-views: $(SPARE_VIEW_FILES)

# README picture: the 1.2 final layout in the floorplan style, with the spares picked out
spare-picture: $(SPARE_FINAL).def
	FLOW_PICTURE_HIGHLIGHT='spare_*' $(MAKE) picture FLOW_PICTURE_STAGE=final FLOW_PICTURE_STYLE=floorplan \
	    FLOW_PICTURE_DEF=$(SPARE_FINAL).def FLOW_PICTURE=$(FLOW_ROOT)/doc/$(DESIGN).png

# Proof of the routed netlist against the 1.1 RTL, in a folder apart from the 1.1 proof. It follows
# the 1.1 proof, since both sub-makes check the reference synthesis's stamp.
spare-equiv: $(SPARE_ECO).v $(NSR_SRC)/design.json | nsr-equiv
	$(NSR_MAKE) equiv EQUIV_NETLIST=$(abspath $(SPARE_ECO).v) EQUIV_DIR=$(NSR_BUILD)/equiv/$(SPARE)

# Router violations of the ECO stage
spare-check-route: $(SPARE_ECO).odb
	tclsh checks/route_clean.tcl $(SPARE_BUILD)/eco/check.log $(SPARE_BUILD)/eco/check_drc.rpt signoff/pending

# The rebuilt 1.1 database is the released one
check-release-1.1: $(NSR_FINAL).gds $(NSR_FINAL).v
	sha256sum -c signoff/release-1.1.sha256

# Own checks on the ECO's final database
# The skew check reads each release with its own sign-off run's parasitics, one corner a session,
# so the 1.1 baseline is read again here the same way at each corner, since sign-off's clock skew
# is the largest over the three.
SPARE_CHECK_DIR = $(SPARE_BUILD)/checks

spare-checks: $(SPARE_FINAL).odb $(SPARE_FINAL).v $(SPARE_LIST) $(NSR_CHAINS)
	$(MAKE) check-scan SCAN_DIR=$(SPARE_CHECK_DIR)/scan_shift SCAN_NETLIST=$(SPARE_FINAL).v SCAN_CHAIN_LIST=$(NSR_CHAINS) \
	    SCAN_SPARE_LIST=$(SPARE_LIST)
	$(MAKE) check-scan-spare-bad
	$(MAKE) check-spares
	$(MAKE) check-spares-bad
	tclsh checks/slvt_share.tcl $(SPARE_FINAL).def
	for corner in slow:SS typical:TT fast:FF; do \
	    $(MAKE) check-clocks CLOCK_CHECK_BUILD=$(NSR_BUILD) CLOCK_CHECK_SIGNOFF=$(NSR_SIGNOFF_OUT) \
	        CLOCK_CHECK_CORNER=$${corner%:*} CLOCK_CHECK_SIGNOFF_CORNER=$${corner#*:} \
	        CLOCK_CHECK_DIR=$(SPARE_CHECK_DIR)/skew_1.1_$${corner%:*} CLOCK_CHECK_WORK=$(SPARE_CHECK_DIR) || exit 1; \
	    $(MAKE) check-clocks CLOCK_CHECK_BUILD=$(SPARE_BUILD) CLOCK_CHECK_SIGNOFF=$(SPARE_SIGNOFF_OUT) \
	        CLOCK_CHECK_CORNER=$${corner%:*} CLOCK_CHECK_SIGNOFF_CORNER=$${corner#*:} \
	        CLOCK_CHECK_DIR=$(SPARE_CHECK_DIR)/skew_$${corner%:*} CLOCK_CHECK_WORK=$(SPARE_CHECK_DIR) \
	        CLOCK_CHECK_BASELINE=$(SPARE_CHECK_DIR)/skew_1.1_$${corner%:*}/clock_skew.txt || exit 1; \
	done
	tclsh checks/sensor_ir.tcl $(SPARE_SIGNOFF_OUT)/ir $(IR_SUPPLY_V)
	$(MAKE) spare-check-route
	FLOW_STAGE_DIR=$(abspath $(SPARE_CHECK_DIR)) FLOW_CHECK_DB=$(abspath $(SPARE_FINAL)).odb \
	FLOW_CHECK_SPARE_LIST=$(abspath $(SPARE_LIST)) \
	    $(PNR) $(FLOW_DIR)/checks/check_floorplan.tcl > $(SPARE_BUILD)/final/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|CHECK)' $(SPARE_BUILD)/final/check_floorplan.log; \
	    grep -q '^CHECK PASSED' $(SPARE_BUILD)/final/check_floorplan.log && test $$status -eq 0
	@# Without the spare list the floorplan check must fail on the 88 unchained spare flops
	FLOW_STAGE_DIR=$(abspath $(SPARE_CHECK_DIR)) FLOW_CHECK_DB=$(abspath $(SPARE_FINAL)).odb \
	    $(PNR) $(FLOW_DIR)/checks/check_floorplan.tcl > $(SPARE_BUILD)/final/check_floorplan_no_list.log 2>&1; \
	    grep '^FAIL scan_chains' $(SPARE_BUILD)/final/check_floorplan_no_list.log && \
	    grep -q '^CHECK FAILED' $(SPARE_BUILD)/final/check_floorplan_no_list.log

# The rebuilt 1.2 database is the released one, for the release that builds on it
check-release-1.2: $(SPARE_FINAL).gds $(SPARE_FINAL).v
	sha256sum -c signoff/release-1.2.sha256

# Sign-off of the spares: four-state reset on the ECO netlist, the sign-off run, the own checks
spare-signoff: $(SPARE_FINAL).odb $(SPARE_FINAL).gds spare-views
	$(NSR_MAKE) reset-sim RESET_NETLIST=$(abspath $(SPARE_FINAL).v) RESET_DIR=$(SPARE_BUILD)/reset_sim/$(DESIGN)
	signoff run $(SPARE_SIGNOFF_CONFIG)
	$(MAKE) spare-checks

endif
