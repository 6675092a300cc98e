# Synthesis of a top that wraps the block, such as the 4-bank derivative's, run by tools.mk
#
# The block's script names flexen_dba and its bank count. Here its reads and its link take the top
# named by SYNTH_TOP instead, whose source sets the parameters of the block it instantiates.

rename read_rtl block_read_rtl
proc read_rtl {args} {
    set options {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -top {
                lappend options -top $::env(SYNTH_TOP)
                incr index
            }
            -parameter {
                incr index
            }
            default {
                lappend options $word
            }
        }
    }
    block_read_rtl {*}$options
}

rename link_design block_link_design
proc link_design {args} {
    block_link_design $::env(SYNTH_TOP)
}

# The derivative's longest search folded the core reset synchronizer's scan bypass into the logic of
# registers that read the reset, so the raw reset pin reached three of them in mission mode and failed
# sign-off's crossings (run 037). The reset synchronizers are therefore kept in their own form.
rename synthesize block_synthesize
proc synthesize {args} {
    foreach cell [get_cells -hierarchical *_reset] {
        if {[get_property $cell ref_name] eq "module"} {
            set_dont_touch $cell
        }
    }
    block_synthesize {*}$args
}

source tools/synth.tcl
