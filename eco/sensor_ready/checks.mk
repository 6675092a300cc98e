# Own checks of release 1.3 on the spares that it puts to use

SENSOR_READY_BUILD ?= build/$(DESIGN)_sensor_ready
SENSOR_READY_USED ?= eco/sensor_ready/used_spares.csv
SENSOR_READY_CHECK_DIR ?= $(SENSOR_READY_BUILD)/checks

# Inputs of the checks. The release stage sets these to its final database, netlist, spare list and
# chain list. The spare list writer reads the final database of SENSOR_READY_CHECKED_BUILD.
SENSOR_READY_CHECKED_BUILD ?= $(SENSOR_READY_BUILD)
SENSOR_READY_CHECKED_DB ?= $(SENSOR_READY_CHECKED_BUILD)/final/$(DESIGN).odb
SENSOR_READY_CHECKED_NETLIST ?= $(SENSOR_READY_CHECKED_BUILD)/final/$(DESIGN).v
SENSOR_READY_CHECKED_LIST ?= $(SENSOR_READY_CHECKED_BUILD)/views/spare_cells.csv
SENSOR_READY_CHECKED_CHAINS ?= $(SENSOR_READY_CHECKED_BUILD)/eco/scan_chains.txt

SENSOR_READY_BAD_DIR = $(SENSOR_READY_CHECK_DIR)/bad

.PHONY: check-spares-used check-spares-used-bad check-spare-list-used-bad check-scan-first-stage-bad \
    check-floorplan-first-stage-bad

# Spare check with the used list; the caller names the list, used list, log and table
define spare_used_check
	@mkdir -p $(dir $(3)) $(SENSOR_READY_CHECK_DIR)/work
	FLOW_STAGE_DIR=$(abspath $(SENSOR_READY_CHECK_DIR))/work SPARE_CHECK_DB=$(abspath $(SENSOR_READY_CHECKED_DB)) \
	SPARE_CHECK_LIST=$(abspath $(1)) SPARE_CHECK_USED=$(abspath $(2)) SPARE_CHECK_TABLE=$(abspath $(4)) \
	    $(PNR) checks/spare_cells.tcl > $(3) 2>&1; echo $$? > $(3).status
endef

check-spares-used: $(SENSOR_READY_CHECKED_DB) $(SENSOR_READY_CHECKED_LIST) $(SENSOR_READY_USED)
	rm -f $(SENSOR_READY_CHECK_DIR)/spare_islands.txt
	$(call spare_used_check,$(SENSOR_READY_CHECKED_LIST),$(SENSOR_READY_USED),$(SENSOR_READY_CHECK_DIR)/spare_cells.log,$(SENSOR_READY_CHECK_DIR)/spare_islands.txt)
	@cat $(SENSOR_READY_CHECK_DIR)/spare_islands.txt 2>/dev/null; \
	grep -E '^(  |PASS spare_cells|FAIL spare_cells)' $(SENSOR_READY_CHECK_DIR)/spare_cells.log || tail -5 $(SENSOR_READY_CHECK_DIR)/spare_cells.log; \
	test "$$(cat $(SENSOR_READY_CHECK_DIR)/spare_cells.log.status)" -eq 0 && grep -q '^PASS spare_cells' $(SENSOR_READY_CHECK_DIR)/spare_cells.log

# Used list without its first spare: that spare is then on neither list, and the check must name it
SENSOR_READY_BAD_USED = $(SENSOR_READY_BAD_DIR)/used_removed.csv

