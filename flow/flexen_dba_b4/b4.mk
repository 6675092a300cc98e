# Release 1.5: the 4-bank derivative of flexen_dba, flexen_dba_b4
#
# The function of release 1.3 at NUM_BANKS = 4, laid out anew in an outline of its own. The sources
# are a copy of the frozen ones with the 1.1 and 1.3 specification patches, the corrections patch, the
# map-bound patch and the derivative's own patches, and the top is rtl/flexen_dba_b4.sv, which sets the bank count. A
# sub-make builds the derivative in build/flexen_dba_b4 with the block's synthesis and layout rules,
# the constraints of 1.3 and the layout scripts in flow/flexen_dba_b4. The 1.0 to 1.4 builds are not
# touched.

B4 = flexen_dba_b4
B4_BLOCK = flexen_dba
B4_DIR = flow/$(B4)
B4_BUILD ?= build/$(B4)
B4_SRC = $(B4_BUILD)/src
B4_RTL_LIST = $(B4_SRC)/rtl/files.f
B4_SIGNOFF_CONFIG = signoff/$(B4).toml
B4_SIGNOFF_OUT = build/signoff/$(B4)
# Patches of the derivative's own, applied after the 1.3 patches where they exist
B4_RTL_PATCH = $(wildcard $(B4_DIR)/rtl.patch)
B4_BENCH_PATCH = $(wildcard $(B4_DIR)/bench.patch)

# Constraints of each mode: those of release 1.3, the block's file and the 1.3 crossing file
B4_FUNC_SDC = $(B4_BUILD)/constraints/$(B4).func.sdc
B4_SHIFT_SDC = $(B4_BUILD)/constraints/$(B4).shift.sdc
B4_SDC_PARTS_FUNC = constraints/$(B4_BLOCK).func.sdc constraints/$(B4_BLOCK).sensor_ready.sdc
B4_SDC_PARTS_SHIFT = constraints/$(B4_BLOCK).shift.sdc constraints/$(B4_BLOCK).sensor_ready.sdc

B4_SYNTH_NETLIST = $(B4_BUILD)/synth/synth.v
B4_FINAL = $(B4_BUILD)/final/$(B4)
B4_CHAINS = $(B4_BUILD)/place/scan_chains.txt

# The block's flow exports its settings, so the sub-make names each of them that differs
B4_MAKE = $(MAKE) DESIGN=$(B4) BUILD=$(B4_BUILD) NUM_BANKS=4 SYNTH_TOP=$(B4) RTL_LIST=$(B4_RTL_LIST) ROUTE_CLEAN_PREFIX=b4_ \
    FLOW_BLOCK=$(B4) FLOW_BUILD=$(B4_BUILD) FLOW_NETLIST=$(B4_SYNTH_NETLIST) FLOW_ECO_DIR=$(B4_DIR)/eco \
    FUNC_SDC=$(B4_FUNC_SDC) FLOW_SDC=$(B4_FUNC_SDC) FLOW_SHIFT_SDC=$(B4_SHIFT_SDC) \
    SIGNOFF_CONFIG=$(B4_SIGNOFF_CONFIG) SIGNOFF_OUT=$(B4_SIGNOFF_OUT) \
    RESET_BENCH=$(B4_SRC)/tb/reset_x_tb.sv

ifneq ($(BUILD),$(B4_BUILD))

.PHONY: b4-src b4-synth b4-floorplan b4-place b4-cts b4-route b4-eco b4-final b4-gds

