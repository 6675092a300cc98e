# Own checks of the spare cells

SPARE_BUILD ?= build/$(DESIGN)_spare
SPARE_FINAL ?= $(SPARE_BUILD)/final/$(DESIGN)
SPARE_LIST ?= $(SPARE_BUILD)/views/spare_cells.csv
SPARE_CHECK_DIR ?= $(SPARE_BUILD)/checks
SPARE_BAD_DIR ?= $(SPARE_CHECK_DIR)/bad

# Inputs of the checks. Another database is checked by setting these, not SPARE_FINAL, whose
# rules would rebuild the release stages for it.
SPARE_CHECKED_DB ?= $(SPARE_FINAL).odb
SPARE_CHECKED_NETLIST ?= $(SPARE_FINAL).v
SPARE_CHECKED_LIST ?= $(SPARE_LIST)

.PHONY: check-spares check-spares-bad check-scan-spare-bad

# Spare check of one database and list; the caller names the log and table
define spare_check
	@mkdir -p $(dir $(3))
	FLOW_STAGE_DIR=$(abspath $(SPARE_CHECK_DIR))/work SPARE_CHECK_DB=$(abspath $(1)) SPARE_CHECK_LIST=$(abspath $(2)) \
	SPARE_CHECK_TABLE=$(abspath $(4)) \
	    $(PNR) checks/spare_cells.tcl > $(3) 2>&1; echo $$? > $(3).status
endef

check-spares: $(SPARE_CHECKED_DB) $(SPARE_CHECKED_LIST)
	rm -f $(SPARE_CHECK_DIR)/spare_islands.txt
	$(call spare_check,$(SPARE_CHECKED_DB),$(SPARE_CHECKED_LIST),$(SPARE_CHECK_DIR)/spare_cells.log,$(SPARE_CHECK_DIR)/spare_islands.txt)
	@cat $(SPARE_CHECK_DIR)/spare_islands.txt 2>/dev/null; \
	grep -E '^(  |PASS spare_cells|FAIL spare_cells)' $(SPARE_CHECK_DIR)/spare_cells.log || tail -5 $(SPARE_CHECK_DIR)/spare_cells.log; \
	test "$$(cat $(SPARE_CHECK_DIR)/spare_cells.log.status)" -eq 0 && grep -q '^PASS spare_cells' $(SPARE_CHECK_DIR)/spare_cells.log

# Bad lists: the rows of the first island removed, and the first cell moved by one site. Each
# must fail on the fault that was made, not on another.
SPARE_BAD_ISLAND = $(SPARE_BAD_DIR)/island_removed.csv
SPARE_BAD_PLACE = $(SPARE_BAD_DIR)/place_changed.csv

check-spares-bad: $(SPARE_CHECKED_DB) $(SPARE_CHECKED_LIST)
	rm -rf $(SPARE_BAD_DIR)
	mkdir -p $(SPARE_BAD_DIR)
	awk -F, '/^#/ || $$1 == "instance" { print; next } !seen++ { island = $$3 } $$3 != island' \
	    $(SPARE_CHECKED_LIST) > $(SPARE_BAD_ISLAND)
	awk -F, -v OFS=, '/^#/ || $$1 == "instance" { print; next } !moved { $$4 = sprintf("%.3f", $$4 + 0.054); moved = $$1 } 1' \
	    $(SPARE_CHECKED_LIST) > $(SPARE_BAD_PLACE)
	test $$(grep -vc '^#' $(SPARE_BAD_ISLAND)) -lt $$(grep -vc '^#' $(SPARE_CHECKED_LIST))
	! cmp -s $(SPARE_BAD_PLACE) $(SPARE_CHECKED_LIST)
	$(call spare_check,$(SPARE_CHECKED_DB),$(SPARE_BAD_ISLAND),$(SPARE_BAD_DIR)/island_removed.log,$(SPARE_BAD_DIR)/island_removed.txt)
	$(call spare_check,$(SPARE_CHECKED_DB),$(SPARE_BAD_PLACE),$(SPARE_BAD_DIR)/place_changed.log,$(SPARE_BAD_DIR)/place_changed.txt)
	@for case in island_removed place_changed; do \
	    grep -E '^FAIL spare_cells' $(SPARE_BAD_DIR)/$$case.log || tail -5 $(SPARE_BAD_DIR)/$$case.log; \
	done
	test "$$(cat $(SPARE_BAD_DIR)/island_removed.log.status)" -eq 1
	grep -Eq '^  spare_[0-9]{2}_\w+ is in the database but not on the list$$' $(SPARE_BAD_DIR)/island_removed.log
	test "$$(cat $(SPARE_BAD_DIR)/place_changed.log.status)" -eq 1
	grep -Eq '^  spare_[0-9]{2}_\w+ is listed as .*, the database has ' $(SPARE_BAD_DIR)/place_changed.log
	@echo "check-spares-bad: the spare check fails on both bad lists"

# Scan rules on a netlist copy in which the QN of spare_00_dff_0 drives spare_00_inv_0. The check
# must fail on that flop.
SPARE_SCAN_BAD_DIR = $(SPARE_CHECK_DIR)/scan_bad
SPARE_SCAN_BAD_NETLIST = $(SPARE_SCAN_BAD_DIR)/$(DESIGN).v

check-scan-spare-bad: $(SPARE_CHECKED_NETLIST) $(SPARE_CHECKED_LIST) $(NSR_CHAINS)
	rm -rf $(SPARE_SCAN_BAD_DIR)
	mkdir -p $(SPARE_SCAN_BAD_DIR)
	perl -0pe 's/(\bspare_00_dff_0\s*\()/$${1}.QN(spare_scan_load),\n    /; \
	    s/(\bspare_00_inv_0\s*\(\s*\.A\()[^()]*\)/$${1}spare_scan_load)/' \
	    $(SPARE_CHECKED_NETLIST) > $(SPARE_SCAN_BAD_NETLIST)
	test $$(grep -c 'spare_scan_load' $(SPARE_SCAN_BAD_NETLIST)) -eq 2
	$(MAKE) check-scan SCAN_NETLIST=$(SPARE_SCAN_BAD_NETLIST) SCAN_CHAIN_LIST=$(NSR_CHAINS) SCAN_SPARE_LIST=$(SPARE_CHECKED_LIST) \
	    SCAN_DIR=$(SPARE_SCAN_BAD_DIR)/shift > $(SPARE_SCAN_BAD_DIR)/check_scan.log 2>&1; \
	    echo $$? > $(SPARE_SCAN_BAD_DIR)/check_scan.status
	grep -E '^(PASS|FAIL) scan_' $(SPARE_SCAN_BAD_DIR)/check_scan.log || tail -5 $(SPARE_SCAN_BAD_DIR)/check_scan.log
	test "$$(cat $(SPARE_SCAN_BAD_DIR)/check_scan.status)" -ne 0
	grep -Eq '^FAIL scan_chains .*spare_00_dff_0 .*QN drives' $(SPARE_SCAN_BAD_DIR)/check_scan.log
	@echo "check-scan-spare-bad: the scan check fails on the spare flop whose QN drives a gate"