check-spares-used-bad: $(SENSOR_READY_CHECKED_DB) $(SENSOR_READY_CHECKED_LIST) $(SENSOR_READY_USED)
	rm -rf $(SENSOR_READY_BAD_DIR)/used_removed*
	mkdir -p $(SENSOR_READY_BAD_DIR)
	awk -F, '/^#/ || $$1 == "instance" { print; next } !removed++ { next } 1' $(SENSOR_READY_USED) > $(SENSOR_READY_BAD_USED)
	test $$(grep -vc '^#' $(SENSOR_READY_BAD_USED)) -eq $$(( $$(grep -vc '^#' $(SENSOR_READY_USED)) - 1 ))
	$(call spare_used_check,$(SENSOR_READY_CHECKED_LIST),$(SENSOR_READY_BAD_USED),$(SENSOR_READY_BAD_DIR)/used_removed.log,$(SENSOR_READY_BAD_DIR)/used_removed.txt)
	grep -E '^FAIL spare_cells' $(SENSOR_READY_BAD_DIR)/used_removed.log || tail -5 $(SENSOR_READY_BAD_DIR)/used_removed.log
	test "$$(cat $(SENSOR_READY_BAD_DIR)/used_removed.log.status)" -eq 1
	removed=$$(awk -F, '/^#/ || $$1 == "instance" { next } { print $$1; exit }' $(SENSOR_READY_USED)); \
	grep -Eq "^  $$removed is in the database but on neither the spare list nor the used list$$" $(SENSOR_READY_BAD_DIR)/used_removed.log
	@echo "check-spares-used-bad: the spare check fails on the spare left off the used list"

# Used list with a spare that the database does not hold: the spare list writer must stop
SENSOR_READY_BAD_UNKNOWN = $(SENSOR_READY_BAD_DIR)/used_unknown.csv

check-spare-list-used-bad: $(SENSOR_READY_CHECKED_DB) $(SENSOR_READY_USED)
	rm -rf $(SENSOR_READY_BAD_DIR)/used_unknown* $(SENSOR_READY_BAD_DIR)/list
	mkdir -p $(SENSOR_READY_BAD_DIR)/list $(SENSOR_READY_CHECK_DIR)/work
	{ cat $(SENSOR_READY_USED); echo "spare_99_inv_0,INVx1_ASAP7_75t_R,99,logic"; } > $(SENSOR_READY_BAD_UNKNOWN)
	FLOW_BUILD=$(abspath $(SENSOR_READY_CHECKED_BUILD)) FLOW_STAGE_DIR=$(abspath $(SENSOR_READY_CHECK_DIR))/work \
	FLOW_VIEW_DIR=$(abspath $(SENSOR_READY_BAD_DIR))/list FLOW_USED_SPARES=$(abspath $(SENSOR_READY_BAD_UNKNOWN)) \
	    $(PNR) $(FLOW_DIR)/spare_list.tcl > $(SENSOR_READY_BAD_DIR)/used_unknown.log 2>&1; \
	    echo $$? > $(SENSOR_READY_BAD_DIR)/used_unknown.status
	tail -3 $(SENSOR_READY_BAD_DIR)/used_unknown.log
	test "$$(cat $(SENSOR_READY_BAD_DIR)/used_unknown.status)" -ne 0
	grep -q 'used spare spare_99_inv_0 is not in the final database' $(SENSOR_READY_BAD_DIR)/used_unknown.log
	test ! -e $(SENSOR_READY_BAD_DIR)/list/spare_cells.csv
	@echo "check-spare-list-used-bad: the spare list writer stops on a used spare that the database does not hold"

# Netlist copy in which the first-stage spare takes its scan enable from scan_en. Off every chain,
# it is then neither a tied first stage nor a chained flop, and the scan check must name it.
SENSOR_READY_SCAN_BAD_DIR = $(SENSOR_READY_BAD_DIR)/scan_first_stage
SENSOR_READY_SCAN_BAD_NETLIST = $(SENSOR_READY_SCAN_BAD_DIR)/$(DESIGN).v

