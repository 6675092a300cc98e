# Spare islands on the clock tree database, ahead of routing

# Island contents
# As in release 1.2: two scan flops of the chains' type and the gates of a small fix, RVT at the
# smallest drive that the flow allows, with the island's own tie cells. Inputs of the kinds in
# tie_high go to the TIEHI cell, every other input but a clock to the TIELO cell.
set spare_kit {
    dff_0 SDFHx1 dff_1 SDFHx1
    inv_0 INVx1 inv_1 INVx1
    buf_0 BUFx2 buf_1 BUFx2
    nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 xor2 XOR2x1 ao22 AO22x1
    tiehi TIEHIx1 tielo TIELOx1
}
set tie_high {nand2 and2 ao22}
set island_count 44
set spare_reach 30.0
set plan_attempts 4
if {![info exists spare_uncovered]} {
    set spare_uncovered {}
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {centres x y} {
    set best_index -1
    set best 0
    set index 0
    foreach {cx cy} $centres {
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_index < 0 || $distance < $best} {
            set best $distance
            set best_index $index
        }
        incr index
    }
    return [list $best_index $best]
}

# Placed logic, counted as the spare check counts it
proc placed_logic {block} {
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isPlaced] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
            && ![regexp {^(FILL|TAP|DECAP)} [$master getName]]} {
            lappend logic {*}[centre $inst]
        }
    }
    return $logic
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "the clock tree database already holds spare [$inst getName]"
    }
}
set logic [placed_logic $block]
if {[llength $logic] == 0} {
    error "no placed logic cells"
}

# Island plan
# Islands on a diamond lattice of the pitch reach every place within the pitch by Manhattan
# distance. Of the lattice offsets we take the one with the fewest points that serve logic, then
# move each island to the middle of the cells that it serves, which shortens its longest reach.
# In the coordinates x + y and x - y that middle is the centre of their bounding box.
set island_pitch 23.0
set plan_bin 2.7
set bin [dbu $plan_bin]
set weights {}
foreach {x y} $logic {
    dict incr weights "[expr {$x / $bin}] [expr {$y / $bin}]"
}
set points {}
set point_weights {}
dict for {key weight} $weights {
    lassign $key bx by
    lappend points [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}]
    lappend point_weights $weight
}

set pitch [dbu $island_pitch]
set best ""
for {set ox 0} {$ox < 2 * $pitch} {incr ox $bin} {
    for {set oy 0} {$oy < 2 * $pitch} {incr oy $bin} {
        set used {}
        foreach {x y} $points {
            set u [expr {($x - $ox) + ($y - $oy)}]
            set v [expr {($x - $ox) - ($y - $oy)}]
            dict set used "[expr {round($u / (2.0 * $pitch))}] [expr {round($v / (2.0 * $pitch))}]" 1
        }
        if {$best eq "" || [dict size $used] < [lindex $best 0]} {
            set best [list [dict size $used] $ox $oy [dict keys $used]]
        }
    }
}
lassign $best - ox oy keys
set centres {}
foreach key [lsort -dictionary $keys] {
    lassign $key a b
    set u [expr {2 * $a * $pitch}]
    set v [expr {2 * $b * $pitch}]
    lappend centres [expr {$ox + ($u + $v) / 2}] [expr {$oy + ($u - $v) / 2}]
}

