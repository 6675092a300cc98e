# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $term connect $net
    }
    return $net
}

# A net that has lost its last load goes, and its driver with it, back through
# buffers, inverters and tie cells until a net that still has loads.
proc remove_dead_logic {net} {
    set removed 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            break
        }
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[$term isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            break
        }
        set next "NULL"
        if {$driver ne ""} {
            set inputs {}
            set outputs 0
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} {
                    lappend inputs $term
                } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    incr outputs
                }
            }
            if {[[$driver getMaster] isBlock] || [is_flop $driver] || [llength $inputs] > 1 || $outputs > 1} {
                break
            }
            if {[llength $inputs] == 1} {
                set next [[lindex $inputs 0] getNet]
            }
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
        set net $next
    }
    return $removed
}

# Output port on a net of its own, with whatever drove it before removed
proc free_output_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set removed 0
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        set removed [remove_dead_logic $old_net]
        set survivor [$block findNet $name]
        if {$survivor ne "NULL"} {
            $survivor rename ${name}_internal
        }
    }
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return [list $net $removed]
}

# New cell with its inputs on the given nets, driving a new net or the given one
proc add_cell {master name inputs output location} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    if {$output eq ""} {
        set output [odb::dbNet_create $block ${name}_net]
    }
    [$cell findITerm Y] connect $output
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    return $output
}

# Core point beside a port on the west edge
proc beside_port {name} {
    set block [ord::get_db_block]
    set box [[$block findBTerm $name] getBBox]
    set core [$block getCoreArea]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 0.27])}]
    return [list [$core xMin] $y]
}

# One new cell between a driver's net and some of its loads
proc insert_driver {master loads parent name} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$cell findITerm A] connect $parent
    [$cell findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $loads {
        $load disconnect
        $load connect $net
        lassign [location [$load getInst]] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    $cell setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $cell setPlacementStatus PLACED
    return $cell
}

# Order for short hops: flops of one clock net together, each group in stripes 10 um
# high walked west to east and back. Hops between branches of the tree (behind
# different clock gates) then come once a group, and so does the hold that their skew
# costs on SI.
proc serpentine {flops} {
    set stripe [dbu 10.0]
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set row [expr {$y / $stripe}]
        lappend keyed [list $flop [[[$flop findITerm CLK] getNet] getName] $row [expr {$row % 2 ? -$x : $x}]]
    }
    # lsort is stable, so the last key sorted is the first that counts.
    set sorted [lsort -integer -index 3 $keyed]
    set sorted [lsort -integer -index 2 $sorted]
    set sorted [lsort -index 1 $sorted]
    return [lmap item $sorted {lindex $item 0}]
}

proc split_even {items count} {
    set parts {}
    set size [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        lappend parts [lrange $items [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
    }
    return $parts
}

# Scan flops by clock
foreach {clock count} $scan_chains {
    set domain($clock) {}
}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![info exists domain($clock)]} {
        error "scan flop [$inst getName] has no chain for clock '$clock'"
    }
    lappend domain($clock) $inst
}

# Chains
# Each clock's flops are cut into columns of equal count, and at more than two chains
# each column into a south and a north half. Falling-edge flops lead their chain so that
# no bit is lost where a falling-edge flop follows a rising-edge one.
set chains {}
foreach {clock count} $scan_chains {
    set rows [expr {$count > 2 && $count % 2 == 0 ? 2 : 1}]
    set by_x [lmap item [lsort -integer -index 1 [lmap flop $domain($clock) {list $flop [lindex [location $flop] 0]}]] {lindex $item 0}]
    foreach column [split_even $by_x [expr {$count / $rows}]] {
        set by_y [lmap item [lsort -integer -index 1 [lmap flop $column {list $flop [lindex [location $flop] 1]}]] {lindex $item 0}]
        foreach part [split_even $by_y $rows] {
            set falling {}
            set rising {}
            foreach flop $part {
                if {[string match SDFL* [[$flop getMaster] getName]]} {
                    lappend falling $flop
                } else {
                    lappend rising $flop
                }
            }
            lappend chains [list $clock [concat [serpentine $falling] [serpentine $rising]]]
        }
    }
}

# Stitching
# The ASAP7 scan flop has only QN, so every hop inverts. A chain of odd length ends in
# an inverter, and scan_out repeats scan_in after as many cycles as the chain is long.
# Both chain ends are ANDed with scan_mode. In the mission mode scan_mode is 0, so the
# scan ports carry a constant and have no timed path there. Chains 0 to 13 could never
# meet the mission mode's port budgets on clk, and shift times them against the
# tester's.
set scan_enable [port_net scan_en]
set scan_mode [port_net scan_mode]
set report [open $stage_dir/scan_chains.txt w]
set index 0
set removed 0
foreach chain $chains {
    lassign $chain clock flops
    if {[llength $flops] == 0} {
        error "scan chain $index on $clock is empty"
    }
    set in_port scan_in\[$index\]
    set previous [add_cell AND2x2_ASAP7_75t_R scan_in_gate_$index \
        [list A [port_net $in_port] B $scan_mode] "" [beside_port $in_port]]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set previous [output_net $flop QN]
    }

    set out_port scan_out\[$index\]
    lassign [free_output_port $out_port] out_net dead_cells
    incr removed $dead_cells
    set inverting [expr {[llength $flops] % 2}]
    if {$inverting} {
        set previous [add_cell INVx2_ASAP7_75t_R scan_out_inverter_$index \
            [list A $previous] "" [location [lindex $flops end]]]
    }
    add_cell AND2x2_ASAP7_75t_R scan_out_gate_$index [list A $previous B $scan_mode] $out_net \
        [beside_port $out_port]

    puts $report "chain $index clock $clock length [llength $flops] output [expr {$inverting ? "inverter" : "buffer"}]"
    foreach flop $flops {
        puts $report "  [plain_name $flop]"
    }
    incr index
}
close $report
if {$index != 16} {
    error "made $index scan chains, not 16"
}
puts "Scan: $removed cells that drove scan_out removed"

# scan_en buffer tree
# Loads are grouped in square tiles sized for the fanout, one buffer a group, level by
# level until the port drives no more than the fanout.
set level 0
set loads [$scan_enable getITerms]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
while {[llength $loads] > $scan_enable_fanout} {
    set tile [expr {max(1, int(sqrt($die_area * $scan_enable_fanout / [llength $loads])))}]
    array unset groups
    foreach load $loads {
        lassign [location [$load getInst]] x y
        lappend groups([expr {$x / $tile}],[expr {$y / $tile}]) $load
    }
    set drivers {}
    set group_index 0
    foreach key [lsort [array names groups]] {
        foreach group [split_even $groups($key) [expr {([llength $groups($key)] + $scan_enable_fanout - 1) / $scan_enable_fanout}]] {
            set cell [insert_driver [$db findMaster $scan_buffer] $group $scan_enable scan_enable_${level}_$group_index]
            lappend drivers [$cell findITerm A]
            incr group_index
        }
    }
    set loads $drivers
    incr level
}
global_connect
puts "Scan: [llength $chains] chains, scan_en tree of $level levels"