check-scan-first-stage-bad: $(SENSOR_READY_CHECKED_NETLIST) $(SENSOR_READY_CHECKED_LIST) $(SENSOR_READY_CHECKED_CHAINS) $(SENSOR_READY_USED)
	rm -rf $(SENSOR_READY_SCAN_BAD_DIR)
	mkdir -p $(SENSOR_READY_SCAN_BAD_DIR)
	first=$$(awk -F, '$$4 == "first_stage" { print $$1 }' $(SENSOR_READY_USED)); \
	test -n "$$first" && \
	perl -0pe "s/(\b$$first\s*\([^;]*?\.SE\()[^()]*\)/\$${1}scan_en)/" $(SENSOR_READY_CHECKED_NETLIST) > $(SENSOR_READY_SCAN_BAD_NETLIST) && \
	test $$(diff $(SENSOR_READY_CHECKED_NETLIST) $(SENSOR_READY_SCAN_BAD_NETLIST) | grep -c '^>.*\.SE(scan_en)') -eq 1
	$(MAKE) check-scan SCAN_NETLIST=$(SENSOR_READY_SCAN_BAD_NETLIST) SCAN_CHAIN_LIST=$(SENSOR_READY_CHECKED_CHAINS) \
	    SCAN_SPARE_LIST=$(SENSOR_READY_CHECKED_LIST) SCAN_DIR=$(SENSOR_READY_SCAN_BAD_DIR)/shift \
	    > $(SENSOR_READY_SCAN_BAD_DIR)/check_scan.log 2>&1; echo $$? > $(SENSOR_READY_SCAN_BAD_DIR)/check_scan.status
	grep -E '^(PASS|FAIL) scan_' $(SENSOR_READY_SCAN_BAD_DIR)/check_scan.log || tail -5 $(SENSOR_READY_SCAN_BAD_DIR)/check_scan.log
	test "$$(cat $(SENSOR_READY_SCAN_BAD_DIR)/check_scan.status)" -ne 0
	first=$$(awk -F, '$$4 == "first_stage" { print $$1 }' $(SENSOR_READY_USED)); \
	grep -Eq "^FAIL scan_chains .*synchronizer first stage $$first is on no chain with SE not tied low" $(SENSOR_READY_SCAN_BAD_DIR)/check_scan.log
	@echo "check-scan-first-stage-bad: the scan check fails on the first stage whose scan enable comes from scan_en"

# Database copy in which the first-stage spare takes its scan enable from scan_en: the floorplan
# check must then count it as a scan flop left off the chains and as a scanned first stage
SENSOR_READY_FLOORPLAN_BAD_DIR = $(SENSOR_READY_BAD_DIR)/floorplan_first_stage

