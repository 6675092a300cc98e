# Routed checks and timing of the spare stage's database
#
# The stage made every held net special while it routed, so its database is checked and timed in a
# session of its own, as it was saved.

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOW_STAGE_DIR)/$block_name.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl

set faults [check_wiring]
puts "Spare check: $faults wiring faults"
if {$faults > 0} {
    puts "ERROR spare_check the wiring has $faults faults"
    exit 1
}
detailed_route -check_only -output_drc $stage_dir/check_drc.rpt

# Timing with the routed wires extracted, as a first look before sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_scenes
