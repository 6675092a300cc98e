# flexen_dba clock trees

source $::env(FLOW_DIR)/setup.tcl
load_stage place
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins off the trees
# The tree builder would put the 33 SRAMs on a macro tree of their own, early against
# the registers that drive them, and each of their 3,000 inputs would then need hold
# buffers. We take the clock pins off here and hang each one, after the tree, on the
# branch of a register that drives that SRAM and shares its clock.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set launchers {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$term getNet]]
        if {$driver ne "" && [is_flop $driver]} {
            lappend launchers [$driver getName]
        }
    }
    foreach pin {clk rclk wclk} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            continue
        }
        set clock_net [$term getNet]
        set peers {}
        foreach flop [lsort -unique $launchers] {
            if {[[[$block findInst $flop] findITerm CLK] getNet] eq $clock_net} {
                lappend peers $flop
            }
        }
        if {$peers eq ""} {
            foreach other [$clock_net getITerms] {
                if {[[$other getMTerm] getName] eq "CLK" && [is_flop [$other getInst]]} {
                    lappend peers [[$other getInst] getName]
                }
            }
        }
        if {$peers eq ""} {
            error "no register shares the clock of [plain_name $inst]/$pin"
        }
        lappend sram_clocks [list [$inst getName] $pin $peers]
        $term disconnect
    }
}

# Trees
# Clock wires are estimated as M5, where the trunks run, instead of the platform's
# average over all layers.
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_tree_buffers -max_skew $clock_max_skew

# SRAM clock pins onto the register tree
# Each SRAM clock pin gets a buffer of its own, fed from the tree sram_clock_lead
# levels above the leaf of its nearest launching register. A macro
# clock pin loads a net as much as 50 flops do, and hung on the tree directly a few
# of them slowed every register behind that net by up to 170 ps. The earlier clock
# gives the SRAM inputs part of the 50 ps of hold that they need, and the read paths
# as much again in setup.
set sram_index 0
foreach item $sram_clocks {
    lassign $item name pin peers
    set inst [$block findInst $name]
    set pin_box [[$inst findITerm $pin] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach peer $peers {
        lassign [centre [$block findInst $peer]] peer_x peer_y
        set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $peer
            set best_distance $distance
        }
    }
    set net [[[$block findInst $best] findITerm CLK] getNet]
    set below [$block findInst $best]
    for {set level 0} {$level < $sram_clock_lead} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            break
        }
        set below $driver
        set net [[$driver findITerm A] getNet]
    }

    # The new buffer stands beside the tree cell that it parallels, so that the tree
    # net gains no wire and the buffer drives the run to the SRAM.
    lassign [centre $below] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$sram_index]
    set sram_net [odb::dbNet_create $block sram_clock_net_$sram_index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sram_net
    [$inst findITerm $pin] connect $sram_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr sram_index
}

# Tree trim
# The tree builder balances the branches behind the clock gates only coarsely (they
# came out about 10 ps later than the free ones), and the SRAM buffers load the trunk
# unevenly. Going down the tree level by level, each buffer and clock gate is resized,
# or given another threshold flavour, to bring the mean arrival of the registers below
# it nearest the clock's mean, without passing the slew limit at its loads. A leaf that
# stays early at its slowest allowed size gets a delay buffer ahead of it.
source $::env(FLOW_DIR)/clock_trim.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock $balanced_clocks {
    lassign [trim_tree $clock] target changed delayed
    puts [format "Tree trim %s: mean %.1f ps, %d cells changed, %d leaves delayed" $clock $target $changed $delayed]
}

# clk and axi_clk balanced
# Both trees start from one chip source and their paths are timed as synchronous, so
# the earlier tree gets delay buffers at its root until the mean arrivals at the
# registers differ by less than one buffer.
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        foreach pin_clock [get_property $pin clocks] {
            if {[get_property $pin_clock name] eq $clock} {
                set total [expr {$total + [get_property $pin arrival_max_rise]}]
                incr count
            }
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign $balanced_clocks first second
set gap [expr {[mean_latency $first] - [mean_latency $second]}]
set early [expr {$gap > 0 ? $second : $first}]
set gap [expr {abs($gap)}]
set added 0
while {$gap > $balance_step} {
    set port_net [get_nets -of_objects [get_ports $early]]
    set buffer [insert_buffer -buffer_cell $balance_buffer -net [get_name $port_net] \
        -buffer_name ${early}_balance -net_name ${early}_balance]
    estimate_parasitics -placement
    set new_gap [expr {abs([mean_latency $first] - [mean_latency $second])}]
    if {$new_gap >= $gap} {
        remove_buffers [list [get_name $buffer]]
        estimate_parasitics -placement
        break
    }
    set gap $new_gap
    incr added
}
puts [format "Clock balance: %s %.1f ps, %s %.1f ps, %d buffers added" \
    $first [mean_latency $first] $second [mean_latency $second] $added]

# Timing repair behind the trees
# The constraints are read again, so that port delays count from the registers' mean
# clock arrival on the new trees, and the shift mode joins.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "Hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
detailed_placement
check_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_scenes
save_stage