proc fit_centres {centres points} {
    for {set round 0} {$round < 30} {incr round} {
        set bounds [lrepeat [expr {[llength $centres] / 2}] {}]
        foreach {x y} $points {
            set index [lindex [nearest $centres $x $y] 0]
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            set box [lindex $bounds $index]
            if {$box eq ""} {
                set box [list $u $v $u $v]
            } else {
                lassign $box u0 v0 u1 v1
                set box [list [expr {min($u0, $u)}] [expr {min($v0, $v)}] [expr {max($u1, $u)}] [expr {max($v1, $v)}]]
            }
            lset bounds $index $box
        }
        set moved {}
        foreach box $bounds {cx cy} $centres {
            if {$box eq ""} {
                lappend moved $cx $cy
                continue
            }
            lassign $box u0 v0 u1 v1
            set u [expr {($u0 + $u1) / 2.0}]
            set v [expr {($v0 + $v1) / 2.0}]
            lappend moved [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return $centres
}
set centres [fit_centres $centres $points]

# Island count
# Where the lattice has more points than island_count, the island that serves the fewest cells
# goes, and where it has fewer, one is added at the place farthest from all. A new fit follows
# each change. The island nearest a cell that an earlier plan left out of reach stays.
while {[llength $centres] / 2 > $island_count} {
    set served [lrepeat [expr {[llength $centres] / 2}] 0]
    foreach {x y} $points weight $point_weights {
        set index [lindex [nearest $centres $x $y] 0]
        lset served $index [expr {[lindex $served $index] + $weight}]
    }
    foreach {x y} $spare_uncovered {
        lset served [lindex [nearest $centres $x $y] 0] [llength $logic]
    }
    set index [lsearch -exact $served [tcl::mathfunc::min {*}$served]]
    set centres [fit_centres [lreplace $centres [expr {2 * $index}] [expr {2 * $index + 1}]] $points]
}
while {[llength $centres] / 2 < $island_count} {
    set far ""
    foreach {x y} $points {
        set distance [lindex [nearest $centres $x $y] 1]
        if {$far eq "" || $distance > [lindex $far 0]} {
            set far [list $distance $x $y]
        }
    }
    set centres [fit_centres [concat $centres [lrange $far 1 2]] $points]
}

# Ungated clk leaf flops
# Each spare flop joins the nearest leaf net of clk that no clock gate drives, so that a fix can
# use it without a clock edit and the timer sees a clocked register now.
proc ungated_clk_leaf {net} {
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk" && $net ne $start}]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set leaf_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated_clk_leaf $net]} {
        continue
    }
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "CLK" && [is_flop [$term getInst]]} {
            lappend leaf_sinks [$term getInst]
        }
    }
}
if {[llength $leaf_sinks] == 0} {
    error "no flop on an ungated clk leaf net"
}

proc sink_points {sinks} {
    set points {}
    foreach inst $sinks {
        lappend points {*}[centre $inst]
    }
    return $points
}

# Island targets
# Each island goes to the logic cell from which the farthest cell that it serves is nearest, so
# that the target stands in a row, clear of the macros and the sensor ring. In the coordinates
# x + y and x - y that reach follows from the bounding box of the cells served. An island more
# than clock_reach from every leaf flop would clock its spare flops over a long branch, the
# latest sinks of the tree, so it moves to the nearest leaf flop that leaves room for its spread.
proc served_bounds {centres logic} {
    set bounds [lrepeat [expr {[llength $centres] / 2}] {}]
    foreach {x y} $logic {
        set index [lindex [nearest $centres $x $y] 0]
        set u [expr {$x + $y}]
        set v [expr {$x - $y}]
        set box [lindex $bounds $index]
        if {$box eq ""} {
            set box [list $u $v $u $v]
        } else {
            lassign $box u0 v0 u1 v1
            set box [list [expr {min($u0, $u)}] [expr {min($v0, $v)}] [expr {max($u1, $u)}] [expr {max($v1, $v)}]]
        }
        lset bounds $index $box
    }
    return $bounds
}

proc reach_from {box x y} {
    lassign $box u0 v0 u1 v1
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    return [expr {max($u - $u0, $u1 - $u, $v - $v0, $v1 - $v)}]
}

proc best_target {box points} {
    set best ""
    foreach {x y} $points {
        set reach [reach_from $box $x $y]
        if {$best eq "" || $reach < [lindex $best 0]} {
            set best [list $reach $x $y]
        }
    }
    return $best
}

# A target off the centre serves other cells, so the fit is repeated on the targets.
for {set round 0} {$round < 10} {incr round} {
    set bounds [served_bounds $centres $logic]
    set moved {}
    foreach box $bounds {
        if {$box eq ""} {
            error "an island of the plan serves no logic"
        }
        lappend moved {*}[lrange [best_target $box $logic] 1 2]
    }
    if {$moved eq $centres} {
        break
    }
    set centres $moved
}
set bounds [served_bounds $centres $logic]

set island_spread 4.0
set clock_reach 12.0
set sinks [sink_points $leaf_sinks]
set room [expr {[dbu $spare_reach] - [dbu $island_spread]}]
set targets {}
foreach box $bounds {x y} $centres {
    if {[lindex [nearest $sinks $x $y] 1] > [dbu $clock_reach]} {
        set near ""
        foreach {sx sy} $sinks {
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {[reach_from $box $sx $sy] <= $room && ($near eq "" || $distance < [lindex $near 0])} {
                set near [list $distance $sx $sy]
            }
        }
        if {$near ne ""} {
            lassign $near - x y
        }
    }
    lappend targets [list $x $y]
}