check-floorplan-first-stage-bad: $(SENSOR_READY_CHECKED_DB) $(SENSOR_READY_CHECKED_LIST) $(SENSOR_READY_USED)
	rm -rf $(SENSOR_READY_FLOORPLAN_BAD_DIR)
	mkdir -p $(SENSOR_READY_FLOORPLAN_BAD_DIR)/work
	first=$$(awk -F, '$$4 == "first_stage" { print $$1 }' $(SENSOR_READY_USED)); \
	test -n "$$first" && \
	printf '%s\n' 'source $(FLOW_DIR)/setup.tcl' 'read_db $(abspath $(SENSOR_READY_CHECKED_DB))' \
	    "[[[ord::get_db_block] findInst $$first] findITerm SE] disconnect" \
	    "[[[ord::get_db_block] findInst $$first] findITerm SE] connect [[ord::get_db_block] findNet scan_en]" \
	    'write_db $(abspath $(SENSOR_READY_FLOORPLAN_BAD_DIR))/$(DESIGN).odb' > $(SENSOR_READY_FLOORPLAN_BAD_DIR)/enable.tcl
	FLOW_STAGE_DIR=$(abspath $(SENSOR_READY_FLOORPLAN_BAD_DIR))/work \
	    $(PNR) $(SENSOR_READY_FLOORPLAN_BAD_DIR)/enable.tcl > $(SENSOR_READY_FLOORPLAN_BAD_DIR)/enable.log 2>&1 \
	    || { tail -5 $(SENSOR_READY_FLOORPLAN_BAD_DIR)/enable.log; exit 1; }
	FLOW_STAGE_DIR=$(abspath $(SENSOR_READY_FLOORPLAN_BAD_DIR))/work FLOW_CHECK_DB=$(abspath $(SENSOR_READY_FLOORPLAN_BAD_DIR))/$(DESIGN).odb \
	FLOW_CHECK_SPARE_LIST=$(abspath $(SENSOR_READY_CHECKED_LIST)) \
	    $(PNR) $(FLOW_DIR)/checks/check_floorplan.tcl > $(SENSOR_READY_FLOORPLAN_BAD_DIR)/check_floorplan.log 2>&1; \
	    echo $$? > $(SENSOR_READY_FLOORPLAN_BAD_DIR)/check_floorplan.status
	grep -E '^(FAIL|CHECK)' $(SENSOR_READY_FLOORPLAN_BAD_DIR)/check_floorplan.log || tail -5 $(SENSOR_READY_FLOORPLAN_BAD_DIR)/check_floorplan.log
	test "$$(cat $(SENSOR_READY_FLOORPLAN_BAD_DIR)/check_floorplan.status)" -ne 0
	grep -Eq '^FAIL scan_chains +16 chains, [0-9]+ flops chained, 1 scan flops left out' $(SENSOR_READY_FLOORPLAN_BAD_DIR)/check_floorplan.log
	grep -Eq '^FAIL synchronizers_unscanned +1 synchronizer first stages are scan flops' $(SENSOR_READY_FLOORPLAN_BAD_DIR)/check_floorplan.log
	rm -f $(SENSOR_READY_FLOORPLAN_BAD_DIR)/$(DESIGN).odb
	@echo "check-floorplan-first-stage-bad: the floorplan check fails on the first stage whose scan enable comes from scan_en"

# Picture of the fix alone: the synchronizer and the qualifier with every wire of the nets routed again
# around them, drawn over the other signal wiring in grey. Chain 5's end inverter lies at the west edge,
# outside this window.
SENSOR_READY_FIX_AREA ?= 84 51 158 82
SENSOR_READY_FIX_PICTURE ?= runs/016-sensor-ready.png
SENSOR_READY_PICTURE_DIR = $(SENSOR_READY_BUILD)/picture

# It reads the final DEF as it stands and does not bring the 1.3 build up to date.
.PHONY: sensor-ready-fix-picture
sensor-ready-fix-picture: eco/sensor_ready/fix_picture.py
	@for input in $(SENSOR_READY_FINAL).def $(SENSOR_READY_BUILD)/eco/routed_nets.txt; do \
	    test -s $$input || { echo "$$input is missing: make sensor-ready-final first"; exit 1; }; \
	done
	@mkdir -p $(SENSOR_READY_PICTURE_DIR)
	$(GDS_TOOL) -r eco/sensor_ready/fix_picture.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd def_file=$(SENSOR_READY_FINAL).def -rd nets=$(SENSOR_READY_BUILD)/eco/routed_nets.txt \
	    -rd cells="$$(awk -F, '$$4 == "first_stage" || $$4 == "chain_flop" || $$4 == "logic" { print $$1 }' $(SENSOR_READY_USED) | tr '\n' ' ')" \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_SRAM_LEFS) $(FLOW_SENSOR_LEF)" \
	    -rd area="$(SENSOR_READY_FIX_AREA)" -rd width=2400 -rd out=$(SENSOR_READY_FIX_PICTURE) \
	    > $(SENSOR_READY_PICTURE_DIR)/fix.log 2>&1 || { tail -20 $(SENSOR_READY_PICTURE_DIR)/fix.log; exit 1; }
	@grep '^fix picture' $(SENSOR_READY_PICTURE_DIR)/fix.log
