# Spare cell islands of the final database, held to the spare list

set reach_limit 30.0
set island_kinds {
    dff_0 SDFHx1_ASAP7_75t_R
    dff_1 SDFHx1_ASAP7_75t_R
    inv_0 INVx1_ASAP7_75t_R
    inv_1 INVx1_ASAP7_75t_R
    buf_0 BUFx2_ASAP7_75t_R
    buf_1 BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    and2 AND2x2_ASAP7_75t_R
    or2 OR2x2_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}
# Tie of every input but a clock, by kind
set tie_levels {
    dff_0 lo dff_1 lo inv_0 lo inv_1 lo buf_0 lo buf_1 lo
    nand2 hi and2 hi nor2 lo or2 lo xor2 lo ao22 hi
}
set list_header instance,cell,island,x_um,y_um,orientation
set used_header instance,cell,island,use
# Kinds that may take each use of a spare put to use
set use_kinds {
    first_stage {dff_0 dff_1}
    chain_flop {dff_0 dff_1}
    end_inverter {inv_0 inv_1}
    logic {inv_0 inv_1 buf_0 buf_1 nand2 nor2 and2 or2 xor2 ao22}
}
set orientations {R0 R90 R180 R270 MY MX MYR90 MXR90}

proc fail {message} {
    puts "FAIL spare_cells $message"
    exit 1
}

proc box_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc dbu_box {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Every shape of a net's routed wire, as {layer box}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                lappend shapes [list $layer [dbu_box $shape]]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [dbu_box $shape]]
        }
    }
    return $shapes
}

# Port behind a net through buffers and inverters alone, or what stops the trace
proc buffered_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return "no driver"
        }
        set master [[$driver getMaster] getName]
        set input [$driver findITerm A]
        if {![regexp {^(BUF|INV)} $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
            return "[plain_name $driver] ($master)"
        }
        set net [$input getNet]
    }
    return "no port within 64 cells"
}

proc pin_name {term} {
    return "[plain_name [$term getInst]]/[[$term getMTerm] getName]"
}

proc fault {message} {
    lappend ::faults $message
}

set faults {}
set worst_text "no cell measured"

