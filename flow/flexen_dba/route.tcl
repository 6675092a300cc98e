# flexen_dba routing

source $::env(FLOW_DIR)/setup.tcl
load_stage cts
set block [ord::get_db_block]

# Signals and clocks stay on M2 to M7, with M1 for pin access only. M8 and M9 carry the
# supply grid alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
report_scenes
global_route -start_incremental

# Clock trim on the global routes
# Routed clock wires left the registers of clk about 17 ps further apart than the
# placement estimate of the clock stage showed, so the tree is trimmed once more here.
source $::env(FLOW_DIR)/clock_trim.tcl
lassign [trim_tree clk] target changed delayed
puts [format "Tree trim clk: mean %.1f ps, %d cells changed, %d leaves delayed" $target $changed $delayed]

repair_timing -setup
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "Hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $stage_dir/route_drc.rpt
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min
report_scenes
save_stage