# Islands numbered along rows of 27 um from the south-west corner
set targets [lsort -command {apply {{a b} {
    set row_a [expr {[lindex $a 1] / [dbu 27.0]}]
    set row_b [expr {[lindex $b 1] / [dbu 27.0]}]
    if {$row_a != $row_b} {
        return [expr {$row_a - $row_b}]
    }
    return [expr {[lindex $a 0] - [lindex $b 0]}]
}}} $targets]

# Spare cells and tie nets
# Every cell of an island starts on its target, and detailed placement spreads them over the
# nearest free sites.
set db [ord::get_db]
set spares {}
set island 0
foreach target $targets {
    lassign $target x y
    set prefix [format spare_%02d $island]
    set high [odb::dbNet_create $block ${prefix}_hi]
    set low [odb::dbNet_create $block ${prefix}_lo]
    foreach {kind cell} $spare_kit {
        set master [$db findMaster ${cell}_ASAP7_75t_R]
        if {$master eq "NULL"} {
            error "no master ${cell}_ASAP7_75t_R"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend spares $inst
        switch $kind {
            tiehi { [$inst findITerm H] connect $high }
            tielo { [$inst findITerm L] connect $low }
            default {
                set tie [expr {$kind in $tie_high ? $high : $low}]
                foreach term [$inst getITerms] {
                    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "CLK"} {
                        $term connect $tie
                    }
                }
            }
        }
    }
    incr island
}
global_connect

# Legal places
detailed_placement
check_placement

# Reach as placed, from each island's mean cell centre
set kinds [expr {[llength $spare_kit] / 2}]
set places {}
set spread_worst 0
for {set island 0} {$island < $island_count} {incr island} {
    set members [lrange $spares [expr {$island * $kinds}] [expr {($island + 1) * $kinds - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set px [expr {$sum_x / $kinds}]
    set py [expr {$sum_y / $kinds}]
    foreach inst $members {
        lassign [centre $inst] x y
        set spread_worst [expr {max($spread_worst, abs($x - $px) + abs($y - $py))}]
    }
    lappend places $px $py
}
set reach_worst 0
foreach {x y} [placed_logic $block] {
    set reach [lindex [nearest $places $x $y] 1]
    if {$reach > $reach_worst} {
        set reach_worst $reach
        set far_cell [list $x $y]
    }
}

# Plan again
# A plan can drop the island of a small group of cells, such as those at the south end of a
# channel, and leave them out of reach. The spares are then removed and the islands planned again
# with the island nearest that group held.
if {$reach_worst > [dbu $spare_reach]} {
    set message [format "a logic cell lies %.1f um from every spare island, over %.1f um" [microns $reach_worst] $spare_reach]
    if {[llength $spare_uncovered] / 2 >= $plan_attempts - 1} {
        error $message
    }
    puts "Spare plan: $message, at [lmap value $far_cell {format %.1f [microns $value]}]; planning again"
    lappend spare_uncovered {*}$far_cell
    for {set island 0} {$island < $island_count} {incr island} {
        foreach suffix {hi lo} {
            odb::dbNet_destroy [$block findNet [format spare_%02d_%s $island $suffix]]
        }
    }
    foreach inst $spares {
        odb::dbInst_destroy $inst
    }
    source [info script]
    return
}

# Spare flop clocks
# There is no wire yet, so each clock pin joins the leaf net of the nearest leaf flop directly.
set sinks [sink_points $leaf_sinks]
set clock_nets {}
set branch_worst 0
foreach inst $spares {
    if {![is_flop $inst]} {
        continue
    }
    lassign [nearest $sinks {*}[centre $inst]] index distance
    set net [[[lindex $leaf_sinks $index] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    dict set clock_nets [$net getName] 1
    set branch_worst [expr {max($branch_worst, $distance)}]
}

# Gates held from repair
# Repair would otherwise size a spare gate or give each tied pin a tie cell of its own. The flops
# stay free. A held cell's pins cannot be connected, so a metal-only fix clears the setting on the
# gates that it uses.
set gates [lmap inst $spares {expr {[is_flop $inst] ? [continue] : [$inst getName]}}]
set_dont_touch [get_cells $gates]

puts [format "Spare islands: %d islands, %d cells, worst reach %.1f um (limit %.1f um), spread %.1f um,\
    %d clk leaf nets, farthest leaf flop %.1f um" $island_count [llength $spares] [microns $reach_worst] \
    $spare_reach [microns $spread_worst] [dict size $clock_nets] [microns $branch_worst]]
