# flexen_dba_b4 floorplan: outline, bank columns with their estimate files, south row, sensor keep-out,
# rows and taps

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $block_name
if {$::env(FLOW_SDC) ne ""} {
    read_sdc $::env(FLOW_SDC)
}
set block [ord::get_db_block]
set db [ord::get_db]

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$estimated_cell_area > 0} {
    set cell_area $estimated_cell_area
}

# Outline
# As in the block: 2:1, in steps of 2.7 um in height, the smallest that holds cells and macros at
# the starting utilization, unless the configuration fixes it.
lassign $core_margin margin_x margin_y
set height_step [expr {10 * [lindex $die_grid 1]}]
if {[llength $outline] == 2} {
    lassign $outline die_width die_height
} else {
    set die_height [expr {$height_step * floor(sqrt(($cell_area + $macro_area) / $core_utilization / 2.0) / $height_step)}]
    while {($cell_area + $macro_area) / (($die_height * 2.0 - 2 * $margin_x) * ($die_height - 2 * $margin_y)) > $core_utilization} {
        set die_height [expr {$die_height + $height_step}]
    }
    set die_width [expr {2.0 * $die_height}]
}
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Outline %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

odb::dbDoubleProperty_create $block flow_cell_area $cell_area
odb::dbBoolProperty_create $block flow_outline_fixed [expr {[llength $outline] == 2}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site $row_site
source $platform/openRoad/make_tracks.tcl

# Macros by master and name
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

proc snap {value grid direction} {
    set steps [expr {$value / $grid}]
    if {$direction eq "up"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    return [expr {round($steps) * $grid}]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set histories [find_macros fakeram_256x64 *u_history*]
set contracts [find_macros fakeram7_128x64 *u_contract*]
set estimates [find_macros fakeregfile_128x64 *u_estimate*]
set lists [find_macros fakeram_256x64 *u_sched*u_list*]
set buffers [find_macros fakeram_256x64 *u_map*u_buffer*]
set profiles [find_macros fakeram7_256x32 *u_map*u_profile*]
set sensor [lindex [find_macros pvt_sensor *] 0]
foreach {group count} [list histories 8 contracts 8 estimates 8 lists 4 buffers 4 profiles 1] {
    if {[llength [set $group]] != $count} {
        error "expected $count $group macros, found [llength [set $group]]"
    }
}
if {$sensor eq ""} {
    error "no pvt_sensor instance"
}

# Column of a bank macro: two per bank, one per macro half (g_stack)
proc column_of {inst} {
    set name [plain_name $inst]
    return [expr {2 * [index_after $name g_bank] + [index_after $name g_stack]}]
}
set bank_count [llength [lsort -unique [lmap inst $histories {index_after [plain_name $inst] g_bank}]]]
if {2 * $bank_count != $bank_columns} {
    error "expected [expr {$bank_columns / 2}] banks of two macro halves, found $bank_count"
}

# Sensor corner at 45% and 60% of the die
lassign $sensor_corner fraction_x fraction_y
set sensor_x [expr {$fraction_x * $die_width}]
set sensor_y [expr {$fraction_y * $die_height}]
set sensor_width [microns [[$sensor getMaster] getWidth]]
set sensor_height [microns [[$sensor getMaster] getHeight]]
place_fixed $sensor $sensor_x $sensor_y R0
set ring_box [list [expr {$sensor_x - $sensor_ring}] [expr {$sensor_y - $sensor_ring}] \
    [expr {$sensor_x + $sensor_width + $sensor_ring}] [expr {$sensor_y + $sensor_height + $sensor_ring}]]

# Bank columns
# Banks 0 and 1 lie west of the sensor's column and banks 2 and 3 east of it. A bank's two
# columns face each other across its channel, which holds its pipeline and the select between
# the halves, and neighbouring banks stand back to back. Each channel takes half of the room
# that its side leaves.
lassign $macro_grid grid_x grid_y
lassign $macro_halo halo_x halo_y
set column_width 16.72
set west_room [expr {([lindex $ring_box 0] - $halo_x - $core_left - 4 * $column_width - $back_gap) / 2.0}]
set east_room [expr {($core_right - [lindex $ring_box 2] - $halo_x - 4 * $column_width - $back_gap) / 2.0}]
puts [format "Bank channels %.2f um west, %.2f um east" $west_room $east_room]

# The pin edge of every SRAM lies on an M5 track, as in the block.
set m5_tracks [lsort -integer -unique [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridX]]
proc on_track {x direction} {
    set wanted [dbu $x]
    set index [lsearch -sorted -integer -bisect $::m5_tracks $wanted]
    if {$direction eq "up" && [lindex $::m5_tracks $index] < $wanted} {
        incr index
    }
    return [microns [lindex $::m5_tracks $index]]
}

set column_x {}
set pin_edge [on_track [expr {$core_left + $column_width}] up]
lappend column_x [expr {$pin_edge - $column_width}]
set pin_edge [on_track [expr {$pin_edge + $west_room}] down]
lappend column_x $pin_edge
set pin_edge [on_track [expr {$pin_edge + 2 * $column_width + $back_gap}] up]
lappend column_x [expr {$pin_edge - $column_width}]
set pin_edge [on_track [expr {$pin_edge + $west_room}] down]
lappend column_x $pin_edge

set east_x {}
set pin_edge [on_track [expr {$core_right - $column_width}] down]
set east_x [linsert $east_x 0 $pin_edge]
set pin_edge [on_track [expr {$pin_edge - $east_room}] up]
set east_x [linsert $east_x 0 [expr {$pin_edge - $column_width}]]
set pin_edge [on_track [expr {$pin_edge - 2 * $column_width - $back_gap}] down]
set east_x [linsert $east_x 0 $pin_edge]
set pin_edge [on_track [expr {$pin_edge - $east_room}] up]
set east_x [linsert $east_x 0 [expr {$pin_edge - $column_width}]]
lappend column_x {*}$east_x
set column_orientation {MY R0 MY R0 MY R0 MY R0}

# Contract over history, flush with the north core edge
set contract_y [snap [expr {$core_top - 21.6}] $grid_y down]
set history_y [expr {$contract_y - $stack_gap - 42.0}]
foreach {group y} [list contracts $contract_y histories $history_y] {
    foreach inst [set $group] {
        set column [column_of $inst]
        place_fixed $inst [lindex $column_x $column] $y [lindex $column_orientation $column]
    }
}

# Estimate files
# A bank's two estimate files stand back to back in the middle of its channel, half 0 facing
# west and half 1 east, into the band between the south row and the columns. Their tops stay
# estimate_passage below the columns, so that the channel's cells reach the band on both sides.
set estimate_width 8.36
set estimate_height 33.6
set estimate_bottom [snap [expr {$history_y - $estimate_passage - $estimate_height}] $grid_y down]
foreach inst $estimates {
    set column [column_of $inst]
    set bank [expr {$column / 2}]
    set channel_left [expr {[lindex $column_x [expr {2 * $bank}]] + $column_width}]
    set channel_right [lindex $column_x [expr {2 * $bank + 1}]]
    set middle [expr {($channel_left + $channel_right) / 2.0}]
    if {$column % 2 == 0} {
        set x [on_track [expr {$middle - $estimate_gap / 2.0 - $estimate_width}] down]
        place_fixed $inst $x $estimate_bottom R0
    } else {
        set x [expr {[on_track [expr {$middle + $estimate_gap / 2.0 + $estimate_width}] up] - $estimate_width}]
        place_fixed $inst $x $estimate_bottom MY
    }
}

# South row
# The active lists sit under the west columns and the map buffers under the east ones, each
# facing the channel that its column faces, so each channel runs down to the south edge.
set row_y [snap $core_bottom $grid_y up]
foreach inst $lists {
    set column [index_after [plain_name $inst] g_list]
    place_fixed $inst [lindex $column_x $column] $row_y [lindex $column_orientation $column]
}
foreach inst $buffers {
    set column [expr {4 + [index_after [plain_name $inst] g_buffer]}]
    place_fixed $inst [lindex $column_x $column] $row_y [lindex $column_orientation $column]
}

# The burst profiles back onto map buffer 0 and face west to the map builder.
set profile [lindex $profiles 0]
set profile_x [on_track [expr {[lindex $column_x 4] - $back_gap - 8.36}] down]
place_fixed $profile $profile_x $row_y R0

# Sensor keep-out
# No cell, rail or M1-M3 wire may cross the sensor or its ring, so the rows there are cut
# before the taps go in, and the ring is both a placement and a routing blockage.
create_blockage -region $ring_box
foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        {*}[lmap value $ring_box {dbu $value}]
}

lassign [lmap value $ring_box {dbu $value}] ring_left ring_bottom ring_right ring_top
set min_row [dbu $row_min_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ring_bottom || [$box yMin] >= $ring_top || [$box xMax] <= $ring_left || [$box xMin] >= $ring_right} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($ring_left - $left) / $site_width}]
    if {$west_sites * $site_width >= $min_row} {
        odb::dbRow_create $block ${name}_west $site $left $y $orientation HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$left + $site_width * (($ring_right - $left + $site_width - 1) / $site_width)}]
    set east_sites [expr {($right - $east_start) / $site_width}]
    if {$east_sites * $site_width >= $min_row} {
        odb::dbRow_create $block ${name}_east $site $east_start $y $orientation HORIZONTAL $east_sites $site_width
    }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

source $::env(FLOW_DIR)/$block_name/pdn.tcl
source $::env(FLOW_DIR)/$block_name/pins.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

save_stage
