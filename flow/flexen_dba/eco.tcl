# flexen_dba ECO on the routed database
#
# The frozen design rebuilds the routed database unchanged, and each ECO is a scripted
# edit on it here. Without one the stage fills the rows and passes the design on.

source $::env(FLOW_DIR)/setup.tcl
load_stage route
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Patches
# Each file in the ECO folder is a Tcl edit (cells sized, buffered or added), applied in
# name order, with the wiring of the nets that it touched routed anew.
set patches [lsort [glob -nocomplain $::env(FLOW_ECO_DIR)/*.tcl]]
if {$patches ne ""} {
    global_route -start_incremental
    foreach patch $patches {
        puts "ECO patch [file tail $patch]"
        source $patch
    }
    detailed_placement
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $stage_dir/eco_drc.rpt
}

# Filler
filler_placement $filler_cells
global_connect
check_placement

save_stage
