# Layout picture from a stage's DEF, routed or floorplan style

source $::env(FLOW_DIR)/setup.tcl
read_def $::env(FLOW_PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set style $::env(FLOW_PICTURE_STYLE)

# Supply wires hide the placement, so only their pins stay in view.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# A routed picture of part of the die (FLOW_PICTURE_AREA, x0 y0 x1 y1 in um) names its cells
if {$style eq "routed"} {
    set area [list 0 0 $die_right $die_top]
    set width 2400
    if {[info exists ::env(FLOW_PICTURE_AREA)] && $::env(FLOW_PICTURE_AREA) ne ""} {
        set area $::env(FLOW_PICTURE_AREA)
        set width 1600
        gui::set_display_controls "Misc/Instances/Names" visible true
    }
    # Nets of a change, named one a line in FLOW_PICTURE_NETS, and its cells stand out
    if {[info exists ::env(FLOW_PICTURE_NETS)] && $::env(FLOW_PICTURE_NETS) ne ""} {
        set stream [open $::env(FLOW_PICTURE_NETS)]
        foreach name [split [string trim [read $stream]] \n] {
            select -type Net -name $name -highlight 1
        }
        close $stream
    }
    if {[info exists ::env(FLOW_PICTURE_HIGHLIGHT)] && $::env(FLOW_PICTURE_HIGHLIGHT) ne ""} {
        foreach name $::env(FLOW_PICTURE_HIGHLIGHT) {
            select -type Inst -name $name -highlight 0
        }
    }
    save_image -area $area -width $width $::env(FLOW_PICTURE)
    exit
}
if {$style ne "floorplan"} {
    error "unknown picture style $style"
}

# Floorplan style
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false

# A cell row is less than a pixel high at 900 pixels wide, and only the detailed view still
# draws the cells then.
gui::set_display_controls "Misc/Detailed view" visible true

# The sensor ring shows as its M1-M3 routing blockage. The placement blockage over the same
# area stays hidden, because at this scale its hatch is painted over every placed cell too.
gui::set_display_controls "Blockages/Placement" visible false

# A macro takes the color of its top obstruction layer, M4 for the memories and M5 for the
# sensor. The south pins are on M5 and M7.
gui::set_display_controls "Layers/M3" color "#ff8000"
gui::set_display_controls "Layers/M4" color "#3070d0"
gui::set_display_controls "Layers/M5" color "#ffe000"
gui::set_display_controls "Layers/M7" color "#ffe000"

# Pin markers are drawn only with the pin names, and outside the die edge, so the view keeps
# a margin on the west and south sides.
gui::set_display_controls "Shape Types/Pin Names" visible true

# Memory labels
# The bank rows are named once, east of the die, because the estimate memories are too
# narrow for a word.
set row_label {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [$inst getName]
    if {[regexp {u_(contract|history|estimate)} $name -> unit]} {
        dict set row_label $unit $y
    } elseif {[string match *u_list* $name]} {
        add_label -position [list $x $y] -anchor center -color black -size 9 list
    } elseif {[string match *u_buffer* $name]} {
        add_label -position [list $x $y] -anchor center -color black -size 9 map
    } elseif {[[$inst getMaster] getName] eq "pvt_sensor"} {
        add_label -position [list $x $y] -anchor center -color black -size 9 sensor
    }
}
dict for {unit y} $row_label {
    add_label -position [list [expr {$die_right + 2}] $y] -anchor "left center" -color white -size 9 $unit
}

# South pin label, east of the pin band
set south_right 0
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
        set south_right [expr {max($south_right, [microns [$box xMax]])}]
    }
}
add_label -position [list [expr {$south_right + 3}] -3.5] -anchor "left center" -color white -size 9 \
    "report, map and frame-sync pins"

# Cells to pick out (FLOW_PICTURE_HIGHLIGHT, a name pattern), such as the spare islands
if {[info exists ::env(FLOW_PICTURE_HIGHLIGHT)] && $::env(FLOW_PICTURE_HIGHLIGHT) ne ""} {
    select -type Inst -name $::env(FLOW_PICTURE_HIGHLIGHT) -highlight 0
}

set margin 8
save_image -area [list -$margin -$margin [expr {$die_right + 4 * $margin}] [expr {$die_top + $margin / 2}]] \
    -width 900 $::env(FLOW_PICTURE)
exit
