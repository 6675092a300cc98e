# flexen_dba_b4 clock trees: the block's trees, SRAM clock buffers, trim, balance and a first repair
# without SLVT, then a second setup repair with SLVT on what still fails, as in the grade

source $::env(FLOW_DIR)/flexen_dba/clock.tcl
source $::env(FLOW_DIR)/flexen_dba_1g2/timing_report.tcl
report_classes cts_lvt

# SLVT pass
# Repair at this stage sizes every cell for slack and area, met paths too, so the pass is held to the
# cells of failing paths.
unset_dont_use $slvt_cells
estimate_parasitics -placement
repair_timing -setup -few_cells
detailed_placement
check_placement
report_worst_slack -max
report_worst_slack -min
report_scenes
report_classes cts
save_stage
