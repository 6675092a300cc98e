# flexen_dba build: synthesis, layout, equivalence and sign-off
#
# Every result is rebuilt from committed files when the content of its inputs changes. Each stage
# keeps inputs.sha, a hash of its input files and settings that is rewritten only when it differs,
# and its results depend on that file rather than on the dates of the inputs.

DESIGN = flexen_dba
NUM_BANKS ?= 8
BUILD ?= build/$(DESIGN)

.PHONY: all
all: synth

empty :=
space := $(empty) $(empty)
comma := ,

# Stage stamp from settings and input files. The new hash goes to a file of this shell's own, so that
# sub-makes that run side by side and check one stamp do not race.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(strip $(1))'; sha256sum $(2); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# Sources
RTL_LIST = rtl/files.f
RTL_FILES = $(if $(wildcard $(RTL_LIST)),$(shell sed -e 's@//.*@@' -e 's/\#.*//' $(RTL_LIST) | awk 'NF && $$1 !~ /^[-+]/ {print $$1}'))
RTL_INCLUDES = $(if $(wildcard $(RTL_LIST)),$(foreach folder,$(shell sed -n 's/^[[:space:]]*+incdir+//p' $(RTL_LIST) | tr '+' ' '),$(wildcard $(folder)/*)))

# Corrections to the 1.3 RTL and bench, applied after the 1.1 and 1.3 specification patches by every
# level that is laid out anew, the mends of the map bound and report rate on top of them, and the mends of
# those (the estimate command behind a side-lane report, and the bench's reports of the map being finalized)
CORRECTIONS_PATCH = eco/corrections/spec.patch
MAP_BOUND_PATCH = eco/map_bound/spec.patch
MAP_MENDS_PATCH = eco/map_mends/spec.patch

# Constraints; the SDCs source signoff's port-budget procedures (sdc.tcl) from this file
FUNC_SDC = constraints/$(DESIGN).func.sdc
SHIFT_SDC = constraints/$(DESIGN).shift.sdc
SIGNOFF_SDC_PROCS ?= $(realpath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export SIGNOFF_SDC_PROCS

# Macros: kit SRAMs and the sensor's own views
SRAM_MASTERS = fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32
MACRO_MASTERS = $(SRAM_MASTERS) pvt_sensor
MACRO_LIBS_SLOW = $(SRAM_MASTERS:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib) views/pvt_sensor_ss.lib
MACRO_LIBS_FAST = $(SRAM_MASTERS:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib) views/pvt_sensor_ff.lib
MACRO_LEFS = $(SRAM_MASTERS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef) views/pvt_sensor.lef
MACRO_MODELS = $(MACRO_MASTERS:%=models/%.sv)

FLOW_BLOCK = $(DESIGN)
FLOW_BUILD = $(BUILD)

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
include eco/nsr/nsr.mk
include eco/spare/spare.mk
include eco/sensor_ready/bench.mk
include eco/sensor_ready/sensor_ready.mk
include signoff/drc_review.mk
include flow/flexen_dba_1g2/grade.mk
include flow/flexen_dba_1g2/bench.mk
include flow/flexen_dba_1g2/spares.mk
include flow/flexen_dba_1g2/clock_rule.mk
include flow/flexen_dba_b4/b4.mk
include flow/flexen_dba_b4/bench.mk
include flow/flexen_dba_1g1/1g1.mk
include eco/corrections/corrections.mk
include eco/map_bound/map_bound.mk
include eco/map_mends/map_mends.mk

# The layout names the synthesized netlist by its absolute path
$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST)

# Sign-off configuration, and the layouts and netlists that the checks read
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
PLACED_DEF ?= $(BUILD)/place/$(DESIGN).def
ROUTE_NETLIST ?= $(BUILD)/route/$(DESIGN).v
FINAL_NETLIST ?= $(BUILD)/final/$(DESIGN).v
EARLY_INPUT ?= $(SYNTH_NETLIST)

# CI: the three levels that carry the corrected RTL, each with sign-off's lock, design and bench checks,
# random starts from five seeds with no listed miss, the proof of its reference netlist against the RTL,
# its flow through detailed routing, the early sign-off of the placed design, the floorplan and scan
# check on the placed design, router cleanliness and the proof of the routed netlist. The 1.1 GHz block
# and the derivative add coverage and mutants, and the grade adds sign-off's frozen table and goals
# against the block's final database. The current bench must also fail on the older RTL in every run added
# for a mended bug: on the 1.3 RTL, on the corrected RTL and, at four banks, on the map-bound RTL.
# `make -j3 ci` runs the three levels side by side.
.PHONY: ci ci-1g1 ci-1g1-layout ci-grade ci-grade-layout ci-grade-frozen ci-b4 ci-b4-layout
ci: ci-1g1 ci-1g1-layout ci-grade ci-grade-layout ci-grade-frozen ci-b4 ci-b4-layout

# The 1.1 GHz block, flexen_dba_1g1
CI_1G1_SEEDS ?= 1 2 3 4 5

ci-1g1: 1g1-src
	$(MAKE) 1g1-bench-full
	$(MAKE) corrections-bench-1.3
	$(MAKE) map-bound-bench-before
	$(MAKE) 1g1-random-start LEVEL_1G1_SEEDS="$(CI_1G1_SEEDS)"
	$(MAKE) 1g1-equiv

# The level's sub-makes share its sources and synthesis, so its layout follows its bench. The final
# stage writes the DEF that the grade's frozen table starts from.
ci-1g1-layout: ci-1g1
	$(MAKE) 1g1-route
	$(MAKE) 1g1-early
	FLOW_CHECK_SPARE_LIST= $(MAKE) 1g1-check-floorplan LEVEL_1G1_CHECK_STAGE=place
	$(MAKE) 1g1-check-route
	$(MAKE) 1g1-route-equiv
	$(MAKE) 1g1-final

# The 1.2 GHz grade, flexen_dba_1g2, with its bench at 833 ps
CI_GRADE_SEEDS ?= 1 2 3 4 5

ci-grade: grade-src
	$(MAKE) grade-bench
	$(MAKE) grade-random-start GRADE_SEEDS="$(CI_GRADE_SEEDS)"
	$(MAKE) grade-equiv

# The grade's sub-makes share its sources and synthesis, so its layout follows its bench
ci-grade-layout: ci-grade
	$(MAKE) grade-route
	$(MAKE) grade-early
	FLOW_CHECK_SPARE_LIST= $(GRADE_MAKE) check-floorplan FLOW_CHECK_STAGE=place
	$(GRADE_MAKE) check-route
	$(MAKE) grade-route-equiv
	$(MAKE) grade-final

ci-grade-frozen: ci-grade-layout ci-1g1-layout
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,placement,frozen,goals --out $(GRADE_BUILD)/signoff_frozen

# The 4-bank derivative, flexen_dba_b4, with its bench at four banks
CI_B4_SEEDS ?= 1 2 3 4 5

ci-b4: b4-src
	$(MAKE) b4-bench-full
	$(MAKE) map-mends-bench-before
	$(MAKE) b4-random-start B4_SEEDS="$(CI_B4_SEEDS)"

# The derivative's sub-makes share its synthesis, so the proof of the reference netlist and the layout
# follow it in turn
ci-b4-layout: b4-src
	$(MAKE) b4-synth
	$(MAKE) b4-equiv
	$(MAKE) b4-route
	$(MAKE) b4-early
	FLOW_CHECK_SPARE_LIST= $(MAKE) b4-check-floorplan B4_CHECK_STAGE=place
	$(MAKE) b4-check-route
	$(MAKE) b4-route-equiv

# Checks of releases 1.0 to 1.3, outside CI. Each rebuilds the released databases that it reads:
# release 1.0's bench, coverage and mutants, its early sign-off and the proof of its routed netlist;
# the bench from random start values, its failure with the reset drive of the 1.0 bench and its pass
# under the S8 reset rule; release 1.1's bench and its failure on the 1.0 RTL, and the proof and
# routed check of its ECO stage; release 1.2's proof, routed check, frozen table and goals; release
# 1.3's bench with the directed S8 runs, their failure on the 1.2 RTL, random starts and their failure
# on the 1.2 RTL, and the proof, routed check, frozen table and goals of its metal-only stage.
.PHONY: ci-bench ci-early ci-equiv ci-random-start ci-nsr ci-nsr-layout ci-spare-layout ci-sensor-ready \
    ci-sensor-ready-layout early
CI_SENSOR_READY_SEEDS ?= 1 2 3 4 5

ci-sensor-ready: sensor-ready-src
	$(MAKE) sensor-ready-bench
	$(MAKE) sensor-ready-bench-1.2
	$(MAKE) sensor-ready-random-start SENSOR_READY_SEEDS="$(CI_SENSOR_READY_SEEDS)"
	$(MAKE) sensor-ready-random-start-1.2

ci-sensor-ready-layout: ci-spare-layout sensor-ready-src
	$(MAKE) sensor-ready-equiv
	$(MAKE) sensor-ready-check-route
	$(MAKE) $(SENSOR_READY_FINAL).def
	signoff run $(SENSOR_READY_SIGNOFF_CONFIG) --only lock,design,bench,placement,frozen,goals,equiv \
	    --out $(SENSOR_READY_BUILD)/signoff_frozen

ci-random-start: bench-random-start
	$(MAKE) bench-random-start-bad
	$(MAKE) bench-random-start-rule

ci-spare-layout: spare-equiv spare-check-route $(SPARE_FINAL).def
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock,design,bench,placement,frozen,goals --out $(SPARE_BUILD)/signoff_frozen

ci-nsr: nsr-bench
	$(MAKE) nsr-bench-1.0

ci-nsr-layout: nsr-equiv nsr-check-route

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

ci-early: place
	$(MAKE) early EARLY_INPUT=$(PLACED_DEF)

ci-equiv: route
	$(MAKE) equiv EQUIV_NETLIST=$(ROUTE_NETLIST)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early

# Sign-off of every level that carries the corrected RTL, from a clean checkout: the 1.1 GHz block and
# the 1.2 GHz grade to GDS and their hand-off views, the derivative to GDS, each with its four-state
# reset run, directed S8 runs, `signoff run` and the checks of our own
.PHONY: signoff
signoff:
	$(MAKE) 1g1-signoff
	$(MAKE) grade-signoff
	$(MAKE) b4-signoff

# Release 1.0 from a clean checkout to GDS and the hand-off views, then sign-off, the checks of our own
# and the release record. Releases 1.1 to 1.3 have nsr-signoff, spare-signoff and sensor-ready-signoff.
.PHONY: signoff-1.0
signoff-1.0: final gds views
	$(MAKE) reset-sim
	$(MAKE) reset-sim RESET_NETLIST=$(FINAL_NETLIST)
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) checks check-route
	$(MAKE) check-floorplan FLOW_CHECK_STAGE=final
	$(MAKE) check-release-1.0

# The rebuilt 1.0 database is the released one: its GDS and netlist have the SHA-256 of the release run
.PHONY: check-release-1.0
check-release-1.0: $(FLOW_GDS) $(FINAL_NETLIST)
	sha256sum -c signoff/release-1.0.sha256

# Project checks without a tool: SLVT share and the sensor's IR drop
SLVT_INPUT ?= $(FLOW_BUILD)/final/$(DESIGN).def
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
# Supply of the slow corner, at which sign-off's power and IR checks run
IR_SUPPLY_V ?= 0.63

.PHONY: check-slvt check-sensor-ir checks
check-slvt:
	tclsh checks/slvt_share.tcl $(SLVT_INPUT)

check-sensor-ir:
	tclsh checks/sensor_ir.tcl $(SIGNOFF_OUT)/ir $(IR_SUPPLY_V)

checks: check-scan check-slvt check-clocks check-sensor-ir

# Routed stage: no router violation and no negative slack that signoff/pending does not list, under the
# level's key prefix where it has one
ROUTE_CLEAN_PREFIX ?=

.PHONY: check-route
check-route: route
	tclsh checks/route_clean.tcl $(FLOW_BUILD)/route/route.log $(FLOW_BUILD)/route/route_drc.rpt signoff/pending $(ROUTE_CLEAN_PREFIX)
