# Hand-off views of the finished block: the abstract, or the timing model of one corner

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOW_BUILD)/final/$block_name.odb
set view_dir $::env(FLOW_VIEW_DIR)

if {$::env(FLOW_VIEW) eq "abstract"} {
    write_abstract_lef $view_dir/$block_name.lef
} else {
    # Constraints without drivers
    # The timer counts a port's driving cell into every arc of a timing model, which would make
    # hold at the chip level look better than flat timing shows. The model is written from a copy
    # of the mission constraints without the set_driving_cell lines.
    if {[llength $corners] != 1} {
        error "a timing model is written for one corner, not $corners"
    }
    set stream [open $::env(FLOW_SDC)]
    set constraints [split [read $stream] \n]
    close $stream
    set model_sdc $stage_dir/${block_name}_$corners.sdc
    set stream [open $model_sdc w]
    puts $stream [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\s}] \n]
    close $stream

    # Timing model
    read_spef $::env(FLOW_BUILD)/final/$block_name.spef
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    set suffix [dict get {slow ss typical tt fast ff} $corners]
    write_timing_model -library_name ${block_name}_$suffix -cell_name $block_name $view_dir/${block_name}_$suffix.lib
}
