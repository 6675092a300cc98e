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
# level that is laid out anew
CORRECTIONS_PATCH = eco/corrections/spec.patch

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

# The layout names the synthesized netlist by its absolute path
$(abspath $(SYNTH_NETLIST)): $(SYNTH_NETLIST)

# Sign-off configuration, and the layouts and netlists that the checks read
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
PLACED_DEF ?= $(BUILD)/place/$(DESIGN).def
ROUTE_NETLIST ?= $(BUILD)/route/$(DESIGN).v
FINAL_NETLIST ?= $(BUILD)/final/$(DESIGN).v
EARLY_INPUT ?= $(SYNTH_NETLIST)

# Sources, bench, coverage and mutants, the early sign-off of the placed design, the flow through
# detailed routing with its netlist proved against the RTL, and the floorplan and scan targets.
# Release 1.1 adds its bench, which must fail on the 1.0 RTL, and its ECO stage on the routed 1.0
# database, proved against the patched RTL. Release 1.2 adds the spare stage on the 1.1 database,
# its proof against the 1.1 RTL and its frozen table and goals, whose locked part needs the bench and
# the placement figures too. Release 1.3 adds its bench with the directed run of review case S8, that
# run's failure on the 1.2 RTL, its random-start runs without the reset order rule, the metal-only stage
# on the 1.2 database, its routed checks, sign-off's frozen table and goals, and its proof against the
# patched RTL: the reference netlist against the RTL, and sign-off's equiv check of the layout against
# the reference netlist. The bench also runs from random
# start values, and must fail there with the reset drive of the 1.0 bench. The bench checks need no
# layout, so `make -j3 ci` runs them beside the flow.
.PHONY: ci ci-bench ci-early ci-equiv ci-nsr ci-nsr-layout ci-random-start ci-spare-layout ci-sensor-ready \
    ci-sensor-ready-layout ci-grade ci-grade-layout ci-grade-frozen ci-b4 ci-b4-layout early
ci: ci-bench ci-early ci-equiv check-floorplan check-route ci-nsr ci-nsr-layout ci-random-start ci-spare-layout \
    ci-sensor-ready ci-sensor-ready-layout ci-grade ci-grade-layout ci-grade-frozen ci-b4 ci-b4-layout

# Seeds of the 1.3 random-start runs in CI; the release run takes 20 or more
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

# Release 1.4, the 1.2 GHz grade: its bench at 833 ps, random-start runs and the proof of its reference
# netlist; its flow through detailed routing with the early sign-off of the placed design, the
# floorplan and scan checks, router cleanliness, the proof of the routed netlist against the RTL, and
# sign-off's frozen table against 1.3
CI_GRADE_SEEDS ?= 1 2 3 4 5

ci-grade: grade-src
	$(MAKE) grade-bench
	$(MAKE) grade-random-start GRADE_SEEDS="$(CI_GRADE_SEEDS)"
	$(MAKE) grade-equiv

# The grade's sub-makes share its sources and synthesis, so its layout follows its bench; its frozen
# table needs the 1.3 final database, which ci-sensor-ready-layout builds
ci-grade-layout: ci-grade
	$(MAKE) grade-route
	$(MAKE) grade-early
	FLOW_CHECK_SPARE_LIST= $(GRADE_MAKE) check-floorplan FLOW_CHECK_STAGE=place
	$(GRADE_MAKE) check-route
	$(MAKE) grade-route-equiv
	$(MAKE) grade-final

ci-grade-frozen: ci-grade-layout ci-sensor-ready-layout
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,placement,frozen,goals --out $(GRADE_BUILD)/signoff_frozen

# Release 1.5, the 4-bank derivative: its bench at four banks with coverage and mutants and its random
# starts; the proof of its reference netlist and its flow through detailed routing with the early
# sign-off of the placed design, the floorplan and scan checks, router cleanliness and the proof of the
# routed netlist against the RTL
CI_B4_SEEDS ?= 1 2 3 4 5

ci-b4: b4-src
	$(MAKE) b4-bench-full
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

# Every stage from a clean checkout to GDS and the hand-off views, then sign-off and the checks of our own
.PHONY: signoff
signoff: final gds views
	$(MAKE) reset-sim
	$(MAKE) reset-sim RESET_NETLIST=$(FINAL_NETLIST)
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) checks check-route
	$(MAKE) check-floorplan FLOW_CHECK_STAGE=final
	$(MAKE) check-release-1.0
	$(MAKE) nsr-signoff
	$(MAKE) check-release-1.1
	$(MAKE) spare-signoff
	$(MAKE) check-release-1.2
	$(MAKE) sensor-ready-signoff
	$(MAKE) check-release-1.3
	$(MAKE) grade-signoff
	$(MAKE) b4-signoff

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
