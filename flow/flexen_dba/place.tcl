# flexen_dba placement

source $::env(FLOW_DIR)/setup.tcl
load_stage floorplan
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -timing_driven

source $::env(FLOW_DIR)/scan_stitch.tcl

# Port buffers and electrical repair
# scan_en and scan_mode are constants in both modes, and repair passes constant nets by,
# yet the scan_en tree runs across the die and must keep the slew limit. Their case
# analysis is lifted here; the next stage reads the constraints afresh.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Region densities
# Cell area over row area, region by region, against the 65% that the bank channels
# were sized for.
proc region_density {name box} {
    lassign [lmap value $box {dbu $value}] left bottom right top
    set row_area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set dx [expr {min($right, [$row_box xMax]) - max($left, [$row_box xMin])}]
        set dy [expr {min($top, [$row_box yMax]) - max($bottom, [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set row_area [expr {$row_area + double($dx) * $dy}]
        }
    }
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set inst_box [$inst getBBox]
        set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
        set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            set cell_area [expr {$cell_area + double([$inst_box dx]) * [$inst_box dy]}]
        }
    }
    set scale [expr {double([$::block getDbUnitsPerMicron]) ** 2}]
    set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
    return [format "%-22s %8.0f %8.0f %6.1f%%" $name [expr {$row_area / $scale}] [expr {$cell_area / $scale}] $density]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_left core_bottom core_right core_top
set histories {}
set row_top $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set name [plain_name $inst]
    if {$master eq "fakeram_256x64" && [string match *u_history* $name]} {
        lappend histories [list $inst [lindex [box_of $inst] 0]]
    } elseif {[string match *u_list* $name] || [string match *u_buffer* $name]} {
        set row_top [expr {max($row_top, [lindex [box_of $inst] 3])}]
    } elseif {$master eq "fakeregfile_128x64"} {
        set band_top [expr {min($band_top, [lindex [box_of $inst] 1])}]
    } elseif {$master eq "pvt_sensor"} {
        set sensor_box [box_of $inst]
    }
}
set histories [lmap item [lsort -real -index 1 $histories] {lindex $item 0}]

set lines [list [format "%-22s %8s %8s %7s" region rows_um2 cells_um2 density]]
set channel 0
foreach west [lrange $histories 0 end-1] east [lrange $histories 1 end] {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        continue
    }
    set left [lindex [box_of $west] 2]
    set right [lindex [box_of $east] 0]
    lappend lines [region_density "channel $channel banks" [list $left $band_top $right $core_top]]
    lappend lines [region_density "channel $channel south" [list $left $core_bottom $right $row_top]]
    incr channel
}
set centre_left [lindex [box_of [lindex $histories 3]] 2]
set centre_right [lindex [box_of [lindex $histories 4]] 0]
lappend lines [region_density "crossbar band" [list $core_left $row_top $core_right $band_top]]
lappend lines [region_density "centre below sensor" [list $centre_left $core_bottom $centre_right [expr {[lindex $sensor_box 1] - $sensor_ring}]]]
lappend lines [region_density "centre beside sensor" [list $centre_left [expr {[lindex $sensor_box 1] - $sensor_ring}] $centre_right [expr {[lindex $sensor_box 3] + $sensor_ring}]]]
lappend lines [region_density "centre above sensor" [list $centre_left [expr {[lindex $sensor_box 3] + $sensor_ring}] $centre_right $core_top]]
lappend lines [region_density "whole core" [list $core_left $core_bottom $core_right $core_top]]
set report [open $stage_dir/regions.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

save_stage
