# Clock tree trim: buffers and clock gates sized toward the clock's mean arrival

# Cells of a clock network with the registers below each, and their depth
proc tree_cells {pin depth} {
    set found {}
    set registers {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[regexp {^(DFF|SDF)} $master]} {
            lappend registers $load
        } elseif {[regexp {^(BUF|ICG)} $master]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lassign [tree_cells $output [expr {$depth + 1}]] below below_registers
            set found [concat $found $below]
            if {[llength $below_registers] > 0} {
                lappend found [list [get_full_name $cell] $depth $below_registers]
            }
            set registers [concat $registers $below_registers]
        }
    }
    return [list $found $registers]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc arrival_error {pins target} {
    return [expr {abs([mean_arrival $pins] - $target)}]
}

proc load_slew {cell} {
    set slew 0.0
    set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $load slew_max_rise])}]
    }
    return $slew
}

# Master of the cell that brings its registers nearest the target; the cell keeps it
proc best_master {cell pins target} {
    set current [get_property [get_cells $cell] ref_name]
    regexp {^(BUF|ICG)} $current -> family
    set best $current
    set best_error [arrival_error $pins $target]
    foreach size [dict get $::clock_trim_cells $family] {
        foreach vt $::clock_trim_flavours {
            set candidate ${size}_ASAP7_75t_$vt
            if {$candidate eq $current || [get_lib_cells -quiet */$candidate] eq ""} {
                continue
            }
            replace_cell $cell $candidate
            set error [arrival_error $pins $target]
            if {$error < $best_error && [load_slew $cell] <= $::clock_trim_slew} {
                set best $candidate
                set best_error $error
            }
        }
    }
    replace_cell $cell $best
    return [list $best $best_error]
}

# A leaf that stays early with its slowest allowed size gets a delay buffer ahead of it.
proc delay_leaf {cell pins target} {
    set block [ord::get_db_block]
    set inst [$block findInst $cell]
    set input [$inst findITerm A]
    set net [$input getNet]
    set master [get_property [get_cells $cell] ref_name]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_trim_delay] ${cell}_delay]
    set delayed [odb::dbNet_create $block ${cell}_delayed]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    $input disconnect
    $input connect $delayed
    set box [$inst getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    lassign [best_master $cell $pins $target] best error
    if {$error < $::clock_trim_tolerance} {
        return 1
    }
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
    replace_cell $cell $master
    return 0
}

proc trim_tree {clock} {
    lassign [tree_cells [get_ports $clock] 0] cells registers
    set target [mean_arrival $registers]
    set changed 0
    set delayed 0
    foreach item [lsort -integer -index 1 $cells] {
        lassign $item cell depth pins
        if {[arrival_error $pins $target] <= $::clock_trim_tolerance} {
            continue
        }
        set current [get_property [get_cells $cell] ref_name]
        if {![regexp {^(BUF|ICG)[^_]*_ASAP7_75t_(R|L|SL)$} $current -> family]} {
            continue
        }
        lassign [best_master $cell $pins $target] best error
        if {$best ne $current} {
            incr changed
        }
        set leaf [expr {[llength [get_pins -of_objects [get_nets -of_objects \
            [get_pins -of_objects [get_cells $cell] -filter "direction == output"]] -filter "direction == input"]] == [llength $pins]}]
        if {$family eq "BUF" && $leaf && $error > $::clock_trim_tolerance && [mean_arrival $pins] < $target} {
            incr delayed [delay_leaf $cell $pins $target]
        }
    }
    return [list $target $changed $delayed]
}