# Patched sources: the 1.1 and 1.3 patches, the corrections, the map-bound mends and their own mends, and the
# derivative's own, on a copy of the frozen sources, with the derivative's top
B4_SRC_INPUTS = $(NSR_DIR)/spec.patch $(SENSOR_READY_DIR)/spec.patch $(CORRECTIONS_PATCH) $(MAP_BOUND_PATCH) $(MAP_MENDS_PATCH) $(B4_RTL_PATCH) \
    $(B4_BENCH_PATCH) design.json $(RTL_LIST) $(RTL_FILES) rtl/$(B4).sv $(wildcard tb/*.sv) $(B4_DIR)/design_json.py

b4-src: $(B4_SRC)/design.json

$(B4_SRC)/inputs.sha: FORCE
	$(call stamp,$(B4_SRC),$(B4_SRC_INPUTS))

$(B4_SRC)/design.json: $(B4_SRC)/inputs.sha
	rm -rf $(B4_SRC)/rtl $(B4_SRC)/tb $(B4_SRC)/design.json $(B4_SRC)/design.1.3.json
	mkdir -p $(B4_SRC)
	cp -r rtl tb design.json $(B4_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(B4_SRC) < $(NSR_DIR)/spec.patch
	patch -p1 --no-backup-if-mismatch -d $(B4_SRC) < $(SENSOR_READY_DIR)/spec.patch
	patch -p1 --no-backup-if-mismatch -d $(B4_SRC) < $(CORRECTIONS_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(B4_SRC) < $(MAP_BOUND_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(B4_SRC) < $(MAP_MENDS_PATCH)
	$(if $(B4_RTL_PATCH),patch -p1 --no-backup-if-mismatch -d $(B4_SRC) < $(B4_RTL_PATCH))
	$(if $(B4_BENCH_PATCH),patch -p1 --no-backup-if-mismatch -d $(B4_SRC) < $(B4_BENCH_PATCH))
	@if find $(B4_SRC) -name '*.rej' | grep -q .; then echo "a patch did not apply"; exit 1; fi
	mv $(B4_SRC)/design.json $(B4_SRC)/design.1.3.json
	sed -i -e 's@^rtl/@$(B4_SRC)/rtl/@' $(B4_RTL_LIST)
	echo '$(B4_SRC)/rtl/$(B4).sv' >> $(B4_RTL_LIST)
	sed -i -e 's@"rtl/@"$(B4_SRC)/rtl/@' -e 's@"tb/@"$(B4_SRC)/tb/@' $(B4_SRC)/design.1.3.json
	python3 $(B4_DIR)/design_json.py $(B4_SRC)/design.1.3.json $(B4_SRC)/rtl/$(B4).sv $@

$(B4_FUNC_SDC): $(B4_SDC_PARTS_FUNC)
$(B4_SHIFT_SDC): $(B4_SDC_PARTS_SHIFT)
$(B4_FUNC_SDC) $(B4_SHIFT_SDC):
	@mkdir -p $(@D)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis at the block's period, and the layout stages
B4_INPUTS = $(B4_SRC)/design.json $(B4_FUNC_SDC) $(B4_SHIFT_SDC)

b4-synth: $(B4_INPUTS)
	$(B4_MAKE) synth

b4-floorplan b4-place b4-cts b4-route b4-eco b4-final: b4-%: $(B4_INPUTS)
	$(B4_MAKE) $*

b4-gds: $(B4_INPUTS)
	$(B4_MAKE) gds

# Early sign-off of the placed design, and the routed netlist proved against the derivative's RTL
.PHONY: b4-early b4-route-equiv b4-check-floorplan b4-check-route b4-picture
b4-early: b4-place
	signoff run $(B4_SIGNOFF_CONFIG) --early $(B4_BUILD)/place/$(B4).def --out $(B4_BUILD)/signoff_early

b4-route-equiv: b4-route
	$(B4_MAKE) equiv EQUIV_NETLIST=$(abspath $(B4_BUILD)/route/$(B4).v)

# Floorplan and scan targets on a stage's database (B4_CHECK_STAGE), and the routed stage's violations
# and slack against signoff/pending
B4_CHECK_STAGE ?= place

b4-check-floorplan: $(B4_INPUTS)
	$(B4_MAKE) check-floorplan FLOW_CHECK_STAGE=$(B4_CHECK_STAGE)

b4-check-route: $(B4_INPUTS)
	$(B4_MAKE) check-route

# Picture of a stage in the floorplan style (wiring hidden)
B4_PICTURE_STAGE ?= place
B4_PICTURE ?= $(B4_BUILD)/picture/$(B4)_$(B4_PICTURE_STAGE).png

b4-picture: $(B4_INPUTS)
	FLOW_PICTURE_HIGHLIGHT='spare_*' $(B4_MAKE) picture FLOW_PICTURE_STAGE=$(B4_PICTURE_STAGE) FLOW_PICTURE_STYLE=floorplan \
	    FLOW_PICTURE=$(abspath $(B4_PICTURE))

# Spare list from the final database; no spare of the derivative is in use yet
B4_VIEWS = $(B4_BUILD)/views
B4_LIST = $(B4_VIEWS)/spare_cells.csv

$(B4_LIST): $(B4_FINAL).odb $(FLOW_DIR)/setup.tcl $(B4_DIR)/config.tcl $(FLOW_DIR)/spare_list.tcl
	@mkdir -p $(B4_VIEWS)/work
	FLOW_BLOCK=$(B4) FLOW_BUILD=$(abspath $(B4_BUILD)) FLOW_STAGE_DIR=$(abspath $(B4_VIEWS))/work \
	FLOW_VIEW_DIR=$(abspath $(B4_VIEWS)) FLOW_USED_SPARES= \
	    $(PNR) $(FLOW_DIR)/spare_list.tcl > $(B4_VIEWS)/work/spare_list.log 2>&1 \
	    || { tail -20 $(B4_VIEWS)/work/spare_list.log; rm -f $@; exit 1; }
	@test -s $@

# Own checks on the derivative's final database and sign-off run: scan shift, SLVT share, clock skew at
# each corner, the sensor's pin drop, the drop of each rail against the specification's 2.5%, router
# cleanliness, floorplan and pin order, and the spare islands
B4_CHECK_DIR = $(B4_BUILD)/checks
B4_SPARE_CHECKED = FLOW_BLOCK=$(B4) SPARE_CHECKED_DB=$(B4_FINAL).odb SPARE_CHECKED_LIST=$(B4_LIST) \
    SPARE_CHECK_DIR=$(B4_CHECK_DIR)/spares

.PHONY: b4-checks b4-signoff
b4-checks: $(B4_LIST)
	$(B4_MAKE) check-scan SCAN_DIR=$(B4_CHECK_DIR)/scan_shift SCAN_NETLIST=$(B4_FINAL).v \
	    SCAN_CHAIN_LIST=$(B4_CHAINS) SCAN_SPARE_LIST=$(B4_LIST) SCAN_BENCH=$(B4_SRC)/tb/scan_shift_tb.sv
	tclsh checks/slvt_share.tcl $(B4_FINAL).def
	for corner in slow:SS typical:TT fast:FF; do \
	    $(B4_MAKE) check-clocks CLOCK_CHECK_SIGNOFF=$(B4_SIGNOFF_OUT) \
	        CLOCK_CHECK_CORNER=$${corner%:*} CLOCK_CHECK_SIGNOFF_CORNER=$${corner#*:} \
	        CLOCK_CHECK_DIR=$(B4_CHECK_DIR)/skew_$${corner%:*} CLOCK_CHECK_WORK=$(B4_CHECK_DIR) || exit 1; \
	done
	tclsh checks/sensor_ir.tcl $(B4_SIGNOFF_OUT)/ir $(IR_SUPPLY_V) u_dba.u_sensor
	tclsh checks/rail_ir.tcl $(B4_SIGNOFF_OUT)/ir $(IR_SUPPLY_V) 2.5 2.5
	$(B4_MAKE) check-route
	FLOW_CHECK_SPARE_LIST=$(abspath $(B4_LIST)) $(B4_MAKE) check-floorplan FLOW_CHECK_STAGE=final
	$(MAKE) check-spares $(B4_SPARE_CHECKED)

# Sign-off of the derivative: four-state reset and the directed S8 runs on the final netlist, the same
# runs on the reference netlist, the sign-off run, the own checks
b4-signoff: b4-gds
	$(MAKE) b4-reset-sim B4_RESET_NETLIST=$(abspath $(B4_FINAL).v)
	$(MAKE) b4-gate-bench B4_GATE_NETLIST=$(abspath $(B4_FINAL).v)
	$(MAKE) b4-gate-bench-synth
	signoff run $(B4_SIGNOFF_CONFIG) --out $(B4_SIGNOFF_OUT) $(SIGNOFF_RECORD)
	$(MAKE) b4-checks

else

# Inside the derivative's sub-make: its stage scripts source the block's and the grade's, which join
# each stage's input checksum
B4_BLOCK_SCRIPTS = $(FLOW_DIR)/$(B4_BLOCK)
B4_GRADE_SCRIPTS = $(FLOW_DIR)/$(B4_BLOCK)_1g2
floorplan_inputs += $(B4_BLOCK_SCRIPTS)/config.tcl $(B4_BLOCK_SCRIPTS)/pdn.tcl $(B4_BLOCK_SCRIPTS)/pins.tcl
place_inputs += $(B4_BLOCK_SCRIPTS)/config.tcl $(B4_GRADE_SCRIPTS)/timing_report.tcl
cts_inputs += $(B4_BLOCK_SCRIPTS)/config.tcl $(B4_BLOCK_SCRIPTS)/clock.tcl $(B4_GRADE_SCRIPTS)/timing_report.tcl
route_inputs += $(B4_BLOCK_SCRIPTS)/config.tcl $(B4_GRADE_SCRIPTS)/timing_report.tcl $(B4_GRADE_SCRIPTS)/spares.tcl
# The tie merge reads the route stage's violation report
$(FLOW_BUILD)/route/route_drc.rpt: $(FLOW_BUILD)/route/$(FLOW_BLOCK).odb ;
eco_inputs += $(B4_BLOCK_SCRIPTS)/config.tcl $(B4_BLOCK_SCRIPTS)/eco.tcl $(B4_GRADE_SCRIPTS)/eco/10_clock_trim.tcl \
    $(B4_GRADE_SCRIPTS)/eco/90_spare_reach.tcl \
    $(FLOW_BUILD)/route/route_drc.rpt
final_inputs += $(B4_BLOCK_SCRIPTS)/config.tcl

endif

# Own checks on wrong inputs
# Each must fail with its stated message. The floorplan check reads copies of the settings with one
# wrong value, first with the stage's database and then, in the layout cases, with a floorplan and
# placement made from that copy. The routed check reads the route stage's report with one marker
# more, a pending row that lists one marker more than the report holds, and a row without its terms.
# The cheap cases run before each floorplan and routed check of the derivative.
ifneq ($(BUILD),$(B4_BUILD))

.PHONY: b4-check-floorplan-bad b4-check-floorplan-bad-layout b4-check-route-bad
B4_RING_SETTING = FLOW_BAD_FILE=flexen_dba/config.tcl FLOW_BAD_FROM='set sensor_ring 6.0' FLOW_BAD_TO='set sensor_ring 5.0' \
    FLOW_BAD_TEXT='sensor_ring {5.0} against {6.0}'
B4_OUTLINE_SETTING = FLOW_BAD_FILE=$(B4)/config.tcl FLOW_BAD_FROM='set outline {275.4 137.7}' FLOW_BAD_TO='set outline {}'

b4-check-floorplan: b4-check-floorplan-bad
b4-check-route: b4-check-route-bad

b4-check-floorplan-bad: $(B4_INPUTS)
	$(B4_MAKE) check-floorplan-bad FLOW_CHECK_STAGE=$(B4_CHECK_STAGE) FLOW_BAD_NAME=ring $(B4_RING_SETTING) FLOW_BAD_ITEMS=settings
	$(B4_MAKE) check-floorplan-bad FLOW_CHECK_STAGE=$(B4_CHECK_STAGE) FLOW_BAD_NAME=outline $(B4_OUTLINE_SETTING) \
	    FLOW_BAD_ITEMS=settings FLOW_BAD_TEXT='outline {} against {275.4 137.7}'

# A 5 um ring laid out as set, and an outline computed again from a synthesis 7% larger than the
# trial one (5,507 um2 of cells), which moves it one step
b4-check-floorplan-bad-layout: $(B4_INPUTS)
	$(B4_MAKE) check-floorplan-bad FLOW_BAD_NAME=ring_layout $(B4_RING_SETTING) FLOW_BAD_STAGES='floorplan place' \
	    FLOW_BAD_ITEMS='settings ring_blockage'
	$(B4_MAKE) check-floorplan-bad FLOW_BAD_NAME=outline_layout $(B4_OUTLINE_SETTING) FLOW_BAD_STAGES='floorplan place' \
	    FLOW_BAD_CELL_AREA=5900 FLOW_BAD_ITEMS='settings outline' FLOW_BAD_TEXT='280.800 x 140.400 um, specified 275.400 x 137.700'

B4_ROUTE_BAD = $(B4_BUILD)/checks/route_bad
B4_ROUTE_REPORT = $(B4_BUILD)/route/route_drc.rpt
B4_ROUTE_LOG = $(B4_BUILD)/route/route.log

# Each case runs the check and keeps its exit status beside its log
define b4_route_bad
	tclsh checks/route_clean.tcl $(B4_ROUTE_LOG) $(1) $(2) b4_ > $(B4_ROUTE_BAD)/$(3).log; \
	    echo $$? > $(B4_ROUTE_BAD)/$(3).status; cat $(B4_ROUTE_BAD)/$(3).log
endef

b4-check-route-bad: b4-route
	rm -rf $(B4_ROUTE_BAD)
	mkdir -p $(B4_ROUTE_BAD)
	printf '%s\n' 'b4_route_drc [1 M9 Short] a marker that the route stage never makes' > $(B4_ROUTE_BAD)/listed
	printf '%s\n' 'b4_route_drc a row without its markers' > $(B4_ROUTE_BAD)/bare
	{ cat $(B4_ROUTE_REPORT); printf '%s\n' 'violation type: Short' '	srcs: net:net4275 net:net4277' \
	    '	bbox = (21.3600, 64.1710) - (21.4200, 64.2130) on Layer M2'; } > $(B4_ROUTE_BAD)/extra.rpt
	$(call b4_route_bad,$(B4_ROUTE_BAD)/extra.rpt,$(B4_ROUTE_BAD)/listed,extra)
	test "$$(cat $(B4_ROUTE_BAD)/extra.status)" -eq 1
	grep -q '^FAIL route_clean .*: 1 Short on M2 where b4_route_drc lists 0' $(B4_ROUTE_BAD)/extra.log
	$(call b4_route_bad,$(B4_ROUTE_REPORT),$(B4_ROUTE_BAD)/listed,fewer)
	test "$$(cat $(B4_ROUTE_BAD)/fewer.status)" -eq 1
	grep -q '^FAIL route_clean .* 0 Short on M9 where b4_route_drc lists 1' $(B4_ROUTE_BAD)/fewer.log
	$(call b4_route_bad,$(B4_ROUTE_REPORT),$(B4_ROUTE_BAD)/bare,row)
	test "$$(cat $(B4_ROUTE_BAD)/row.status)" -eq 2
	grep -q '^FAIL route_clean cannot run: the row b4_route_drc in ' $(B4_ROUTE_BAD)/row.log
	@echo "b4-check-route-bad: the routed check fails on a marker that the row does not list, on one listed marker missing and on a row without its terms"

endif
