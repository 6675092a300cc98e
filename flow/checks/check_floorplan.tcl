# Floorplan and scan targets on a placed, routed or final database

set failures 0
set results {}

proc result {name ok detail} {
    lappend ::results [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc box_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Equal lists, with numbers compared as numbers
proc same_figures {value wanted} {
    if {[llength $value] != [llength $wanted]} {
        return 0
    }
    foreach item $value figure $wanted {
        if {[string is double -strict $item] && [string is double -strict $figure]} {
            if {abs($item - $figure) > 1e-9} {
                return 0
            }
        } elseif {$item ne $figure} {
            return 0
        }
    }
    return 1
}

proc dbu_box {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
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

proc tied_low {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [string match TIELO* [[[$term getInst] getMaster] getName]]
        }
    }
    return 0
}

# The flop or port behind a net, through cells of one input and through the scan_mode
# gates at the chain ends
proc net_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[is_flop $driver]} {
            return [list $driver]
        }
        set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] == 2} {
            set gated [lmap term $inputs {expr {[net_source [$term getNet]] eq {port scan_mode} ? [continue] : $term}}]
            if {[llength $gated] == 1} {
                set inputs $gated
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

if {[catch {
    source $::env(FLOW_DIR)/setup.tcl
    read_db $::env(FLOW_CHECK_DB)
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # Specified floorplan and scan targets
    # The floorplan, pin and scan scripts read the same settings file as this check, so the
    # figures are written here. A wrong setting then fails the check instead of moving its target.
    set specified_outlines {
        flexen_dba     {291.6 145.8}
        flexen_dba_1g1 {291.6 145.8}
        flexen_dba_1g2 {291.6 145.8}
        flexen_dba_b4  {275.4 137.7}
    }
    if {![dict exists $specified_outlines $block_name]} {
        error "no specified outline for layout $block_name"
    }
    set specified [dict create \
        outline [dict get $specified_outlines $block_name] \
        core_utilization 0.62 \
        sensor_corner {0.45 0.60} \
        sensor_ring 6.0 \
        south_pin_layers {M5 M7} \
        west_pin_layers {M4 M6} \
        scan_chains {clk 14 axi_clk 1 sensor_clk 1}]

    # Settings against the specification
    set differing {}
    dict for {name figure} $specified {
        if {![info exists $name]} {
            lappend differing "$name unset against {$figure}"
        } elseif {![same_figures [set $name] $figure]} {
            lappend differing "$name {[set $name]} against {$figure}"
        }
    }
    result settings [expr {[llength $differing] == 0}] [format "%d of %d settings as specified%s" \
        [expr {[dict size $specified] - [llength $differing]}] [dict size $specified] \
        [expr {[llength $differing] ? ", differing: [join $differing {, }]" : ""}]]

    # Outline
    lassign [dict get $specified outline] specified_width specified_height
    set die_width [microns [$die dx]]
    set die_height [microns [$die dy]]
    result outline [expr {[$die dx] == [dbu $specified_width] && [$die dy] == [dbu $specified_height] && [$die dx] == 2 * [$die dy]}] \
        [format "%.3f x %.3f um, specified %.3f x %.3f" $die_width $die_height $specified_width $specified_height]

    # Starting utilization
    set property [odb::dbDoubleProperty_find $block flow_cell_area]
    if {$property eq "NULL"} {
        error "the database does not record the synthesized cell area"
    }
    set cell_area [$property getValue]
    set macro_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        }
    }
    lassign $core_margin margin_x margin_y
    set step [expr {10 * [lindex $die_grid 1]}]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set smaller_core [expr {(2 * ($die_height - $step) - 2 * $margin_x) * ($die_height - $step - 2 * $margin_y)}]
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    set smaller_utilization [expr {($cell_area + $macro_area) / $smaller_core}]
    set target_utilization [dict get $specified core_utilization]
    result utilization [expr {$utilization <= $target_utilization}] \
        [format "%.1f%% at the floorplan (target %.0f%%, one step smaller %.1f%%)" \
            [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $smaller_utilization}]]

    # Sensor position
    set sensor ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "pvt_sensor"} {
            lappend sensor $inst
        }
    }
    if {[llength $sensor] != 1} {
        error "expected one pvt_sensor, found [llength $sensor]"
    }
    set sensor_box [dbu_box [$sensor getBBox]]
    lassign [dict get $specified sensor_corner] fraction_x fraction_y
    set want_x [expr {round($fraction_x * [$die dx])}]
    set want_y [expr {round($fraction_y * [$die dy])}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set on_grid [expr {([lindex $sensor_box 0] - [$core xMin]) % $site_width == 0 && ([lindex $sensor_box 1] - [$core yMin]) % [[[lindex [$block getRows] 0] getSite] getHeight] == 0}]
    result sensor_position [expr {[lindex $sensor_box 0] == $want_x && [lindex $sensor_box 1] == $want_y && $on_grid \
        && [$sensor getPlacementStatus] in {FIRM LOCKED} && [$sensor getOrient] eq "R0"}] \
        [format "corner %.3f %.3f um, wanted %.3f %.3f, %s %s" [microns [lindex $sensor_box 0]] [microns [lindex $sensor_box 1]] \
            [microns $want_x] [microns $want_y] [$sensor getOrient] [$sensor getPlacementStatus]]

    # Sensor ring: no cell, no row, a hard placement blockage, M1-M3 blocked and unused
    set ring [dbu [dict get $specified sensor_ring]]
    lassign $sensor_box x0 y0 x1 y1
    set ring_box [list [expr {$x0 - $ring}] [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]]
    set intruders 0
    foreach inst [$block getInsts] {
        if {$inst ne $sensor && [$inst isPlaced] && [box_overlaps [dbu_box [$inst getBBox]] $ring_box]} {
            incr intruders
        }
    }
    result ring_free_of_cells [expr {$intruders == 0}] "$intruders instances inside the ring"

    set covered 0
    foreach blockage [$block getBlockages] {
        set box [dbu_box [$blockage getBBox]]
        if {![$blockage isSoft] && [lindex $box 0] <= [lindex $ring_box 0] && [lindex $box 1] <= [lindex $ring_box 1] \
            && [lindex $box 2] >= [lindex $ring_box 2] && [lindex $box 3] >= [lindex $ring_box 3]} {
            set covered 1
        }
    }
    result ring_blockage $covered "hard placement blockage over sensor and ring"

    set crossing_rows 0
    foreach row [$block getRows] {
        if {[box_overlaps [dbu_box [$row getBBox]] $ring_box]} {
            incr crossing_rows
        }
    }
    result rows_cut [expr {$crossing_rows == 0}] "$crossing_rows rows cross the ring"

    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        if {[lindex [dbu_box $box] 0] <= [lindex $ring_box 0] && [lindex [dbu_box $box] 1] <= [lindex $ring_box 1] \
            && [lindex [dbu_box $box] 2] >= [lindex $ring_box 2] && [lindex [dbu_box $box] 3] >= [lindex $ring_box 3]} {
            lappend blocked $layer
        }
    }
    result routing_blockage [expr {"M1" in $blocked && "M2" in $blocked && "M3" in $blocked}] "blocked over the ring: [lsort -unique $blocked]"

    set low_shapes 0
    set high_shapes 0
    set routed_nets 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layers [expr {[$wire isVia] ? {} : [[$wire getTechLayer] getName]}]
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via ne "NULL"} {
                        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    }
                }
                foreach layer $layers {
                    if {$layer in {M1 M2 M3} && [box_overlaps [dbu_box $wire] $ring_box]} {
                        incr low_shapes
                    }
                }
            }
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set shapes [wire_shapes $net]
        if {$shapes ne ""} {
            incr routed_nets
        }
        foreach shape $shapes {
            lassign $shape layer box
            if {$layer in {M1 M2 M3} && [box_overlaps $box $ring_box]} {
                incr low_shapes
            }
            if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
                incr high_shapes
            }
        }
    }
    result ring_wiring [expr {$low_shapes == 0}] "$low_shapes M1-M3 shapes over sensor or ring ($routed_nets routed nets)"
    result signal_layers [expr {$high_shapes == 0}] "$high_shapes signal shapes above M7"

    # Pins
    if {[info exists ::env(FLOW_CHECK_PIN_ORDER)]} {
        set south_pin_file $::env(FLOW_CHECK_PIN_ORDER)
    }
    set order_file [open $south_pin_file]
    set wanted {}
    foreach line [split [read $order_file] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend wanted $line
        }
    }
    close $order_file
    set south {}
    set wrong_side {}
    set wrong_layer {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            lappend wrong_side $name
            continue
        }
        set boxes [[lindex $pins 0] getBoxes]
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        if {[$box yMin] == [$die yMin]} {
            lappend south [list $name [expr {[$box xMin] + [$box xMax]}]]
            if {$layer ni [dict get $specified south_pin_layers]} {
                lappend wrong_layer $name
            }
        } elseif {[$box xMin] == [$die xMin]} {
            if {$layer ni [dict get $specified west_pin_layers]} {
                lappend wrong_layer $name
            }
            if {$name in $wanted} {
                lappend wrong_side $name
            }
        } else {
            lappend wrong_side $name
        }
        if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
            lappend wrong_layer $name
        }
    }
    set placed_order [lmap item [lsort -integer -index 1 $south] {lindex $item 0}]
    set first_difference ""
    foreach placed $placed_order listed $wanted {
        if {$placed ne $listed} {
            set first_difference "first difference: $placed where the list has $listed"
            break
        }
    }
    result south_pin_order [expr {$placed_order eq $wanted}] \
        "[llength $placed_order] pins on the south edge, [llength $wanted] listed $first_difference"
    result pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
    result pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins on other layers [lrange $wrong_layer 0 4]"

    # Macros: R0 or MY, on the grid, pins facing rows with no other macro in the way
    lassign $macro_grid grid_x grid_y
    set bad_orientation {}
    set off_grid {}
    set blind {}
    set macros {}
    set m5_tracks [lsort -integer -unique [[$block findTrackGrid [$tech findLayer M5]] getGridX]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [dbu_box [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        set orientation [$inst getOrient]
        if {$orientation ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend bad_orientation [plain_name $inst]
            continue
        }
        set pin_edge [expr {$orientation eq "R0" ? $x0 : $x1}]
        if {[lsearch -sorted -integer $m5_tracks $pin_edge] < 0 || $y0 % [dbu $grid_y] != 0} {
            lappend off_grid [plain_name $inst]
        }
        set depth [dbu 3.0]
        set probe [expr {$orientation eq "R0" ? [list [expr {$x0 - $depth}] [expr {$y0 + $depth}] $x0 [expr {$y1 - $depth}]] \
            : [list $x1 [expr {$y0 + $depth}] [expr {$x1 + $depth}] [expr {$y1 - $depth}]]}]
        set facing_rows 0.0
        foreach row [$block getRows] {
            set row_box [dbu_box [$row getBBox]]
            if {[box_overlaps $row_box $probe]} {
                set facing_rows [expr {$facing_rows + double(min([lindex $row_box 2], [lindex $probe 2]) - max([lindex $row_box 0], [lindex $probe 0]))}]
            }
        }
        set in_way 0
        foreach other $macros {
            if {$other ne $inst && [box_overlaps [dbu_box [$other getBBox]] $probe]} {
                set in_way 1
            }
        }
        if {$in_way || $facing_rows == 0 || [lindex $probe 0] < [$core xMin] || [lindex $probe 2] > [$core xMax]} {
            lappend blind [plain_name $inst]
        }
    }
    result macro_orientation [expr {[llength $bad_orientation] == 0 && [llength $macros] == 33}] \
        "[llength $macros] SRAMs, [llength $bad_orientation] not fixed in R0 or MY [lrange $bad_orientation 0 2]"
    result macro_on_track [expr {[llength $off_grid] == 0}] "[llength $off_grid] with the pin edge off the M5 tracks or y off the $grid_y um M4 pitch [lrange $off_grid 0 2]"
    result macro_pins_facing_logic [expr {[llength $blind] == 0}] "[llength $blind] with their pin edge not on rows [lrange $blind 0 2]"

    set profile ""
    set buffer_x {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
            set profile $inst
        } elseif {[string match *u_buffer* [plain_name $inst]]} {
            lappend buffer_x [[$inst getBBox] xMin]
        }
    }
    result profile_west_end [expr {$profile ne "" && [$profile getOrient] eq "R0" && [[$profile getBBox] xMax] <= [tcl::mathfunc::min {*}$buffer_x]}] \
        "burst profiles at the west end of the map buffer row, R0"

    # Scan chains: traced back from each scan_out through the SI pins to scan_in, through
    # any buffers and inverters that repair put in between and the scan_mode gates
    set expected_clocks {}
    foreach {clock count} [dict get $specified scan_chains] {
        lappend expected_clocks {*}[lrepeat $count $clock]
    }
    set chained {}
    set chain_faults {}
    for {set index 0} {$index < [llength $expected_clocks]} {incr index} {
        set clock [lindex $expected_clocks $index]
        set bterm [$block findBTerm scan_out\[$index\]]
        if {$bterm eq "NULL"} {
            error "no port scan_out\[$index\]"
        }
        set flops {}
        set origin [net_source [$bterm getNet]]
        while {[llength $origin] == 1 && [llength $flops] <= [llength [$block getInsts]]} {
            set flop [lindex $origin 0]
            if {[$flop findITerm SI] eq "NULL"} {
                break
            }
            set flops [linsert $flops 0 $flop]
            set origin [net_source [[$flop findITerm SI] getNet]]
        }
        if {$origin ne [list port scan_in\[$index\]] || [llength $flops] == 0} {
            lappend chain_faults "chain $index does not run from scan_in to scan_out ([llength $flops] flops traced)"
            continue
        }
        set seen_rising 0
        foreach flop $flops {
            if {[$flop getName] in $chained} {
                lappend chain_faults "[plain_name $flop] is on two chains"
            }
            lappend chained [$flop getName]
            set flop_clock [clock_port [$flop findITerm CLK]]
            if {$flop_clock ne $clock} {
                lappend chain_faults "chain $index holds [plain_name $flop] on $flop_clock"
            }
            if {[string match SDFL* [[$flop getMaster] getName]]} {
                if {$seen_rising} {
                    lappend chain_faults "chain $index has falling-edge [plain_name $flop] behind a rising-edge flop"
                }
            } else {
                set seen_rising 1
            }
        }
    }
    set unchained 0
    set plain_flops 0
    set unjustified {}
    set loose_enable 0
    set scanned_first_stages 0
    set held_first_stages 0

    # A scan flop off the chains is a spare only while it is on the spare list and its output
    # drives nothing
    set spare_names {}
    if {[info exists ::env(FLOW_CHECK_SPARE_LIST)] && $::env(FLOW_CHECK_SPARE_LIST) ne ""} {
        set stream [open $::env(FLOW_CHECK_SPARE_LIST)]
        foreach line [split [read $stream] \n] {
            if {$line eq "" || [string match #* $line] || [string match instance,* $line]} {
                continue
            }
            if {![regexp {^(spare_[^,]+),} $line -> name]} {
                error "unparsed line in the spare list: $line"
            }
            dict set spare_names $name 1
        }
        close $stream
    }
    set spares 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF[HL]x} $master] && [$inst getName] ni $chained && [dict exists $spare_names [$inst getName]]} {
            set output [[$inst findITerm QN] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
                incr spares
                continue
            }
        }
        if {[regexp {^SDF[HL]x} $master]} {
            set source [net_source [[$inst findITerm D] getNet]]
            set first_stage [expr {[llength $source] == 1 && [clock_group [clock_port [[lindex $source 0] findITerm CLK]]] != [clock_group [clock_port [$inst findITerm CLK]]]}]

            # A scan cell used as a synchronizer first stage stays off the chains with SI and SE tied low
            if {$first_stage && [$inst getName] ni $chained && [tied_low [[$inst findITerm SI] getNet]] && [tied_low [[$inst findITerm SE] getNet]]
                && [clock_port [[lindex $source 0] findITerm CLK]] ne "" && [clock_port [$inst findITerm CLK]] ne ""} {
                incr held_first_stages
                continue
            }
            if {[$inst getName] ni $chained} {
                incr unchained
            }
            if {[net_source [[$inst findITerm SE] getNet]] ne {port scan_en}} {
                incr loose_enable
            }
            if {$first_stage} {
                incr scanned_first_stages
            }
        } elseif {[is_flop $inst]} {
            incr plain_flops
            set reason [expr {[[$inst getMaster] findMTerm RESETN] ne "NULL" || [[$inst getMaster] findMTerm SETN] ne "NULL"}]
            foreach pattern $scan_excluded {
                if {[string match $pattern [plain_name $inst]]} {
                    set reason 1
                }
            }
            set source [net_source [[$inst findITerm D] getNet]]
            if {[llength $source] == 1 && [clock_group [clock_port [[lindex $source 0] findITerm CLK]]] != [clock_group [clock_port [$inst findITerm CLK]]]} {
                set reason 1
            }
            if {!$reason} {
                lappend unjustified [plain_name $inst]
            }
        }
    }
    result scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
        "[llength $expected_clocks] chains, [llength $chained] flops chained, $unchained scan flops left out, $spares spare flops with open outputs, $held_first_stages synchronizer first stages off the chains [lrange $chain_faults 0 2]"
    result plain_flops [expr {[llength $unjustified] == 0}] \
        "$plain_flops flops left plain, [llength $unjustified] of them neither reset synchronizer nor synchronizer first stage [lrange $unjustified 0 2]"
    result scan_enable [expr {$loose_enable == 0}] "$loose_enable scan flops whose SE is not reached from scan_en"
    result synchronizers_unscanned [expr {$scanned_first_stages == 0}] "$scanned_first_stages synchronizer first stages are scan flops"
} message]} {
    puts "CHECK FAILED: cannot run: $message"
    exit 1
}

puts [join $results \n]
if {$failures > 0} {
    puts "CHECK FAILED: $failures of [llength $results] items"
    exit 1
}
puts "CHECK PASSED: [llength $results] items"
exit 0
