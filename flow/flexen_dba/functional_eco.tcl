# Functional ECO on the routed flexen_dba database
#
# We read the released routed database by its path, wire in the patch that flow/eco_cones.tcl
# took from the new reference netlist, stitch new registers into the nearest chain, place the new
# cells in free sites beside their neighbours with every old cell locked, repair timing on the
# patch alone, route the nets whose pins changed and fill. Old cells keep their places and names.

source $::env(FLOW_DIR)/setup.tcl
load_stage route
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_dont_use $dont_use_cells
source $::env(ECO_PATCH)

proc fail {message} {
    puts "ERROR functional_eco $message"
    exit 1
}

proc stored_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [stored_name $name]]
    if {$inst eq "NULL"} {
        fail "no instance $name in the routed database"
    }
    return $inst
}

proc find_pin {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        fail "[plain_name $inst] has no pin $pin"
    }
    return $term
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Old cells and nets, before the patch
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
}
set touched_nets {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] $net
    }
}
set added {}
set removed {}

# New registers
# Each becomes the scan twin of its reference master, clocked from the leaf net of a register
# that shares its clock in the reference netlist, with scan enable from that register too.
set new_nets {}
proc patch_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create [ord::get_db_block] eco_$name]
        if {$net eq "NULL"} {
            fail "cannot create net eco_$name"
        }
        dict set ::new_nets $name $net
        touch $net
    }
    return [dict get $::new_nets $name]
}

