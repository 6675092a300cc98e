# The 1.1 GHz block laid out anew, flexen_dba_1g1
#
# The function of release 1.3 with the corrections patch, at the block's clocks, laid out with the
# grade's flow (spare islands before routing, the clock rule, LVT first) in the outline, macro columns
# and pins of release 1.3 and on the block's power grid. The grade's rules (grade.mk and its bench,
# spare and view rules) build it in build/flexen_dba_1g1 through a sub-make that names the level in
# GRADE; the stage scripts in flow/flexen_dba_1g1 source the grade's and the block's. Its views carry
# the design's name, flexen_dba.

LEVEL_1G1 = $(DESIGN)_1g1
LEVEL_1G1_BUILD = build/$(LEVEL_1G1)

# Settings of the grade's rules that differ: the block's mission constraints, the specification's 2.5%
# on each rail, and the routed stage's misses under a key prefix of the level's own
LEVEL_1G1_MAKE = $(MAKE) GRADE=$(LEVEL_1G1) \
    GRADE_SDC_PARTS_FUNC="constraints/$(DESIGN).func.sdc constraints/$(DESIGN).sensor_ready.sdc" \
    GRADE_VDD_LIMIT=2.5 GRADE_VSS_LIMIT=2.5 GRADE_ROUTE_CLEAN_PREFIX=1g1_

ifeq ($(BUILD),$(LEVEL_1G1_BUILD))

# Inside the level's sub-make: its stage scripts source the grade's, which join each stage's input
# checksum beside the block's that grade.mk adds
LEVEL_1G1_GRADE_SCRIPTS = $(FLOW_DIR)/$(DESIGN)_1g2
floorplan_inputs += $(LEVEL_1G1_GRADE_SCRIPTS)/floorplan.tcl $(LEVEL_1G1_GRADE_SCRIPTS)/pins.tcl
place_inputs += $(LEVEL_1G1_GRADE_SCRIPTS)/place.tcl
cts_inputs += $(LEVEL_1G1_GRADE_SCRIPTS)/clock.tcl
route_inputs += $(LEVEL_1G1_GRADE_SCRIPTS)/route.tcl
eco_inputs += $(LEVEL_1G1_GRADE_SCRIPTS)/eco.tcl $(LEVEL_1G1_GRADE_SCRIPTS)/eco/10_clock_trim.tcl \
    $(LEVEL_1G1_GRADE_SCRIPTS)/eco/90_spare_reach.tcl

else

# Each target runs the grade's target of the same name for this level: sources, synthesis, layout
# stages, GDS and views; the bench, with coverage and mutants, random starts and the proofs of the
# reference and routed netlists; the early sign-off of the placed design, the floorplan and scan check
# (LEVEL_1G1_CHECK_STAGE), router cleanliness, the own checks, sign-off and the picture. Random starts
# take LEVEL_1G1_SEEDS.
LEVEL_1G1_TARGETS = src synth floorplan place cts route eco final gds views bench bench-full random-start equiv \
    route-equiv early check-floorplan check-route checks signoff picture
LEVEL_1G1_CHECK_STAGE ?= place
LEVEL_1G1_SEEDS ?= $(shell seq 1 20)

.PHONY: $(addprefix 1g1-,$(LEVEL_1G1_TARGETS))
$(addprefix 1g1-,$(LEVEL_1G1_TARGETS)): 1g1-%:
	$(LEVEL_1G1_MAKE) GRADE_CHECK_STAGE=$(LEVEL_1G1_CHECK_STAGE) GRADE_SEEDS="$(LEVEL_1G1_SEEDS)" grade-$*

endif
