# Layout stages: floorplan, place, cts, route, eco, final
#
# The router command comes from PNR (tools/tools.mk) and runs a stage script as
# "$(PNR) script.tcl". A stage is redone only when the checksum of its inputs changes.

FLOW_ROOT := $(patsubst %/flow/flow.mk,%,$(abspath $(lastword $(MAKEFILE_LIST))))

FLOW_BLOCK ?= flexen_dba
FLOW_BUILD ?= build/$(FLOW_BLOCK)
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/synth.v
FLOW_SDC ?= constraints/$(FLOW_BLOCK).func.sdc
FLOW_SHIFT_SDC ?= constraints/$(FLOW_BLOCK).shift.sdc
FLOW_SENSOR_LEF ?= views/pvt_sensor.lef
FLOW_SENSOR_LIB_SLOW ?= views/pvt_sensor_ss.lib
FLOW_SENSOR_LIB_TYPICAL ?= views/pvt_sensor_tt.lib
FLOW_SENSOR_LIB_FAST ?= views/pvt_sensor_ff.lib
FLOW_THREADS ?= $(THREADS)
FLOW_ECO_DIR ?= eco/$(FLOW_BLOCK)/layout
FLOW_SRAM_LEFS = $(foreach master,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
FLOW_CELL_AREA ?= 0
FLOW_CHECK_STAGE ?= place
PICTURE_TOOL ?= openroad -gui -no_init -no_splash -no_settings -exit
GDS_TOOL ?= klayout -zz

export FLOW_HOME
export FLOW_DIR := $(FLOW_ROOT)/flow
export FLOW_BLOCK
export FLOW_BUILD := $(abspath $(FLOW_BUILD))
export FLOW_NETLIST := $(abspath $(FLOW_NETLIST))
export FLOW_SDC := $(if $(FLOW_SDC),$(abspath $(FLOW_SDC)))
export FLOW_SHIFT_SDC := $(if $(FLOW_SHIFT_SDC),$(abspath $(FLOW_SHIFT_SDC)))
export FLOW_SENSOR_LEF := $(abspath $(FLOW_SENSOR_LEF))
export FLOW_SENSOR_LIB_SLOW := $(abspath $(FLOW_SENSOR_LIB_SLOW))
export FLOW_SENSOR_LIB_TYPICAL := $(abspath $(FLOW_SENSOR_LIB_TYPICAL))
export FLOW_SENSOR_LIB_FAST := $(abspath $(FLOW_SENSOR_LIB_FAST))
export FLOW_THREADS
export FLOW_ECO_DIR := $(abspath $(FLOW_ECO_DIR))
export FLOW_CELL_AREA

FLOW_SCRIPTS := $(FLOW_DIR)/$(FLOW_BLOCK)
FLOW_COMMON := $(FLOW_DIR)/setup.tcl $(FLOW_SCRIPTS)/config.tcl $(FLOW_DIR)/flow.mk
# Behind the trees the shift constraints are timed too
FLOW_TREE_COMMON := $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC)

# Inputs of each stage
floorplan_inputs := $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SENSOR_LEF) $(FLOW_COMMON) \
    $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/pins.tcl \
    $(FLOW_SCRIPTS)/south_pin_order.txt $(FLOW_DIR)/scan_swap.tcl
place_inputs := $(FLOW_BUILD)/floorplan/$(FLOW_BLOCK).odb $(FLOW_COMMON) $(FLOW_SDC) \
    $(FLOW_SCRIPTS)/place.tcl $(FLOW_DIR)/scan_stitch.tcl
