# Hand-off views of the finished block: the abstract, or the parasitics and timing model of one corner

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOW_BUILD)/final/$block_name.odb
set view_dir $::env(FLOW_VIEW_DIR)

# Writer's stamp
# The writers open a LEF or Liberty file with a comment that names their version, and put the
# version into the SPEF header. We drop it, so that a view changes only when the block does.
proc drop_stamp {path first_statement} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set start [regexp -inline -indices -line $first_statement $text]
    if {$start eq ""} {
        error "$path has no line matching $first_statement"
    }
    set stream [open $path w]
    puts -nonewline $stream [string range $text [lindex $start 0 0] end]
    close $stream
}

proc clear_spef_stamp {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set header_end [string first "\n*NAME_MAP" $text]
    if {$header_end < 0} {
        error "$path has no name map"
    }
    set header [string range $text 0 $header_end]
    regsub -all -line {^\*(DATE|VERSION) .*$} $header {*\1 ""} header
    set stream [open $path w]
    puts -nonewline $stream $header[string range $text [expr {$header_end + 1}] end]
    close $stream
}

if {$::env(FLOW_VIEW) eq "abstract"} {
    # Abstract
    # Within 2 um of the edge the obstructions follow the wires, so that every pin can be reached,
    # and further in they close the busy layers. The chip then routes no wire through gaps of the
    # block's own M1 to M7 wiring, whose coupling the block's timing never saw.
    write_abstract_lef -edge_detail 2 $view_dir/$block_name.lef
    drop_stamp $view_dir/$block_name.lef {^VERSION }
} else {
    if {[llength $corners] != 1} {
        error "a timing model is written for one corner, not $corners"
    }
    lassign [dict get {slow {ss max} typical {tt typical} fast {ff min}} $corners] suffix rc_corner

    # Parasitics of this corner
    # Slow times with the maximum RC, typical with the typical and fast with the minimum. The kit has one
    # rule set with a single model, so the three come from that model. The rules hold no via
    # resistance, so the platform's values are set on the cut layers first.
    source $platform/setRC.tcl
    foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
        if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
            error "$layer has no resistance for extraction"
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $view_dir/${block_name}_$rc_corner.spef
    write_spef $spef
    clear_spef_stamp $spef

    # Constraints without drivers
    # The timer counts a port's driving cell into every arc of a timing model, which would make
    # hold at the chip level look better than flat timing shows. The model is written from a copy
    # of the mission constraints without the set_driving_cell lines.
    set stream [open $::env(FLOW_SDC)]
    set constraints [split [read $stream] \n]
    close $stream
    set model_sdc $stage_dir/${block_name}_$corners.sdc
    set stream [open $model_sdc w]
    puts $stream [join [lsearch -all -inline -not -regexp $constraints {^\s*set_driving_cell\s}] \n]
    close $stream

    # Timing model
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    set model $view_dir/${block_name}_$suffix.lib
    write_timing_model -library_name ${block_name}_$suffix -cell_name $block_name $model
    drop_stamp $model {^library \(}
}
