# Double spacing on the grade's clock trunks, from its final DEF, against the 1.3 tree

CLOCK_RULE_DIR = $(GRADE_BUILD)/checks/clock_rule
CLOCK_RULE_NAME = clock_double_spacing
CLOCK_RULE_BASELINE = $(CLOCK_RULE_DIR)/sensor_ready.txt

# The plan routes all trunk wire on M4 to M7 at double spacing, and the router writes a piece as taper
# only beside a pin where it cannot keep the spacing. Default-spaced trunk wire in 1.3 couples about 1.3
# times as much per micron as the grade's double-spaced wire (run 023), so 1% of taper adds well under
# 1% to the trunks' coupling.
CLOCK_RULE_SHARE = 99

# Sign-off holds these nets to the LEF's spacing only, so the check reads the rule of each segment.
# The router's own extraction keeps no place of its nodes, which the coupling by layer needs, so the
# check runs in OpenROAD.
CLOCK_RULE_TOOL ?= openroad -threads $(THREADS) -no_init -no_splash -exit

# One session: DEF, SPEF, table, baseline, bar and log
clock_rule = FLOW_STAGE_DIR=$(abspath $(CLOCK_RULE_DIR))/work CLOCK_RULE_DEF=$(abspath $(1)) \
    CLOCK_RULE_SPEF=$(if $(2),$(abspath $(2))) CLOCK_RULE_TABLE=$(abspath $(3)) \
    CLOCK_RULE_BASELINE=$(if $(4),$(abspath $(4))) CLOCK_RULE_MIN_SHARE=$(5) \
    CLOCK_RULE_NAME=$(if $(5),$(CLOCK_RULE_NAME)) $(CLOCK_RULE_TOOL) checks/clock_rule.tcl > $(6) 2>&1

ifneq ($(BUILD),$(GRADE_BUILD))

.PHONY: grade-check-clock-rule grade-check-clock-rule-bad

grade-check-clock-rule:
	@mkdir -p $(CLOCK_RULE_DIR)
	rm -f $(CLOCK_RULE_BASELINE) $(CLOCK_RULE_DIR)/grade.txt
	$(call clock_rule,$(SENSOR_READY_FINAL).def,$(SENSOR_READY_FINAL).spef,$(CLOCK_RULE_BASELINE),,,$(CLOCK_RULE_DIR)/sensor_ready.log); \
	status=$$?; \
	grep -E '^(# |MEASURED clock_rule|FAIL clock_rule)' $(CLOCK_RULE_DIR)/sensor_ready.log || tail -5 $(CLOCK_RULE_DIR)/sensor_ready.log; \
	test $$status -eq 0 && grep -q '^MEASURED clock_rule' $(CLOCK_RULE_DIR)/sensor_ready.log
	$(call clock_rule,$(GRADE_FINAL).def,$(GRADE_FINAL).spef,$(CLOCK_RULE_DIR)/grade.txt,$(CLOCK_RULE_BASELINE),$(CLOCK_RULE_SHARE),$(CLOCK_RULE_DIR)/grade.log); \
	status=$$?; \
	grep -E '^(# |PASS clock_rule|FAIL clock_rule)' $(CLOCK_RULE_DIR)/grade.log || tail -5 $(CLOCK_RULE_DIR)/grade.log; \
	test $$status -eq 0 && grep -q '^PASS clock_rule' $(CLOCK_RULE_DIR)/grade.log

# Bad inputs: copies of the final DEF without its rules, the nets' references to them and the taper flags,
# and with every routed segment written as taper
CLOCK_RULE_BAD = $(CLOCK_RULE_DIR)/bad

grade-check-clock-rule-bad:
	rm -rf $(CLOCK_RULE_BAD)
	mkdir -p $(CLOCK_RULE_BAD)
	awk '/^NONDEFAULTRULES / { skip = 1 } !skip { print } /^END NONDEFAULTRULES/ { skip = 0 }' $(GRADE_FINAL).def \
	    | sed -e 's/ + NONDEFAULTRULE [^ ]*//' -e 's/^\( *\(+ ROUTED\|NEW\) [^ ]*\) TAPER /\1 /' > $(CLOCK_RULE_BAD)/stripped.def
	! grep -qE 'NONDEFAULTRULE|TAPER' $(CLOCK_RULE_BAD)/stripped.def
	$(call clock_rule,$(CLOCK_RULE_BAD)/stripped.def,,$(CLOCK_RULE_BAD)/stripped.txt,,$(CLOCK_RULE_SHARE),$(CLOCK_RULE_BAD)/stripped.log); \
	status=$$?; \
	grep -E '^(# |FAIL clock_rule|PASS clock_rule)' $(CLOCK_RULE_BAD)/stripped.log || tail -5 $(CLOCK_RULE_BAD)/stripped.log; \
	test $$status -ne 0 && grep -qE '^FAIL clock_rule 0\.00% of [0-9.]+ um of trunk wire on M4 to M7' $(CLOCK_RULE_BAD)/stripped.log
	sed -e 's/^\( *\(+ ROUTED\|NEW\) [^ ]*\) (/\1 TAPER (/' $(GRADE_FINAL).def > $(CLOCK_RULE_BAD)/tapered.def
	! grep -qE '^ *(\+ ROUTED|NEW) [^ ]+ \(' $(CLOCK_RULE_BAD)/tapered.def
	$(call clock_rule,$(CLOCK_RULE_BAD)/tapered.def,,$(CLOCK_RULE_BAD)/tapered.txt,,$(CLOCK_RULE_SHARE),$(CLOCK_RULE_BAD)/tapered.log); \
	status=$$?; \
	grep -E '^(FAIL clock_rule|PASS clock_rule)' $(CLOCK_RULE_BAD)/tapered.log || tail -5 $(CLOCK_RULE_BAD)/tapered.log; \
	test $$status -ne 0 && grep -qE '^FAIL clock_rule 0\.00% of [0-9.]+ um of trunk wire on M4 to M7 at double spacing, at least' \
	    $(CLOCK_RULE_BAD)/tapered.log

endif
