# flexen_dba_b4 placement: the block's placement, scan stitching and electrical repair, then region
# densities and the placed timing by path class

source $::env(FLOW_DIR)/setup.tcl
load_stage floorplan
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -timing_driven

source $::env(FLOW_DIR)/scan_stitch.tcl

# Port buffers and electrical repair
# As in the block, the case analysis of scan_en and scan_mode is lifted so that their trees keep
# the slew limit.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Region densities
# Cell area over the row area that no macro covers, region by region, against the 65% that the
# channels were sized for.
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [box_of $inst]
    }
}

proc intersection {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc region_density {name region} {
    set row_area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        if {[overlap $row_box $region] == 0} {
            continue
        }
        set part [intersection $row_box $region]
        set free [overlap $part $part]
        foreach macro $::macro_boxes {
            set free [expr {$free - [overlap $part $macro]}]
        }
        set row_area [expr {$row_area + max($free, 0.0)}]
    }
    set cell_area 0.0
    lassign $region left bottom right top
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_of $inst] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
        }
    }
    set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
    return [format "%-24s %8.0f %8.0f %6.1f%%" $name $row_area $cell_area $density]
}

set core [$block getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_left core_bottom core_right core_top
set columns {}
set row_top $core_bottom
set estimate_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set name [plain_name $inst]
    if {$master eq "fakeram_256x64" && [string match *u_history* $name]} {
        lappend columns [box_of $inst]
    } elseif {[string match *u_list* $name] || [string match *u_buffer* $name]} {
        set row_top [expr {max($row_top, [lindex [box_of $inst] 3])}]
    } elseif {$master eq "fakeregfile_128x64"} {
        lappend estimate_boxes [box_of $inst]
    } elseif {$master eq "pvt_sensor"} {
        set sensor_box [box_of $inst]
    }
}
set columns [lsort -real -index 0 $columns]
set column_bottom [lindex [lindex $columns 0] 1]
set estimate_bottom [tcl::mathfunc::min {*}[lmap box $estimate_boxes {lindex $box 1}]]
set estimate_top [tcl::mathfunc::max {*}[lmap box $estimate_boxes {lindex $box 3}]]
set ring_bottom [expr {[lindex $sensor_box 1] - $sensor_ring}]
set ring_top [expr {[lindex $sensor_box 3] + $sensor_ring}]

set lines [list [format "%-24s %8s %8s %7s" region rows_um2 cells_um2 density]]
for {set bank 0} {$bank < 4} {incr bank} {
    set left [lindex [lindex $columns [expr {2 * $bank}]] 2]
    set right [lindex [lindex $columns [expr {2 * $bank + 1}]] 0]
    lappend lines [region_density "bank $bank channel" [list $left $estimate_top $right $core_top]]
    lappend lines [region_density "bank $bank below estimates" [list $left $core_bottom $right $estimate_bottom]]
}
set centre_left [lindex [lindex $columns 3] 2]
set centre_right [lindex [lindex $columns 4] 0]
lappend lines [region_density "west band" [list $core_left $row_top $centre_left $column_bottom]]
lappend lines [region_density "east band" [list $centre_right $row_top $core_right $column_bottom]]
lappend lines [region_density "centre below sensor" [list $centre_left $core_bottom $centre_right $ring_bottom]]
lappend lines [region_density "centre beside sensor" [list $centre_left $ring_bottom $centre_right $ring_top]]
lappend lines [region_density "centre above sensor" [list $centre_left $ring_top $centre_right $core_top]]
lappend lines [region_density "whole core" [list $core_left $core_bottom $core_right $core_top]]
set report [open $stage_dir/regions.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Placed timing by path class
source $::env(FLOW_DIR)/flexen_dba_1g2/timing_report.tcl
report_classes placed

save_stage
