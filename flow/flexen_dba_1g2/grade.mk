# Release 1.4: the 1.2 GHz grade of flexen_dba, flexen_dba_1g2
#
# The function of release 1.3 at clk 833 ps and axi_clk 1,666 ps, laid out anew in the outline and
# with the pins and M9 supply pins of 1.3. The sources are a copy of the frozen ones with the 1.1 and
# 1.3 specification patches, the corrections patch, the map-bound patch (and the grade's own RTL
# patch, where there is one). A sub-make builds the grade in build/flexen_dba_1g2 with the block's synthesis and layout
# rules, the grade's constraints and the layout scripts in flow/flexen_dba_1g2. The 1.0 to 1.3 builds
# are not touched. Another level laid out with this flow names itself in GRADE and sets the settings
# below that differ (flow/flexen_dba_1g1/1g1.mk).

GRADE ?= $(DESIGN)_1g2
GRADE_DIR = flow/$(GRADE)
GRADE_BUILD ?= build/$(GRADE)
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_RTL_LIST = $(GRADE_SRC)/rtl/files.f
GRADE_SIGNOFF_CONFIG = signoff/$(GRADE).toml
GRADE_SIGNOFF_OUT = build/signoff/$(GRADE)
# RTL patch of the grade's own, applied after the 1.3 patches where it exists
GRADE_RTL_PATCH = $(wildcard $(GRADE_DIR)/rtl.patch)

# Constraints of each mode: the grade's mission file or the block's shift file, then the 1.3 crossing
GRADE_FUNC_SDC = $(GRADE_BUILD)/constraints/$(DESIGN).func.sdc
GRADE_SHIFT_SDC = $(GRADE_BUILD)/constraints/$(DESIGN).shift.sdc
GRADE_SDC_PARTS_FUNC ?= constraints/$(GRADE).func.sdc constraints/$(DESIGN).sensor_ready.sdc
GRADE_SDC_PARTS_SHIFT ?= constraints/$(DESIGN).shift.sdc constraints/$(DESIGN).sensor_ready.sdc

GRADE_FINAL = $(GRADE_BUILD)/final/$(GRADE)
GRADE_VIEWS = $(GRADE_BUILD)/views
GRADE_VIEW_SOURCE = $(GRADE_BUILD)/view_source
GRADE_LIST = $(GRADE_VIEWS)/spare_cells.csv
GRADE_CHAINS = $(GRADE_BUILD)/place/scan_chains.txt
GRADE_VIEW_ENV = FLOW_BLOCK=$(DESIGN) FLOW_BUILD=$(abspath $(GRADE_VIEW_SOURCE)) FLOW_SDC=$(abspath $(GRADE_FUNC_SDC)) \
    FLOW_SHIFT_SDC=$(abspath $(GRADE_SHIFT_SDC))
GRADE_VIEW_FILES = $(GRADE_VIEWS)/$(DESIGN).lef $(foreach suffix,ss tt ff,$(GRADE_VIEWS)/$(DESIGN)_$(suffix).lib) \
    $(foreach rc,max typical min,$(GRADE_VIEWS)/$(DESIGN)_$(rc).spef) $(GRADE_VIEWS)/$(DESIGN).v \
    $(GRADE_VIEWS)/$(DESIGN).gds $(GRADE_VIEWS)/$(DESIGN).func.sdc $(GRADE_VIEWS)/$(DESIGN).shift.sdc \
    $(GRADE_VIEWS)/scan_chains.txt $(GRADE_LIST)

GRADE_SYNTH_NETLIST = $(GRADE_BUILD)/synth/synth.v

# Key prefix of the routed stage's misses in signoff/pending
GRADE_ROUTE_CLEAN_PREFIX ?=

# The block's flow exports its settings, so the sub-make names each of them that differs
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) FLOW_BLOCK=$(GRADE) FLOW_BUILD=$(GRADE_BUILD) RTL_LIST=$(GRADE_RTL_LIST) \
    FLOW_NETLIST=$(GRADE_SYNTH_NETLIST) FLOW_ECO_DIR=$(GRADE_DIR)/eco \
    FUNC_SDC=$(GRADE_FUNC_SDC) FLOW_SDC=$(GRADE_FUNC_SDC) FLOW_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
    SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) ROUTE_CLEAN_PREFIX=$(GRADE_ROUTE_CLEAN_PREFIX)

