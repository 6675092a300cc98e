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
# an inverter, an even one in a buffer, and scan_out repeats scan_in after as many
# cycles as the chain is long.
set scan_enable [port_net scan_en]
set report [open $stage_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock flops
    if {[llength $flops] == 0} {
        error "scan chain $index on $clock is empty"
    }
    set previous [port_net scan_in\[$index\]]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set previous [output_net $flop QN]
    }

    set out_net [port_net scan_out\[$index\]]
    foreach term [$out_net getITerms] {
        if {[string match TIELO* [[[$term getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$term getInst]
        }
    }
    set inverting [expr {[llength $flops] % 2}]
    set master [$db findMaster [expr {$inverting ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
    set driver [odb::dbInst_create $block $master scan_out_driver_$index]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    $driver setLocation {*}[location [lindex $flops end]]
    $driver setPlacementStatus PLACED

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