cts_inputs := $(FLOW_BUILD)/place/$(FLOW_BLOCK).odb $(FLOW_TREE_COMMON) $(FLOW_SCRIPTS)/clock.tcl $(FLOW_DIR)/clock_trim.tcl
route_inputs := $(FLOW_BUILD)/cts/$(FLOW_BLOCK).odb $(FLOW_TREE_COMMON) $(FLOW_SCRIPTS)/route.tcl $(FLOW_DIR)/clock_trim.tcl
eco_inputs := $(FLOW_BUILD)/route/$(FLOW_BLOCK).odb $(FLOW_TREE_COMMON) $(FLOW_SCRIPTS)/eco.tcl \
    $(sort $(wildcard $(FLOW_ECO_DIR)/*.tcl))
final_inputs := $(FLOW_BUILD)/eco/$(FLOW_BLOCK).odb $(FLOW_TREE_COMMON) $(FLOW_DIR)/final.tcl

floorplan_script := $(FLOW_SCRIPTS)/floorplan.tcl
place_script := $(FLOW_SCRIPTS)/place.tcl
cts_script := $(FLOW_SCRIPTS)/clock.tcl
route_script := $(FLOW_SCRIPTS)/route.tcl
eco_script := $(FLOW_SCRIPTS)/eco.tcl
final_script := $(FLOW_DIR)/final.tcl

FLOW_STAGES := floorplan place cts route eco final

# The checksum file is rewritten only when it changes, so its date moves only then.
define flow_stage
$(FLOW_BUILD)/$(1)/inputs.sha256: $$($(1)_inputs) flow-force
	@mkdir -p $$(@D)
	@{ sha256sum $$($(1)_inputs); echo "$(PNR) $(FLOW_CELL_AREA) $(FLOW_SENSOR_LIB_SLOW) $(FLOW_SENSOR_LIB_FAST)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/$(FLOW_BLOCK).odb: $(FLOW_BUILD)/$(1)/inputs.sha256
	$$(if $$(PNR),,$$(error PNR is not set; tools/tools.mk defines it))
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	FLOW_STAGE_DIR=$(FLOW_BUILD)/$(1) $(PNR) $$($(1)_script) > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(1)/$(1).log; rm -f $$@; exit 1; }; \
	echo "layout stage $(1): $$$$(( $$$$(date +%s) - start )) s"
	@test -s $$@

.PHONY: $(1)
$(1): $(FLOW_BUILD)/$(1)/$(FLOW_BLOCK).odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# GDS: the kit's cells and the project's own macro layouts merged into the routed DEF
FLOW_GDS := $(FLOW_BUILD)/final/$(FLOW_BLOCK).gds
$(FLOW_GDS): $(FLOW_BUILD)/final/$(FLOW_BLOCK).odb $(FLOW_DIR)/merge_gds.py
	$(GDS_TOOL) -r $(FLOW_DIR)/merge_gds.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd def_file=$(FLOW_BUILD)/final/$(FLOW_BLOCK).def -rd out=$@ \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_SRAM_LEFS) $(FLOW_SENSOR_LEF)" \
	    -rd gds="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(wildcard $(FLOW_ROOT)/views/*.gds)" \
	    > $(FLOW_BUILD)/final/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/final/gds.log; exit 1; }

.PHONY: gds
gds: $(FLOW_GDS)

# Hand-off views from the final database: the abstract; for each corner, in a session of its own, the
# parasitics of its RC corner and the timing model; the netlist, both constraint files and the GDS
FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_FINAL := $(FLOW_BUILD)/final/$(FLOW_BLOCK)
FLOW_VIEW_INPUTS := $(FLOW_FINAL).odb $(FLOW_COMMON) $(FLOW_DIR)/views.tcl
FLOW_VIEW_COPIES := $(addprefix $(FLOW_VIEWS)/$(FLOW_BLOCK),.v .gds) \
    $(addprefix $(FLOW_VIEWS)/,$(notdir $(FLOW_SDC) $(FLOW_SHIFT_SDC)))
FLOW_VIEW_FILES := $(FLOW_VIEWS)/$(FLOW_BLOCK).lef $(foreach suffix,ss tt ff,$(FLOW_VIEWS)/$(FLOW_BLOCK)_$(suffix).lib) \
    $(foreach rc,max typical min,$(FLOW_VIEWS)/$(FLOW_BLOCK)_$(rc).spef) $(FLOW_VIEW_COPIES)

# A view step fails, and leaves none of its files, when the session fails or writes an empty file.
define flow_view
$(addprefix $(FLOW_VIEWS)/,$(2)) &: $(FLOW_VIEW_INPUTS) $(3)
	@mkdir -p $(FLOW_VIEWS)/work
	@rm -f $(addprefix $(FLOW_VIEWS)/,$(2))
	FLOW_STAGE_DIR=$(FLOW_VIEWS)/work FLOW_VIEW_DIR=$(FLOW_VIEWS) FLOW_VIEW=$(1) FLOW_CORNERS=$(if $(filter abstract,$(1)),,$(1)) \
	    $(PNR) $(FLOW_DIR)/views.tcl > $(FLOW_VIEWS)/work/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_VIEWS)/work/$(1).log; rm -f $(addprefix $(FLOW_VIEWS)/,$(2)); exit 1; }
	@for view in $(addprefix $(FLOW_VIEWS)/,$(2)); do \
	    test -s $$$$view || { echo "$$$$view was not written"; rm -f $(addprefix $(FLOW_VIEWS)/,$(2)); exit 1; }; \
	done
endef
$(eval $(call flow_view,abstract,$(FLOW_BLOCK).lef))
$(eval $(call flow_view,slow,$(FLOW_BLOCK)_ss.lib $(FLOW_BLOCK)_max.spef,$(FLOW_SDC) $(FLOW_SENSOR_LIB_SLOW)))
$(eval $(call flow_view,typical,$(FLOW_BLOCK)_tt.lib $(FLOW_BLOCK)_typical.spef,$(FLOW_SDC) $(FLOW_SENSOR_LIB_TYPICAL)))
$(eval $(call flow_view,fast,$(FLOW_BLOCK)_ff.lib $(FLOW_BLOCK)_min.spef,$(FLOW_SDC) $(FLOW_SENSOR_LIB_FAST)))

$(FLOW_FINAL).v: $(FLOW_FINAL).odb ;
$(FLOW_VIEWS)/$(FLOW_BLOCK).v: $(FLOW_FINAL).v
$(FLOW_VIEWS)/$(FLOW_BLOCK).gds: $(FLOW_GDS)
$(FLOW_VIEWS)/$(notdir $(FLOW_SDC)): $(FLOW_SDC)
$(FLOW_VIEWS)/$(notdir $(FLOW_SHIFT_SDC)): $(FLOW_SHIFT_SDC)
$(FLOW_VIEW_COPIES):
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(FLOW_VIEW_FILES)

# Picture of a stage
# The routed style shows every layer but the supplies. The floorplan style hides the wires and
# shows macros, the sensor keep-out, the placed cells and the pins.
FLOW_PICTURE_STAGE ?= place
FLOW_PICTURE_STYLE ?= routed
FLOW_PICTURE_DEF ?= $(FLOW_BUILD)/$(FLOW_PICTURE_STAGE)/$(FLOW_BLOCK).def
FLOW_PICTURE ?= $(FLOW_BUILD)/$(FLOW_PICTURE_STAGE)/$(FLOW_BLOCK).png
$(FLOW_BUILD)/$(FLOW_PICTURE_STAGE)/$(FLOW_BLOCK).def: $(FLOW_BUILD)/$(FLOW_PICTURE_STAGE)/$(FLOW_BLOCK).odb ;

.PHONY: picture
picture: $(FLOW_PICTURE_DEF)
	@mkdir -p $(FLOW_BUILD)/picture
	FLOW_STAGE_DIR=$(FLOW_BUILD)/picture FLOW_PICTURE_DEF=$(abspath $(FLOW_PICTURE_DEF)) \
	FLOW_PICTURE_STYLE=$(FLOW_PICTURE_STYLE) FLOW_PICTURE=$(abspath $(FLOW_PICTURE)) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) $(FLOW_DIR)/picture.tcl > $(FLOW_BUILD)/picture/$(FLOW_PICTURE_STYLE).log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/picture/$(FLOW_PICTURE_STYLE).log; exit 1; }
	@test -s $(FLOW_PICTURE)

# README picture: the final layout in the floorplan style
.PHONY: doc-picture
doc-picture:
	$(MAKE) picture FLOW_PICTURE_STAGE=final FLOW_PICTURE_STYLE=floorplan FLOW_PICTURE=$(FLOW_ROOT)/doc/$(FLOW_BLOCK).png

# Floorplan and scan targets on a placed or later database
.PHONY: check-floorplan
check-floorplan: $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/$(FLOW_BLOCK).odb
	$(if $(PNR),,$(error PNR is not set; tools/tools.mk defines it))
	FLOW_STAGE_DIR=$(FLOW_BUILD)/check FLOW_CHECK_DB=$< \
	    $(PNR) $(FLOW_DIR)/checks/check_floorplan.tcl > $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|CHECK)' $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/check_floorplan.log; \
	    grep -q '^CHECK PASSED' $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/check_floorplan.log && test $$status -eq 0

# Floorplan check on a wrong setting. A copy of the flow's scripts has one line of one settings file
# changed (FLOW_BAD_FILE, FLOW_BAD_FROM, FLOW_BAD_TO). The check reads that copy with the stage's own
# database, or with one that FLOW_BAD_STAGES lay out from the copy, at FLOW_BAD_CELL_AREA if set. It
# must fail, each item of FLOW_BAD_ITEMS must fail, and a failing line must hold FLOW_BAD_TEXT.
FLOW_BAD_NAME ?= setting
FLOW_BAD_DIR = $(FLOW_BUILD)/check_bad/$(FLOW_BAD_NAME)
FLOW_BAD_STAGES ?=
FLOW_BAD_CELL_AREA ?= 0
FLOW_BAD_DB = $(if $(FLOW_BAD_STAGES),$(FLOW_BAD_DIR)/$(lastword $(FLOW_BAD_STAGES)),$(FLOW_BUILD)/$(FLOW_CHECK_STAGE))/$(FLOW_BLOCK).odb

.PHONY: check-floorplan-bad
check-floorplan-bad: $(if $(FLOW_BAD_STAGES),$(FLOW_NETLIST) $(FLOW_SDC),$(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/$(FLOW_BLOCK).odb)
	$(if $(PNR),,$(error PNR is not set; tools/tools.mk defines it))
	rm -rf $(FLOW_BAD_DIR)
	mkdir -p $(FLOW_BAD_DIR)/check
	cp -r $(FLOW_DIR) $(FLOW_BAD_DIR)/flow
	FROM='$(FLOW_BAD_FROM)' TO='$(FLOW_BAD_TO)' perl -i -pe '$$_ = "$$ENV{TO}\n" if $$_ eq "$$ENV{FROM}\n"' \
	    $(FLOW_BAD_DIR)/flow/$(FLOW_BAD_FILE)
	test "$$(diff $(FLOW_DIR)/$(FLOW_BAD_FILE) $(FLOW_BAD_DIR)/flow/$(FLOW_BAD_FILE) | grep -c '^[<>]')" -eq 2
	@for stage in $(FLOW_BAD_STAGES); do \
	    echo "layout stage $$stage from the changed settings"; \
	    mkdir -p $(FLOW_BAD_DIR)/$$stage; \
	    FLOW_DIR=$(abspath $(FLOW_BAD_DIR))/flow FLOW_BUILD=$(abspath $(FLOW_BAD_DIR)) FLOW_STAGE_DIR=$(abspath $(FLOW_BAD_DIR))/$$stage \
	    FLOW_CELL_AREA=$(FLOW_BAD_CELL_AREA) $(PNR) $(FLOW_BAD_DIR)/flow/$(FLOW_BLOCK)/$$stage.tcl > $(FLOW_BAD_DIR)/$$stage/$$stage.log 2>&1 \
	        || { tail -20 $(FLOW_BAD_DIR)/$$stage/$$stage.log; exit 1; }; \
	done
	FLOW_DIR=$(abspath $(FLOW_BAD_DIR))/flow FLOW_STAGE_DIR=$(abspath $(FLOW_BAD_DIR))/check FLOW_CHECK_DB=$(abspath $(FLOW_BAD_DB)) \
	    $(PNR) $(FLOW_DIR)/checks/check_floorplan.tcl > $(FLOW_BAD_DIR)/check_floorplan.log 2>&1; \
	    echo $$? > $(FLOW_BAD_DIR)/check_floorplan.status
	grep -E '^(FAIL|CHECK)' $(FLOW_BAD_DIR)/check_floorplan.log || tail -5 $(FLOW_BAD_DIR)/check_floorplan.log
	test "$$(cat $(FLOW_BAD_DIR)/check_floorplan.status)" -eq 1
	grep -q '^CHECK FAILED: [0-9]* of ' $(FLOW_BAD_DIR)/check_floorplan.log
	for item in $(FLOW_BAD_ITEMS); do \
	    grep -q "^FAIL $$item " $(FLOW_BAD_DIR)/check_floorplan.log || { echo "$$item did not fail"; exit 1; }; \
	done
	grep '^FAIL ' $(FLOW_BAD_DIR)/check_floorplan.log | grep -qF -- '$(FLOW_BAD_TEXT)'
	@echo "check-floorplan-bad: the floorplan check fails with $(FLOW_BAD_TO) in $(FLOW_BAD_FILE)"

.PHONY: flow-force
flow-force:
