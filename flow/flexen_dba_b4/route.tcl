# flexen_dba_b4 routing: spare islands, the clock rule, then the block's global and detailed routing, as in
# the grade

source $::env(FLOW_DIR)/setup.tcl
load_stage cts
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spare islands
# They go in before routing, so that the derivative can take a metal-only fix like release 1.2.
source $::env(FLOW_DIR)/flexen_dba_1g2/spares.tcl

# Clock nets above the leaves
# Trunk and branch nets get twice the spacing on every clock layer, so that their neighbours, and the
# wires of a later metal-only fix, couple less onto them. The leaf nets, which reach the registers
# from M1, keep the default rule.
create_ndr -name clock_double_spacing -spacing [list [string map {- :} $clock_layers] *2]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [is_flop [$term getInst]]} {
            set leaf 1
            break
        }
        if {[$term isInputSignal] && [[$term getInst] getMaster] ne "" && [[[$term getInst] getMaster] isBlock]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_double_spacing -net [$net getName]
        incr trunk_nets
    }
}
puts "Clock rule: $trunk_nets nets above the leaves at double spacing"

# Global routing and repair
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
report_scenes
global_route -start_incremental

# Clock trim on the global routes, as in the block
source $::env(FLOW_DIR)/clock_trim.tcl
lassign [trim_tree clk] target changed delayed
puts [format "Tree trim clk: mean %.1f ps, %d cells changed, %d leaves delayed" $target $changed $delayed]

# SLVT is free here, so the repair is held to the cells of failing paths.
repair_timing -setup -few_cells
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "Hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
global_route -end_incremental

source $::env(FLOW_DIR)/flexen_dba_1g2/timing_report.tcl
report_classes global_route

# Detailed routing
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $stage_dir/route_drc.rpt
check_placement
global_connect

report_worst_slack -max
report_worst_slack -min
report_scenes
save_stage