if {[catch {
    foreach variable {SPARE_CHECK_DB SPARE_CHECK_LIST SPARE_CHECK_TABLE} {
        if {![info exists ::env($variable)] || $::env($variable) eq ""} {
            fail "$variable is not set"
        }
    }
    foreach path [list $::env(SPARE_CHECK_DB) $::env(SPARE_CHECK_LIST)] {
        if {![file isfile $path] || [file size $path] == 0} {
            fail "cannot read $path"
        }
    }
    source $::env(FLOW_DIR)/setup.tcl
    read_db $::env(SPARE_CHECK_DB)
    set block [ord::get_db_block]

    # Spare list
    set stream [open $::env(SPARE_CHECK_LIST)]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    set listed {}
    set header_seen 0
    set line_number 0
    foreach line $lines {
        incr line_number
        if {!$header_seen} {
            if {[string match #* $line]} {
                continue
            }
            if {$line ne $list_header} {
                fail "line $line_number of the spare list is not the header $list_header"
            }
            set header_seen 1
            continue
        }
        set fields [split $line ,]
        lassign $fields name master island x y orientation
        if {[llength $fields] != 6 || ![regexp {^spare_\w+$} $name] || ![regexp {^[0-9]{2}$} $island] \
            || ![regexp {^-?[0-9]+\.[0-9]{3}$} $x] || ![regexp {^-?[0-9]+\.[0-9]{3}$} $y] || $orientation ni $orientations} {
            fail "unparsed line $line_number of the spare list: $line"
        }
        if {[dict exists $listed $name]} {
            fault "$name is listed twice"
        }
        dict set listed $name [list $master $island $x $y $orientation]
    }
    if {[dict size $listed] == 0} {
        fail "the spare list holds no cells"
    }

    # Used spares, from a metal-only change
    set used {}
    set used_given [expr {[info exists ::env(SPARE_CHECK_USED)] && $::env(SPARE_CHECK_USED) ne ""}]
    if {$used_given} {
        set path $::env(SPARE_CHECK_USED)
        if {![file isfile $path] || [file size $path] == 0} {
            fail "cannot read $path"
        }
        set stream [open $path]
        set lines [split [string trimright [read $stream] \n] \n]
        close $stream
        set header_seen 0
        set line_number 0
        foreach line $lines {
            incr line_number
            if {!$header_seen} {
                if {[string match #* $line]} {
                    continue
                }
                if {$line ne $used_header} {
                    fail "line $line_number of the used list is not the header $used_header"
                }
                set header_seen 1
                continue
            }
            set fields [split $line ,]
            lassign $fields name master island use
            if {[llength $fields] != 4 || ![regexp {^spare_[0-9]{2}_\w+$} $name] || ![regexp {^[0-9]{2}$} $island] \
                || ![dict exists $use_kinds $use]} {
                fail "unparsed line $line_number of the used list: $line"
            }
            if {[dict exists $used $name]} {
                fault "$name is twice on the used list"
            }
            dict set used $name [list $master $island $use]
        }
        if {[dict size $used] == 0} {
            fail "the used list holds no cells"
        }
    }

    # Spare cells of the database, by island
    set spares {}
    set islands {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {![string match spare_* $name]} {
            continue
        }
        dict set spares $name $inst
        if {![regexp {^spare_([0-9]{2})_(\w+)$} $name -> island kind] || ![dict exists $island_kinds $kind]} {
            fault "$name names no spare kind"
            continue
        }
        dict set islands $island $kind $inst
    }
    if {[dict size $spares] == 0} {
        fail "no spare cells in [file tail $::env(SPARE_CHECK_DB)]"
    }

    # Islands numbered from 00 without gaps, each with every kind once
    set numbers [lsort -integer [lmap island [dict keys $islands] {scan $island %d}]]
    for {set index 0} {$index <= [lindex $numbers end]} {incr index} {
        if {$index ni $numbers} {
            fault [format "island %02d is missing from the numbering 00 to %02d" $index [lindex $numbers end]]
        }
    }
    dict for {island cells} $islands {
        set missing [lmap kind [dict keys $island_kinds] {expr {[dict exists $cells $kind] ? [continue] : $kind}}]
        if {[llength $missing] > 0} {
            fault "island $island lacks [join $missing {, }]"
        }
    }

    # Masters
    dict for {name inst} $spares {
        set master [[$inst getMaster] getName]
        if {[string match *xp* $master] || [string match *x1p* $master]} {
            fault "$name has master $master, a barred size"
        }
        if {![string match *_ASAP7_75t_R $master]} {
            fault "$name has master $master, which is not RVT"
        }
        if {[regexp {^spare_[0-9]{2}_(\w+)$} $name -> kind] && [dict exists $island_kinds $kind] \
            && $master ne [dict get $island_kinds $kind]} {
            fault "$name has master $master, not [dict get $island_kinds $kind]"
        }
        if {![$inst isPlaced]} {
            fault "$name is not placed"
        }
    }

    # List against database
    dict for {name inst} $spares {
        if {[dict exists $used $name]} {
            if {[dict exists $listed $name]} {
                fault "$name is on the spare list and on the used list"
            }
            lassign [dict get $used $name] master island use
            set actual [[$inst getMaster] getName]
            if {$actual ne $master || $island ne [string range $name 6 7]} {
                fault "$name is on the used list as $master of island $island, the database has $actual of island [string range $name 6 7]"
            }
            if {[regexp {^spare_[0-9]{2}_(\w+)$} $name -> kind] && $kind ni [dict get $use_kinds $use]} {
                fault "$name is on the used list as $use, a use that kind $kind cannot take"
            }
            continue
        }
        if {![dict exists $listed $name]} {
            if {$used_given} {
                fault "$name is in the database but on neither the spare list nor the used list"
            } else {
                fault "$name is in the database but not on the list"
            }
            continue
        }
        lassign [dict get $listed $name] master island x y orientation
        set location [$inst getLocation]
        set actual [format "%s island %s at %.3f %.3f %s" [[$inst getMaster] getName] [string range $name 6 7] \
            [microns [lindex $location 0]] [microns [lindex $location 1]] [$inst getOrient]]
        set wanted "$master island $island at $x $y $orientation"
        if {$actual ne $wanted} {
            fault "$name is listed as $wanted, the database has $actual"
        }
    }
    dict for {name -} $listed {
        if {![dict exists $spares $name]} {
            fault "$name is listed but not in the database"
        }
    }
    dict for {name -} $used {
        if {![dict exists $spares $name]} {
            fault "$name is on the used list but not in the database"
        }
    }

    # Ties, outputs and clocks
    set clock_nets {}
    dict for {island cells} $islands {
        foreach {kind pin suffix} {tiehi H hi tielo L lo} {
            set net [$block findNet spare_${island}_$suffix]
            if {$net eq "NULL"} {
                fault "no net spare_${island}_$suffix"
                continue
            }
            set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [pin_name $term] : [continue]}}]
            if {$drivers ne [list spare_${island}_$kind/$pin] || [llength [$net getBTerms]] > 0} {
                fault "spare_${island}_$suffix is driven by [expr {$drivers eq {} ? {nothing} : [join $drivers {, }]}][expr {[llength [$net getBTerms]] > 0 ? { and a port} : {}}], not by spare_${island}_$kind"
            }
            foreach term [$net getITerms] {
                if {[$term isInputSignal] && ![string match spare_${island}_* [plain_name [$term getInst]]]} {
                    fault "spare_${island}_$suffix reaches [pin_name $term], which is not of island $island"
                }
            }
        }
        dict for {kind inst} $cells {
            if {$kind in {tiehi tielo}} {
                continue
            }
            set tie spare_${island}_[dict get $tie_levels $kind]
            set name [plain_name $inst]

            # A used spare keeps its clock, and must show its use in its wiring
            if {[dict exists $used $name]} {
                set in_use 0
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {[[$term getMTerm] getName] eq "CLK"} {
                        if {$net eq "NULL"} {
                            fault "[pin_name $term] is unconnected"
                        } else {
                            dict set clock_nets [$net getName] $net
                        }
                    } elseif {[$term isOutputSignal] && $net ne "NULL"} {
                        set in_use 1
                    } elseif {[$term isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
                        set in_use 1
                    }
                }
                if {!$in_use} {
                    fault "$name is on the used list, but its inputs are tied and its output is open"
                }
                continue
            }

            foreach term [$inst getITerms] {
                set net [$term getNet]
                set pin [[$term getMTerm] getName]
                if {[$term isOutputSignal]} {
                    if {$net ne "NULL"} {
                        fault "output [pin_name $term] is on net [$net getName]"
                    }
                } elseif {![$term isInputSignal]} {
                    continue
                } elseif {$pin eq "CLK"} {
                    if {$net eq "NULL"} {
                        fault "[pin_name $term] is unconnected"
                        continue
                    }
                    dict set clock_nets [$net getName] $net
                } elseif {$net eq "NULL"} {
                    fault "input [pin_name $term] is unconnected"
                } elseif {[$net getName] ne $tie} {
                    fault "input [pin_name $term] is on [$net getName], not on $tie"
                }
            }
        }
    }

    # Each spare clock net: a clock tree buffer's output, reached from clk through buffers alone, so
    # that no clock gate stops the spare flops, and with flops of the design on it
    dict for {name net} $clock_nets {
        set driver ""
        set sinks 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[[$term getMTerm] getName] eq "CLK"} {
                if {[is_flop [$term getInst]] && ![string match spare_* [plain_name [$term getInst]]]} {
                    incr sinks
                }
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            fault "spare clock net $name is not driven by a clock tree buffer"
        }
        set root [buffered_root $net]
        if {$root ne "clk"} {
            fault "spare clock net $name does not reach port clk through buffers and inverters (stops at $root)"
        }
        if {$sinks == 0} {
            fault "spare clock net $name clocks no flop of the design"
        }
    }

    # Sensor ring: no spare cell, and no wire of a spare net on M1 to M3
    set sensors [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "pvt_sensor" ? $inst : [continue]}}]
    if {[llength $sensors] != 1} {
        fail "expected one instance of pvt_sensor, found [llength $sensors]"
    }
    set sensor [lindex $sensors 0]
    lassign [dbu_box [$sensor getBBox]] x0 y0 x1 y1
    set ring [dbu $sensor_ring]
    set ring_box [list [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]]
    dict for {name inst} $spares {
        if {[$inst isPlaced] && [box_overlaps [dbu_box [$inst getBBox]] $ring_box]} {
            fault "$name lies inside the sensor ring"
        }
    }
    set checked_nets [dict values $clock_nets]
    foreach net [$block getNets] {
        if {[regexp {^spare_[0-9]{2}_(hi|lo)$} [$net getName]]} {
            lappend checked_nets $net
        }
    }
    set routed_nets 0
    foreach net $checked_nets {
        set shapes [wire_shapes $net]
        if {[llength $shapes] > 0} {
            incr routed_nets
        }
        set over 0
        foreach shape $shapes {
            lassign $shape layer box
            if {$layer in {M1 M2 M3} && [box_overlaps $box $ring_box]} {
                incr over
            }
        }
        if {$over > 0} {
            fault "[$net getName] has $over M1 to M3 shapes over the sensor or its ring"
        }
    }

    # Island places, from the placed spares
    set places {}
    set spread_worst 0.0
    set spread_island ""
    dict for {island cells} $islands {
        set placed [lmap inst [dict values $cells] {expr {[$inst isPlaced] ? $inst : [continue]}}]
        if {[llength $placed] == 0} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $placed {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set place_x [expr {$sum_x / [llength $placed]}]
        set place_y [expr {$sum_y / [llength $placed]}]
        set spread 0.0
        foreach inst $placed {
            lassign [centre $inst] x y
            set spread [expr {max($spread, abs($x - $place_x) + abs($y - $place_y))}]
        }
        dict set places $island [list $place_x $place_y $spread [llength $placed]]
        if {$spread >= $spread_worst} {
            set spread_worst $spread
            set spread_island $island
        }
        set served($island) 0
        set farthest($island) 0.0
    }
    if {[dict size $places] == 0} {
        fail "no spare cell is placed"
    }

    # Reach: Manhattan distance from each placed standard cell's centre to the nearest island
    set place_list [dict values $places]
    set island_list [dict keys $places]
    set measured 0
    set beyond 0
    set worst -1.0
    set worst_cell ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
            || [regexp {^(FILL|TAP|DECAP)} [$master getName]]} {
            continue
        }
        lassign [centre $inst] x y
        set nearest ""
        set reach 1e30
        foreach island $island_list place $place_list {
            set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            if {$distance < $reach} {
                set reach $distance
                set nearest $island
            }
        }
        incr measured
        incr served($nearest)
        set reach [microns $reach]
        set farthest($nearest) [expr {max($farthest($nearest), $reach)}]
        if {$reach > $reach_limit} {
            incr beyond
        }
        if {$reach > $worst} {
            set worst $reach
            set worst_cell [plain_name $inst]
        }
    }
    if {$measured == 0} {
        fail "no placed standard cell to measure"
    }
    set worst_text [format "worst reach %.2f um (cell %s)" $worst $worst_cell]
    if {$beyond > 0} {
        fault [format "%d of %d cells lie beyond %.1f um of every island" $beyond $measured $reach_limit]
    }

    # Island table
    set stream [open $::env(SPARE_CHECK_TABLE) w]
    puts $stream "# Spare islands of [file tail $::env(SPARE_CHECK_DB)]: place as the mean of the cells' centres, Manhattan distances in um"
    puts $stream "# served: placed standard cells whose nearest island this is; reach: the farthest of them (limit $reach_limit um)"
    puts $stream [format "%-6s %9s %9s %5s %7s %6s %7s  %s" island x_um y_um cells spread served reach clock_nets]
    foreach island [lsort [dict keys $places]] {
        lassign [dict get $places $island] place_x place_y spread count
        set nets {}
        foreach kind {dff_0 dff_1} {
            if {[dict exists $islands $island $kind]} {
                set net [[[dict get $islands $island $kind] findITerm CLK] getNet]
                lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
            }
        }
        puts $stream [format "%-6s %9.3f %9.3f %5d %7.2f %6d %7.2f  %s" $island [microns $place_x] [microns $place_y] \
            $count [microns $spread] $served($island) $farthest($island) [join [lsort -unique $nets] ,]]
    }
    close $stream
    set summary [format "%d islands, %d cells, %s, island spread %.2f um, at island %s; %d of %d spare nets routed" \
        [dict size $islands] [dict size $spares] $worst_text [microns $spread_worst] $spread_island \
        $routed_nets [llength $checked_nets]]
    if {$used_given} {
        append summary "; [dict size $used] in use"
    }
} message]} {
    fail "cannot run: $message"
}

if {[llength $faults] > 0} {
    foreach message [lrange $faults 0 49] {
        puts "  $message"
    }
    if {[llength $faults] > 50} {
        puts "  and [expr {[llength $faults] - 50}] more"
    }
    fail "[llength $faults] faults: [join [lrange $faults 0 2] {; }]; $worst_text"
}
puts "PASS spare_cells $summary"