foreach register $eco_registers {
    lassign $register name master pins clock_pin peer_name
    if {![regexp {^(DFF[HL]QNx[0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> plain vt] || ![dict exists $scan_flop_map $plain]} {
        fail "new register $name is a $master, which has no scan twin"
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $plain]_ASAP7_75t_$vt]
    set peer [find_instance $peer_name]
    set inst [odb::dbInst_create $block $scan_master [stored_name $name]]
    if {$inst eq "NULL"} {
        fail "cannot create $name"
    }
    foreach pin {CLK SE} {
        set net [[find_pin $peer $pin] getNet]
        [find_pin $inst $pin] connect $net
        touch $net
    }
    $inst setLocation {*}[location $peer]
    $inst setPlacementStatus PLACED
    lappend added $name
    puts "ECO register $name ([$scan_master getName]) beside [plain_name $peer]"
}

# Nets of the patch: sources keep their nets in the database, the rest are new
proc source_net {net} {
    if {![dict exists $::eco_sources $net]} {
        return [patch_net $net]
    }
    lassign [dict get $::eco_sources $net] name pin
    if {$name eq "port"} {
        set bterm [[ord::get_db_block] findBTerm $net]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "port $net has no net"
        }
        return [$bterm getNet]
    }
    set term [find_pin [find_instance $name] $pin]
    set driven [$term getNet]
    if {$driven eq "NULL"} {
        set driven [patch_net $net]
        $term connect $driven
    }
    touch $driven
    return $driven
}

foreach register $eco_registers {
    lassign $register name master pins clock_pin
    set inst [find_instance $name]
    dict for {pin net} $pins {
        if {$pin ne $clock_pin} {
            [find_pin $inst $pin] connect [source_net $net]
        }
    }
}

# Cone cells, placed at the mean of the cells that they connect
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_[stored_name $name]]
    if {$inst eq "NULL"} {
        fail "cannot create eco_$name ($master)"
    }
    lappend added eco_$name
    dict for {pin net} $pins {
        if {$net in {1'b0 1'b1}} {
            fail "eco_$name has a constant on $pin"
        }
        [find_pin $inst $pin] connect [source_net $net]
    }
}
foreach cell $eco_cells {
    set inst [find_instance eco_[lindex $cell 0]]
    set x 0
    set y 0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [[$neighbour getPlacementStatus] isPlaced]} {
                lassign [location $neighbour] other_x other_y
                set x [expr {$x + $other_x}]
                set y [expr {$y + $other_y}]
                incr count
            }
        }
    }
    if {$count == 0} {
        fail "eco_[lindex $cell 0] connects no placed cell"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

# Changed endpoints move to their new nets, and old logic that nothing reads goes
proc remove_unread {net} {
    set candidates [list $net]
    while {[llength $candidates] > 0} {
        set candidates [lassign $candidates net]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        if {$driver eq "" || [[$driver getMaster] isBlock] || [is_flop $driver]} {
            continue
        }
        set busy 0
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        foreach term [$driver getITerms] {
            set input [$term getNet]
            if {[$term isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
                lappend candidates $input
                touch $input
            }
        }
        lappend ::removed [plain_name $driver]
        puts "ECO removed [plain_name $driver] ([[$driver getMaster] getName]), no longer read"
        odb::dbInst_destroy $driver
        dict unset ::touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}

foreach {endpoint kind net} $eco_endpoints {
    if {$kind ne "changed"} {
        continue
    }
    if {[string match port/* $endpoint]} {
        fail "changed output port $endpoint is not handled by this stage"
    }
    regexp {^(.*)/([^/]+)$} $endpoint -> name pin
    set term [find_pin [find_instance $name] $pin]
    set old_net [$term getNet]
    $term disconnect
    $term connect [source_net $net]
    puts "ECO $endpoint moved from [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}]"
    if {$old_net ne "NULL"} {
        touch $old_net
        remove_unread $old_net
    }
}

# Scan
# A new register joins the clock's chain whose flop lies nearest, right behind that flop. Every
# ASAP7 scan flop inverts, so a chain that gains an odd count of flops gains an end inverter, or
# loses the one it had, and scan_out keeps its relation to scan_in. A new end inverter stands
# beside the chain's scan_out gate, behind the buffers that already carry the long wire to it.
set chains {}
set stream [open $::env(ECO_BASE_CHAINS)]
foreach line [split [read $stream] \n] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) output (buffer|inverter)$} $line -> index clock length output]} {
        lappend chains [dict create clock $clock output $output flops {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> flop]} {
        set chain [lindex $chains end]
        dict lappend chain flops $flop
        lset chains end $chain
    } elseif {[string trim $line] ne ""} {
        fail "unparsed line in the chain list: $line"
    }
}
close $stream
if {[llength $chains] != 16} {
    fail "[llength $chains] chains in the released chain list, not 16"
}

set gained [lrepeat [llength $chains] 0]
foreach register $eco_registers {
    set name [lindex $register 0]
    set inst [find_instance $name]
    set clock [clock_port [find_pin $inst CLK]]
    lassign [location $inst] x y
    set best ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
        if {[dict get [lindex $chains $index] clock] ne $clock} {
            continue
        }
        set position 0
        foreach flop [dict get [lindex $chains $index] flops] {
            lassign [location [find_instance $flop]] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $position $flop]
            }
            incr position
        }
    }
    if {$best eq ""} {
        fail "no chain on clock $clock for $name"
    }
    lassign $best distance index position previous_name
    set chain [lindex $chains $index]
    set flops [dict get $chain flops]

    # The successor's scan input moves from the previous flop's output to the new one's
    set previous_out [[find_pin [find_instance $previous_name] QN] getNet]
    if {$position + 1 < [llength $flops]} {
        set successors [list [find_pin [find_instance [lindex $flops [expr {$position + 1}]]] SI]]
    } else {
        set successors {}
        foreach term [$previous_out getITerms] {
            if {[string match scan_out_* [[$term getInst] getName]]} {
                lappend successors $term
            }
        }
    }
    if {[llength $successors] != 1} {
        fail "chain $index: no single scan successor behind $previous_name"
    }
    set own_out [[find_pin $inst QN] getNet]
    set successor [lindex $successors 0]
    $successor disconnect
    $successor connect $own_out
    [find_pin $inst SI] connect $previous_out
    touch $previous_out
    touch $own_out
    dict set chain flops [linsert $flops [expr {$position + 1}] $name]
    lset chains $index $chain
    lset gained $index [expr {[lindex $gained $index] + 1}]
    puts [format "ECO scan: %s joins chain %d behind %s, %.1f um away" $name $index $previous_name [microns $distance]]
}

for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $gained $index] % 2 == 0} {
        continue
    }
    set chain [lindex $chains $index]
    set gate [find_instance scan_out_gate_$index]
    set gate_input [find_pin $gate A]
    if {[dict get $chain output] eq "inverter"} {
        set inverter [find_instance scan_out_inverter_$index]
        set inverter_in [[find_pin $inverter A] getNet]
        touch $inverter_in
        touch [$gate_input getNet]
        $gate_input disconnect
        lappend removed [plain_name $inverter]
        odb::dbNet_destroy [[find_pin $inverter Y] getNet]
        odb::dbInst_destroy $inverter
        $gate_input connect $inverter_in
        dict set chain output buffer
        puts "ECO scan: chain $index loses its end inverter"
    } else {
        set last_out [$gate_input getNet]
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_out_inverter_$index]
        set inverted [odb::dbNet_create $block scan_out_inverter_${index}_net]
        [find_pin $inverter A] connect $last_out
        [find_pin $inverter Y] connect $inverted
        $gate_input disconnect
        $gate_input connect $inverted
        $inverter setLocation {*}[location $gate]
        $inverter setPlacementStatus PLACED
        touch $last_out
        touch $inverted
        lappend added scan_out_inverter_$index
        dict set chain output inverter
        puts "ECO scan: chain $index gains an end inverter"
    }
    lset chains $index $chain
}

set stream [open $stage_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    set flops [dict get $chain flops]
    puts $stream "chain $index clock [dict get $chain clock] length [llength $flops] output [dict get $chain output]"
    foreach flop $flops {
        puts $stream "  $flop"
    }
    incr index
}
close $stream
global_connect

# Placement of the new cells in free sites, every old cell locked
proc place_new_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::old_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::old_cells [$inst getName]]} {
            $inst setPlacementStatus [dict get $::old_cells [$inst getName]]
        }
    }
}

global_route -start_incremental
place_new_cells
global_route -end_incremental
estimate_parasitics -global_routing

# Timing repair on the patch alone: old cells and nets that the patch did not touch are held
proc hold_old {value} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::old_cells [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $::touched_nets [$net getName]]} {
            $net setDoNotTouch $value
        }
    }
}

proc report_patch {title} {
    puts "Patch paths $title"
    foreach register $::eco_registers {
        set name [lindex $register 0]
        foreach delay {max min} {
            report_checks -path_delay $delay -through [get_pins [stored_name $name]/QN] -format end -fields {slew cap}
            report_checks -path_delay $delay -to [get_pins [stored_name $name]/D] -format end
        }
    }
    foreach {endpoint kind net} $::eco_endpoints {
        if {$kind eq "changed"} {
            regexp {^(.*)/([^/]+)$} $endpoint -> name pin
            foreach delay {max min} {
                report_checks -path_delay $delay -to [get_pins [stored_name $name]/$pin] -format end
            }
        }
    }
    report_scenes
}

report_patch "before repair"
set cells_before [llength [$block getInsts]]
hold_old 1
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
    if {![dict exists $old_cells [$inst getName]] && [plain_name $inst] ni $added} {
        lappend added [plain_name $inst]
        puts "ECO repair added [plain_name $inst] ([[$inst getMaster] getName])"
        foreach term [$inst getITerms] {
            touch [$term getNet]
        }
    }
}
hold_old 0
place_new_cells
global_route -end_incremental
estimate_parasitics -global_routing
report_patch "after repair"

# Routing of the nets whose pins changed or moved
set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        touch [$term getNet]
    }
}
set rerouted 0
dict for {name net} $touched_nets {
    if {[$block findNet $name] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO: [llength $added] cells added ([join $added {, }]), [llength $removed] removed ([join $removed {, }]), $rerouted nets to route"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $stage_dir/route_drc.rpt

# Filler
filler_placement $filler_cells
global_connect
check_placement
report_worst_slack -max
report_worst_slack -min
report_scenes
save_stage