ifneq ($(BUILD),$(GRADE_BUILD))

.PHONY: grade-src grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade-final grade-gds

# Patched sources: the 1.1 and 1.3 patches, the corrections, the map-bound mends and their own mends, and the
# grade's own, on a copy of the frozen sources
GRADE_SRC_INPUTS = $(NSR_DIR)/spec.patch $(SENSOR_READY_DIR)/spec.patch $(CORRECTIONS_PATCH) $(MAP_BOUND_PATCH) $(MAP_MENDS_PATCH) $(GRADE_RTL_PATCH) \
    design.json $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv) $(GRADE_DIR)/design_json.py

grade-src: $(GRADE_SRC)/design.json

$(GRADE_SRC)/inputs.sha: FORCE
	$(call stamp,$(GRADE_SRC),$(GRADE_SRC_INPUTS))

$(GRADE_SRC)/design.json: $(GRADE_SRC)/inputs.sha
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/design.json $(GRADE_SRC)/design.1.3.json
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb design.json $(GRADE_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $(NSR_DIR)/spec.patch
	patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $(SENSOR_READY_DIR)/spec.patch
	patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $(CORRECTIONS_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $(MAP_BOUND_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $(MAP_MENDS_PATCH)
	$(if $(GRADE_RTL_PATCH),patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $(GRADE_RTL_PATCH))
	@if find $(GRADE_SRC) -name '*.rej' | grep -q .; then echo "a patch did not apply"; exit 1; fi
	mv $(GRADE_SRC)/design.json $(GRADE_SRC)/design.1.3.json
	sed -i -e 's@^rtl/@$(GRADE_SRC)/rtl/@' $(GRADE_RTL_LIST)
	sed -i -e 's@"rtl/@"$(GRADE_SRC)/rtl/@' -e 's@"tb/@"$(GRADE_SRC)/tb/@' $(GRADE_SRC)/design.1.3.json
	python3 $(GRADE_DIR)/design_json.py $(GRADE_SRC)/design.1.3.json $@

$(GRADE_FUNC_SDC): $(GRADE_SDC_PARTS_FUNC)
$(GRADE_SHIFT_SDC): $(GRADE_SDC_PARTS_SHIFT)
$(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC):
	@mkdir -p $(@D)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis at the grade's period, and the layout stages
GRADE_INPUTS = $(GRADE_SRC)/design.json $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)

grade-synth: $(GRADE_INPUTS)
	$(GRADE_MAKE) synth

grade-floorplan grade-place grade-cts grade-route grade-eco grade-final: grade-%: $(GRADE_INPUTS)
	$(GRADE_MAKE) $*

grade-gds: $(GRADE_INPUTS)
	$(GRADE_MAKE) gds

# Early sign-off of the placed design, and the routed netlist proved against the grade's RTL
.PHONY: grade-early grade-route-equiv
grade-early: grade-place
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_BUILD)/place/$(GRADE).def --out $(GRADE_BUILD)/signoff_early

grade-route-equiv: grade-route
	$(GRADE_MAKE) equiv EQUIV_NETLIST=$(abspath $(GRADE_BUILD)/route/$(GRADE).v)

# Floorplan and scan targets on a stage's database (GRADE_CHECK_STAGE), and the routed stage's
# violations and slack against signoff/pending. Spares stand from the route stage on, so a check
# of a later stage names the spare list in FLOW_CHECK_SPARE_LIST.
GRADE_CHECK_STAGE ?= place

.PHONY: grade-check-floorplan grade-check-route
grade-check-floorplan: $(GRADE_INPUTS)
	$(GRADE_MAKE) check-floorplan FLOW_CHECK_STAGE=$(GRADE_CHECK_STAGE)

grade-check-route: $(GRADE_INPUTS)
	$(GRADE_MAKE) check-route

# The rebuilt grade is the released one: its GDS and netlist have the SHA-256 of its release run
.PHONY: check-release-1.4
check-release-1.4: grade-gds
	sha256sum -c signoff/release-1.4.sha256

# Threshold share and leakage at placement, after the clock trees and after routing
.PHONY: grade-stage-power
grade-stage-power: grade-route
	@mkdir -p $(GRADE_BUILD)/stage_power
	@for stage in place cts route; do \
	    FLOW_BLOCK=$(GRADE) FLOW_BUILD=$(abspath $(GRADE_BUILD)) FLOW_STAGE_DIR=$(abspath $(GRADE_BUILD))/stage_power \
	    FLOW_SDC=$(abspath $(GRADE_FUNC_SDC)) FLOW_SHIFT_SDC= GRADE_STAGE=$$stage \
	        $(PNR) $(GRADE_DIR)/stage_power.tcl > $(GRADE_BUILD)/stage_power/$$stage.log 2>&1 \
	        || { tail -5 $(GRADE_BUILD)/stage_power/$$stage.log; exit 1; }; \
	    grep '^Stage ' $(GRADE_BUILD)/stage_power/$$stage.log || exit 1; \
	done

# Layout picture of the final database in the floorplan style (wiring hidden), for the docs
.PHONY: grade-picture
grade-picture: $(GRADE_INPUTS)
	FLOW_PICTURE_HIGHLIGHT='spare_*' $(GRADE_MAKE) picture FLOW_PICTURE_STAGE=final FLOW_PICTURE_STYLE=floorplan \
	    FLOW_PICTURE=$(abspath doc/$(GRADE).png)

# Hand-off views, written in the grade's sub-make
.PHONY: grade-views
grade-views: $(GRADE_INPUTS)
	$(GRADE_MAKE) grade-views

# Abstract against that of release 1.3: the chip places either grade in one slot, so the outline and
# every signal pin's layer and shape must be equal. The check must fail on a copy with one pin moved.
GRADE_LEF_BAD = $(GRADE_VIEWS)/work/pin_moved.lef

.PHONY: grade-check-lef grade-check-lef-bad
grade-check-lef: grade-views
	python3 checks/lef_pins.py views/sensor_ready/$(DESIGN).lef $(GRADE_VIEWS)/$(DESIGN).lef

grade-check-lef-bad: grade-views
	awk '/^  PIN frame_sync$$/ { pin = 1 } pin && /^ +RECT / && !moved { $$2 = $$2 + 0.144; $$4 = $$4 + 0.144; moved = 1 } \
	    { print }' $(GRADE_VIEWS)/$(DESIGN).lef > $(GRADE_LEF_BAD)
	! cmp -s $(GRADE_LEF_BAD) $(GRADE_VIEWS)/$(DESIGN).lef
	! python3 checks/lef_pins.py views/sensor_ready/$(DESIGN).lef $(GRADE_LEF_BAD) > $(GRADE_VIEWS)/work/pin_moved.log 2>&1
	grep -E '^  pin frame_sync: ' $(GRADE_VIEWS)/work/pin_moved.log
	grep -E '^FAIL lef_pins 1 ' $(GRADE_VIEWS)/work/pin_moved.log

# Supply drop of each rail against the level's budget (the grade's is 2.28% on VDD and 1.92% on VSS),
# from sign-off's node voltages. Bad inputs: a VSS node raised just over its budget, and an unparsed line.
GRADE_VDD_LIMIT ?= 2.28
GRADE_VSS_LIMIT ?= 1.92
GRADE_VSS_OVER = $(shell awk 'BEGIN { printf "%.2f", $(GRADE_VSS_LIMIT) + 0.01 }')
GRADE_IR_BAD = $(GRADE_BUILD)/checks/rail_ir_bad

.PHONY: grade-check-rails grade-check-rails-bad
grade-check-rails:
	tclsh checks/rail_ir.tcl $(GRADE_SIGNOFF_OUT)/ir $(IR_SUPPLY_V) $(GRADE_VDD_LIMIT) $(GRADE_VSS_LIMIT)

grade-check-rails-bad:
	rm -rf $(GRADE_IR_BAD)
	mkdir -p $(GRADE_IR_BAD)/high $(GRADE_IR_BAD)/unparsed
	cp $(GRADE_SIGNOFF_OUT)/ir/VDD.voltage.csv $(GRADE_IR_BAD)/high/
	awk -F, -v OFS=, 'NR == 2 { $$6 = sprintf("%.6f", $(IR_SUPPLY_V) * ($(GRADE_VSS_LIMIT) + 0.01) / 100) } { print }' \
	    $(GRADE_SIGNOFF_OUT)/ir/VSS.voltage.csv > $(GRADE_IR_BAD)/high/VSS.voltage.csv
	! tclsh checks/rail_ir.tcl $(GRADE_IR_BAD)/high $(IR_SUPPLY_V) $(GRADE_VDD_LIMIT) $(GRADE_VSS_LIMIT) > $(GRADE_IR_BAD)/high.log
	grep -E '^  VSS over its limit: VSS $(subst .,\.,$(GRADE_VSS_OVER))' $(GRADE_IR_BAD)/high.log
	cp $(GRADE_SIGNOFF_OUT)/ir/VDD.voltage.csv $(GRADE_IR_BAD)/unparsed/
	{ cat $(GRADE_SIGNOFF_OUT)/ir/VSS.voltage.csv; echo 'u_sensor,VSS,M5,1.0,2.0,-'; } > $(GRADE_IR_BAD)/unparsed/VSS.voltage.csv
	! tclsh checks/rail_ir.tcl $(GRADE_IR_BAD)/unparsed $(IR_SUPPLY_V) $(GRADE_VDD_LIMIT) $(GRADE_VSS_LIMIT) > $(GRADE_IR_BAD)/unparsed.log
	grep -E '^FAIL rail_ir unparsed line' $(GRADE_IR_BAD)/unparsed.log

# Own checks on the grade's final database and sign-off run
GRADE_CHECK_DIR = $(GRADE_BUILD)/checks

.PHONY: grade-checks grade-signoff
grade-checks: grade-views
	$(GRADE_MAKE) check-scan SCAN_DIR=$(GRADE_CHECK_DIR)/scan_shift SCAN_NETLIST=$(GRADE_FINAL).v \
	    SCAN_CHAIN_LIST=$(GRADE_CHAINS) SCAN_SPARE_LIST=$(GRADE_LIST)
	tclsh checks/slvt_share.tcl $(GRADE_FINAL).def
	@# The extracted parasitics carry the design's name, so the skew check reads the view copy of the database
	for corner in slow:SS typical:TT fast:FF; do \
	    $(MAKE) check-clocks CLOCK_CHECK_BUILD=$(GRADE_VIEW_SOURCE) CLOCK_CHECK_SIGNOFF=$(GRADE_SIGNOFF_OUT) \
	        FLOW_SDC=$(GRADE_FUNC_SDC) FLOW_SHIFT_SDC=$(GRADE_SHIFT_SDC) \
	        CLOCK_CHECK_CORNER=$${corner%:*} CLOCK_CHECK_SIGNOFF_CORNER=$${corner#*:} \
	        CLOCK_CHECK_DIR=$(GRADE_CHECK_DIR)/skew_$${corner%:*} CLOCK_CHECK_WORK=$(GRADE_CHECK_DIR) || exit 1; \
	done
	tclsh checks/sensor_ir.tcl $(GRADE_SIGNOFF_OUT)/ir $(IR_SUPPLY_V)
	$(MAKE) grade-check-rails grade-check-rails-bad
	$(MAKE) grade-check-lef grade-check-lef-bad
	$(GRADE_MAKE) check-route
	FLOW_CHECK_SPARE_LIST=$(abspath $(GRADE_LIST)) $(GRADE_MAKE) check-floorplan FLOW_CHECK_STAGE=final
	$(MAKE) grade-check-spares grade-check-spares-bad

# A run whose figures move from runs/signoff.csv is recorded with SIGNOFF_RECORD=--record
SIGNOFF_RECORD ?=

# Sign-off of the grade: four-state reset on the final netlist, the directed S8 runs on it and on the
# reference synthesis, the sign-off run, the own checks
grade-signoff: grade-views grade-synth
	$(MAKE) grade-reset-sim GRADE_RESET_NETLIST=$(abspath $(GRADE_FINAL).v)
	$(MAKE) grade-gate-bench GRADE_GATE_NETLIST=$(abspath $(GRADE_FINAL).v)
	$(MAKE) grade-gate-bench-synth
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_RECORD)
	$(MAKE) grade-checks

else

# Inside the grade's sub-make: the stage scripts here source the block's, so the block's scripts
# join each stage's input checksum
GRADE_BLOCK_SCRIPTS = $(FLOW_DIR)/flexen_dba
floorplan_inputs += $(GRADE_BLOCK_SCRIPTS)/config.tcl $(GRADE_BLOCK_SCRIPTS)/floorplan.tcl $(GRADE_BLOCK_SCRIPTS)/pdn.tcl \
    views/sensor_ready/flexen_dba.lef
place_inputs += $(GRADE_BLOCK_SCRIPTS)/config.tcl $(GRADE_BLOCK_SCRIPTS)/place.tcl $(GRADE_DIR)/timing_report.tcl
cts_inputs += $(GRADE_BLOCK_SCRIPTS)/config.tcl $(GRADE_BLOCK_SCRIPTS)/clock.tcl $(GRADE_DIR)/timing_report.tcl
route_inputs += $(GRADE_BLOCK_SCRIPTS)/config.tcl $(GRADE_DIR)/timing_report.tcl $(GRADE_DIR)/spares.tcl
eco_inputs += $(GRADE_BLOCK_SCRIPTS)/config.tcl $(GRADE_BLOCK_SCRIPTS)/eco.tcl
final_inputs += $(GRADE_BLOCK_SCRIPTS)/config.tcl

# The block's checks name a stage's database by the design's name; the grade's carries the grade's
$(foreach stage,$(FLOW_STAGES),$(eval $(FLOW_BUILD)/$(stage)/$(DESIGN).odb: $(FLOW_BUILD)/$(stage)/$(FLOW_BLOCK).odb ;))

$(FLOW_BUILD)/final/$(FLOW_BLOCK).def: $(FLOW_BUILD)/final/$(FLOW_BLOCK).odb ;

# Hand-off views
# They carry the design's name, flexen_dba, as the views of 1.3 do, so that the chip can take either
# grade. The view sessions therefore read the grade's final database under that name, from a folder
# of its own, with the grade's constraints; each timing model is written in a session of its own.
$(GRADE_VIEW_SOURCE)/final/$(DESIGN).odb: $(GRADE_FINAL).odb
	@mkdir -p $(@D)
	cp $< $@

define grade_view
$(addprefix $(GRADE_VIEWS)/,$(2)) &: $(GRADE_VIEW_SOURCE)/final/$(DESIGN).odb $(FLOW_COMMON) $(FLOW_DIR)/views.tcl $(GRADE_FUNC_SDC) $(3)
	@mkdir -p $(GRADE_VIEWS)/work
	@rm -f $(addprefix $(GRADE_VIEWS)/,$(2))
	$(GRADE_VIEW_ENV) FLOW_STAGE_DIR=$(abspath $(GRADE_VIEWS))/work FLOW_VIEW_DIR=$(abspath $(GRADE_VIEWS)) \
	FLOW_VIEW=$(1) FLOW_CORNERS=$(if $(filter abstract,$(1)),,$(1)) \
	    $(PNR) $(FLOW_DIR)/views.tcl > $(GRADE_VIEWS)/work/$(1).log 2>&1 \
	    || { tail -20 $(GRADE_VIEWS)/work/$(1).log; rm -f $(addprefix $(GRADE_VIEWS)/,$(2)); exit 1; }
	@for view in $(addprefix $(GRADE_VIEWS)/,$(2)); do \
	    test -s $$$$view || { echo "$$$$view was not written"; rm -f $(addprefix $(GRADE_VIEWS)/,$(2)); exit 1; }; \
	done
endef
$(eval $(call grade_view,abstract,$(DESIGN).lef))
$(eval $(call grade_view,slow,$(DESIGN)_ss.lib $(DESIGN)_max.spef,$(FLOW_SENSOR_LIB_SLOW)))
$(eval $(call grade_view,typical,$(DESIGN)_tt.lib $(DESIGN)_typical.spef,$(FLOW_SENSOR_LIB_TYPICAL)))
$(eval $(call grade_view,fast,$(DESIGN)_ff.lib $(DESIGN)_min.spef,$(FLOW_SENSOR_LIB_FAST)))

# The block's flow copies the constraints of each mode into the same folder
$(GRADE_VIEWS)/$(DESIGN).v: $(GRADE_FINAL).v
$(GRADE_VIEWS)/$(DESIGN).gds: $(GRADE_FINAL).gds
$(GRADE_VIEWS)/scan_chains.txt: $(GRADE_CHAINS)
$(GRADE_VIEWS)/$(DESIGN).v $(GRADE_VIEWS)/$(DESIGN).gds $(GRADE_VIEWS)/scan_chains.txt:
	@mkdir -p $(@D)
	cp $< $@

.PHONY: grade-views
grade-views: $(GRADE_VIEW_FILES)


endif
