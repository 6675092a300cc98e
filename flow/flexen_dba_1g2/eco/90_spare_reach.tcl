# Spare reach of the cells that repair placed
#
# The spare islands are planned before routing, and the hold repairs of the route stage and of this
# stage place their buffers afterwards, next to the pins that they pad. Such a buffer can land just
# beyond the islands' reach, as hold10834 of the grade did in run 031 at 30.08 um. Every logic cell
# beyond the reach is moved toward its nearest island and placed legally there. Reach is measured as
# the spare check measures it, from the cell's centre to the mean centre of the island's cells.

set spare_reach 30.0
set reach_step 1.0
set reach_rounds 4

proc island_places {block} {
    set points [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || ![regexp {^spare_([0-9]{2})_} [plain_name $inst] -> island]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend points $island [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set places {}
    dict for {island centres} $points {
        set sum_x 0.0
        set sum_y 0.0
        foreach {x y} $centres {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [expr {[llength $centres] / 2}]
        lappend places [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    return $places
}

# Worst reach, and each placed logic cell beyond the limit with its distance and nearest island
proc cells_beyond {block places limit} {
    set worst 0.0
    set beyond {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
            || [regexp {^(FILL|TAP|DECAP)} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest ""
        foreach {place_x place_y} $places {
            set distance [expr {abs($x - $place_x) + abs($y - $place_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $place_x $place_y]
            }
        }
        set worst [expr {max($worst, [lindex $nearest 0])}]
        if {[lindex $nearest 0] > $limit} {
            lappend beyond [list $inst {*}$nearest]
        }
    }
    return [list $worst $beyond]
}

set places [island_places $block]
if {[llength $places] == 0} {
    error "no placed spare cell"
}
lassign [cells_beyond $block $places [dbu $spare_reach]] worst beyond
puts [format "ECO spare reach: worst %.2f um, %d cells beyond %.1f um" [microns $worst] [llength $beyond] $spare_reach]

# Moves toward the island
# Each cell's centre is aimed a step inside the reach on the line to its island, and detailed
# placement then finds it a legal site. A cell that a crowded row pushes back out is aimed a step
# further in on the next round.
set moved {}
for {set round 1} {[llength $beyond] > 0 && $round <= $reach_rounds} {incr round} {
    set aim [dbu [expr {$spare_reach - $round * $reach_step}]]
    foreach item $beyond {
        lassign $item inst distance place_x place_y
        if {[$inst getPlacementStatus] ne "PLACED"} {
            error "[plain_name $inst] lies beyond the spare reach and is [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        set scale [expr {double($aim) / $distance}]
        set x [expr {$place_x + (([$box xMin] + [$box xMax]) / 2.0 - $place_x) * $scale}]
        set y [expr {$place_y + (([$box yMin] + [$box yMax]) / 2.0 - $place_y) * $scale}]
        $inst setLocation [expr {round($x - ([$box xMax] - [$box xMin]) / 2.0)}] [expr {round($y - ([$box yMax] - [$box yMin]) / 2.0)}]
        lappend moved [plain_name $inst]
    }
    detailed_placement
    set places [island_places $block]
    lassign [cells_beyond $block $places [dbu $spare_reach]] worst beyond
}
if {[llength $beyond] > 0} {
    error [format "%d cells still lie beyond %.1f um of every spare island, first %s" \
        [llength $beyond] $spare_reach [plain_name [lindex $beyond 0 0]]]
}
if {[llength $moved] > 0} {
    set moved [lsort -unique $moved]
    puts [format "ECO spare reach: %d cells moved (%s), worst %.2f um" [llength $moved] [join $moved {, }] [microns $worst]]
}
