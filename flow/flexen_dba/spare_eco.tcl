# Spare-cell islands on the routed flexen_dba database
#
# We read the released final database by its path and add islands of spare cells in free sites.
# Every old cell stays where it is with its size and name. Fillers give way only where a spare
# goes and are put back around it. Only the islands' tie nets and the clock leaf nets that gain a
# spare flop are routed, on M1 to M3, with the wiring of every other net held.

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SPARE_BASE_DB)
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

proc fail {message} {
    puts "ERROR spare_eco $message"
    exit 1
}

# Island contents
# Two scan flops of the chains' type and the gates of a fix of about ten gates, at RVT and at
# the smallest drive that the flow allows, with the island's own tie cells. Inputs named in
# tie_high go to the TIEHI cell, every other input to the TIELO cell.
set spare_kit {
    dff_0 SDFHx1 dff_1 SDFHx1
    inv_0 INVx1 inv_1 INVx1
    buf_0 BUFx2 buf_1 BUFx2
    nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 xor2 XOR2x1 ao22 AO22x1
    tiehi TIEHIx1 tielo TIELOx1
}
set tie_high {nand2 and2 ao22}
set spare_flavour R
set spare_reach 30.0
set island_pitch 23.0
set island_spread 4.0
set plan_bin 2.7
set clock_reach 12.0

# Placed logic
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        return 0
    }
    return [expr {![string match {FILLER*} [$master getName]] && ![string match {TAPCELL*} [$master getName]] \
        && ![string match {DECAP*} [$master getName]]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set logic {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        fail "the start database already holds spare [$inst getName]"
    }
    if {[is_logic $inst]} {
        lappend logic {*}[centre $inst]
    }
}
puts "Spare plan: [expr {[llength $logic] / 2}] placed logic cells"

# Island plan
# An island at each point of a diamond lattice reaches every place of the die within the lattice
# pitch, by Manhattan distance. Of the lattice offsets we take the one that leaves the fewest
# points with logic to serve, then move each island to the middle of the cells that it serves,
# which shortens its longest reach. In the coordinates x + y and x - y that middle is the
# centre of their bounding box, and the nearest lattice point is found by rounding.
set bin [dbu $plan_bin]
set weights {}
foreach {x y} $logic {
    dict incr weights "[expr {$x / $bin}] [expr {$y / $bin}]"
}
set points {}
dict for {key weight} $weights {
    lassign $key bx by
    lappend points [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}]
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
lassign $best count ox oy keys
set centres {}
foreach key [lsort -dictionary $keys] {
    lassign $key a b
    set u [expr {2 * $a * $pitch}]
    set v [expr {2 * $b * $pitch}]
    lappend centres [expr {$ox + ($u + $v) / 2}] [expr {$oy + ($u - $v) / 2}]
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
    foreach box $bounds {
        if {$box ne ""} {
            lassign $box u0 v0 u1 v1
            set u [expr {($u0 + $u1) / 2.0}]
            set v [expr {($v0 + $v1) / 2.0}]
            lappend moved [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}]
        }
    }
    if {$moved eq $centres} {
        break
    }
    set centres $moved
}

# Clock leaf flops
# Each spare flop joins the nearest leaf net of clk that no clock gate drives, so that a fix
# can use it without a clock edit and the timer sees a clocked register now.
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

set leaf_nets {}
set sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated_clk_leaf $net]} {
        continue
    }
    set flops 0
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "CLK" && [is_flop $inst]} {
            lappend sinks [list {*}[centre $inst] $net $term]
            incr flops
        }
    }
    if {$flops > 0} {
        dict set leaf_nets [$net getName] $net
    }
}
puts "Spare clock: [dict size $leaf_nets] ungated clk leaf nets with [llength $sinks] flops"


# An island far from every clk leaf flop would clock its spare flops over a long branch, which
# makes them the latest sinks of the tree. Such an island moves towards the nearest leaf flop as
# far as its own cells' reach allows, with room left for its spread and one step of the fit below.
set pulled {}
set index 0
foreach {cx cy} $centres {
    set near ""
    foreach sink $sinks {
        set distance [expr {abs([lindex $sink 0] - $cx) + abs([lindex $sink 1] - $cy)}]
        if {$near eq "" || $distance < [lindex $near 0]} {
            set near [list $distance [lindex $sink 0] [lindex $sink 1]]
        }
    }
    lassign $near distance sx sy
    set reach 0
    foreach {x y} $logic {
        if {[lindex [nearest $centres $x $y] 0] == $index} {
            set reach [expr {max($reach, abs($x - $cx) + abs($y - $cy))}]
        }
    }
    set room [expr {[dbu $spare_reach] - [dbu $island_spread] - [dbu $plan_bin] - $reach}]
    set step [expr {min($distance - [dbu $clock_reach], $room)}]
    if {$step > 0} {
        set fraction [expr {double($step) / $distance}]
        set cx [expr {round($cx + $fraction * ($sx - $cx))}]
        set cy [expr {round($cy + $fraction * ($sy - $cy))}]
        puts [format "Spare plan: island centre %d moves %.1f um towards the clock, %.1f um from a leaf flop" \
            $index [microns $step] [microns [expr {$distance - $step}]]]
    }
    lappend pulled $cx $cy
    incr index
}
set centres $pulled

set worst 0
foreach {x y} $logic {
    set worst [expr {max($worst, [lindex [nearest $centres $x $y] 1])}]
}
puts [format "Spare plan: %d islands on a %.1f um lattice, worst reach %.1f um before placement" \
    [expr {[llength $centres] / 2}] $island_pitch [microns $worst]]
if {$worst > [dbu $spare_reach]} {
    fail "the plan leaves a cell [microns $worst] um from every island"
}

# Islands, named in order along the rows from the south-west corner
set islands {}
foreach {x y} $centres {
    lappend islands [list $x $y]
}
set islands [lsort -command {apply {{a b} {
    set row_a [expr {[lindex $a 1] / [dbu 27.0]}]
    set row_b [expr {[lindex $b 1] / [dbu 27.0]}]
    if {$row_a != $row_b} {
        return [expr {$row_a - $row_b}]
    }
    return [expr {[lindex $a 0] - [lindex $b 0]}]
}}} $islands]

# Fillers make way: all are taken out now, and those clear of the spares go back as they were.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus] [$inst getSourceType]]
        odb::dbInst_destroy $inst
    }
}
puts "Spare plan: [llength $fillers] fillers taken out"

# Free sites
# Each row keeps its free stretches, after the placed cells and the placement blockages. A spare
# takes the free place nearest to its island's centre, rows above and below included, so an
# island stays compact where its centre is crowded.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# Signal wires on M1 and M2, and their vias, would clash with a new cell's pins and
# obstructions, and held wires cannot make way, so the sites under them count as taken.
set wire_margin [dbu 0.1]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set low_layers {M1 M2}
set low_vias {VIA12 VIA23}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            if {[[$shape getTechVia] getName] ni $low_vias} {
                continue
            }
        } elseif {[[$shape getTechLayer] getName] ni $low_layers} {
            continue
        }
        set box [$shape getBox]
        lappend taken_boxes [list [expr {[$box xMin] - $wire_margin}] [$box yMin] [expr {[$box xMax] + $wire_margin}] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken_by_row {}
foreach box $taken_boxes {
    lassign $box x0 y0 x1 y1
    for {set y [expr {$y0 - ($y0 % $row_height)}]} {$y < $y1} {incr y $row_height} {
        dict lappend taken_by_row $y [list $x0 $x1]
    }
}
set gaps {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict set row_orient $y [$row getOrient]
    set free [list [list [$box xMin] [$box xMax]]]
    if {[dict exists $taken_by_row $y]} {
        foreach taken [dict get $taken_by_row $y] {
            lassign $taken t0 t1
            set left {}
            foreach gap $free {
                lassign $gap g0 g1
                if {$t1 <= $g0 || $t0 >= $g1} {
                    lappend left $gap
                    continue
                }
                if {$t0 > $g0} {
                    lappend left [list $g0 $t0]
                }
                if {$t1 < $g1} {
                    lappend left [list $t1 $g1]
                }
            }
            set free $left
        }
    }
    foreach gap $free {
        dict lappend gaps $y [list {*}$gap [$box xMin]]
    }
}

proc take_site {width x y} {
    global gaps row_height site_width
    set best ""
    set row_y [expr {$y - ($y % $row_height)}]
    for {set step -12} {$step <= 12} {incr step} {
        set ry [expr {$row_y + $step * $row_height}]
        if {![dict exists $gaps $ry]} {
            continue
        }
        set index 0
        foreach gap [dict get $gaps $ry] {
            lassign $gap g0 g1 origin
            set low [expr {$origin + (($g0 - $origin + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {$g1 - $width}]
            if {$low <= $high} {
                set want [expr {$x - $width / 2}]
                set left [expr {min(max($want, $low), $high)}]
                set left [expr {$origin + (($left - $origin) / $site_width) * $site_width}]
                if {$left < $low} {
                    set left $low
                }
                set cost [expr {abs($left + $width / 2 - $x) + abs($ry + $row_height / 2 - $y)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $ry $index $left]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best cost ry index left
    set row_gaps [dict get $gaps $ry]
    lassign [lindex $row_gaps $index] g0 g1 origin
    set split {}
    if {$left > $g0} {
        lappend split [list $g0 $left $origin]
    }
    if {$left + $width < $g1} {
        lappend split [list [expr {$left + $width}] $g1 $origin]
    }
    dict set gaps $ry [lreplace $row_gaps $index $index {*}$split]
    return [list $left $ry]
}

# Spare cells and tie nets
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
}
set spares {}
# An island whose cells would lie far apart, where free sites are few, moves its centre by up
# to two bins to where they stand closest.
proc fit_island {x y} {
    global gaps spare_kit db spare_flavour plan_bin island_spread
    set start $gaps
    set best ""
    set step [dbu $plan_bin]
    set offsets {}
    foreach dx {0 -1 1 -2 2} {
        foreach dy {0 -1 1 -2 2} {
            lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
    }
    foreach offset [lsort -integer -index 0 $offsets] {
        lassign $offset - dx dy
        set gaps $start
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        set places {}
        foreach {kind cell} $spare_kit {
            set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
            lappend places [take_site [$master getWidth] $cx $cy] [$master getWidth]
        }
        if {"" in $places} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach {place width} $places {
            incr sum_x [expr {[lindex $place 0] + $width / 2}]
            incr sum_y [lindex $place 1]
        }
        set mx [expr {$sum_x / ([llength $places] / 2)}]
        set my [expr {$sum_y / ([llength $places] / 2)}]
        set spread 0
        foreach {place width} $places {
            set spread [expr {max($spread, abs([lindex $place 0] + $width / 2 - $mx) + abs([lindex $place 1] - $my))}]
        }
        if {$best eq "" || $spread < [lindex $best 0]} {
            set best [list $spread $gaps $places]
        }
        if {$spread <= [dbu $island_spread]} {
            break
        }
    }
    if {$best eq ""} {
        return ""
    }
    set gaps [lindex $best 1]
    return [lindex $best 2]
}

set island_index 0
foreach island $islands {
    lassign $island x y
    set prefix [format spare_%02d $island_index]
    set fitted [fit_island $x $y]
    if {$fitted eq ""} {
        fail "no free sites for island $island_index"
    }
    set high [odb::dbNet_create $block ${prefix}_hi]
    set low [odb::dbNet_create $block ${prefix}_lo]
    foreach {kind cell} $spare_kit {
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} {
            fail "no master ${cell}_ASAP7_75t_$spare_flavour"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        set fitted [lassign $fitted place width]
        $inst setOrient [dict get $row_orient [lindex $place 1]]
        $inst setLocation {*}$place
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
    incr island_index
}
global_connect
puts "Spare plan: [llength $islands] islands, [llength $spares] spare cells, [expr {2 * [llength $islands]}] tie nets"

# Placement in free sites, every old cell locked
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus [dict get $old_cells [$inst getName]]
    }
}
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

# Fillers back, where no spare stands, then new ones in the gaps around the spares
set taken {}
foreach inst $spares {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken_rows {}
foreach box $taken {
    dict lappend taken_rows [lindex $box 1] $box
}
set restored 0
foreach filler $fillers {
    lassign $filler name master_name x y orient status source
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $taken_rows $y]} {
        foreach box [dict get $taken_rows $y] {
            if {$x < [lindex $box 2] && $right > [lindex $box 0]} {
                set clear 0
                break
            }
        }
    }
    if {$clear} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        $inst setSourceType $source
        incr restored
    }
}
puts "Spare plan: [expr {[llength $fillers] - $restored}] fillers gave way to spares"
filler_placement -prefix FILLER_SPARE_ $filler_cells
global_connect

# Island places and reach, as placed
set places {}
set stream [open $stage_dir/islands.txt w]
puts $stream "island x_um y_um spread_um"
for {set index 0} {$index < [llength $islands]} {incr index} {
    set members [lrange $spares [expr {$index * [llength $spare_kit] / 2}] [expr {($index + 1) * [llength $spare_kit] / 2 - 1}]]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set spread 0
    foreach inst $members {
        lassign [centre $inst] cx cy
        set spread [expr {max($spread, abs($cx - $x) + abs($cy - $y))}]
    }
    lappend places $x $y
    puts $stream [format "%02d %.3f %.3f %.2f" $index [microns $x] [microns $y] [microns $spread]]
}
close $stream
set worst 0
foreach {x y} $logic {
    set worst [expr {max($worst, [lindex [nearest $places $x $y] 1])}]
}
puts [format "Spare plan: worst reach %.1f um as placed, limit %.1f um" [microns $worst] $spare_reach]
if {$worst > [dbu $spare_reach]} {
    fail "a cell lies [microns $worst] um from every island"
}

# The router holds the leaf net, so each spare flop is first wired to the nearest flop of that
# net on a branch net of its own, which is merged into the leaf net once it is routed.
set clock_nets {}
set branches {}
foreach inst $spares {
    if {![is_flop $inst]} {
        continue
    }
    lassign [centre $inst] x y
    set best ""
    foreach sink $sinks {
        set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance {*}[lrange $sink 2 3]]
        }
    }
    if {$best eq ""} {
        fail "no clk leaf net for [$inst getName]"
    }
    lassign $best distance net sink_term
    set sink_name [[$sink_term getInst] getName]
    if {![dict exists $branches $sink_name]} {
        set branch [odb::dbNet_create $block spare_branch_[dict size $branches]]
        $sink_term disconnect
        $sink_term connect $branch
        dict set branches $sink_name [list $branch $net $sink_term]
    }
    [$inst findITerm CLK] connect [lindex [dict get $branches $sink_name] 0]
    dict set clock_nets [$net getName] $net
    puts [format "Spare clock: %s on %s, %.1f um from %s" [$inst getName] [$net getName] [microns $distance] [plain_name [$sink_term getInst]]]
}
puts "Spare clock: [dict size $clock_nets] leaf nets gain a spare flop"

# Routing
# Only the tie nets and the clock branches are routed, on M2 and M3 with pin access on M1.
# Every other net is made special while they are routed, so that the router cannot move it
# aside, and is made a signal net again afterwards.
set routed_nets {}
set tie_nets {}
foreach net [$block getNets] {
    if {[regexp {^spare_(\d+_(hi|lo)|branch_\d+)$} [$net getName]]} {
        lappend routed_nets $net
    }
    if {[regexp {^spare_\d+_(hi|lo)$} [$net getName]]} {
        lappend tie_nets $net
    }
}
set_net_routing -layers M2-M3 [lmap net $routed_nets {$net getName}]
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $routed_nets $net] < 0} {
        $net setSpecial
        lappend held_nets $net
    }
}
puts "Spare route: [llength $routed_nets] nets to route, [llength $held_nets] held"
# A branch lands on a flop's clock pin beside the leaf net's own via. The router keeps only the
# technology LEF's 18 nm from a special net's via, where the DRC deck asks 23 to 30 nm corner to
# corner, and once the branch joins the leaf net nothing would keep them apart. A V1 obstruction
# 30 nm around each such via keeps the branch's via clear of it.
set v1 [[$db getTech] findLayer V1]
set clearance [dbu 0.030]
set keep_outs {}
dict for {sink_name branch} $branches {
    lassign $branch branch_net leaf_net sink_term
    set pin [$sink_term getBBox]
    $walker begin [$leaf_net getWire]
    while {[$walker next $shape]} {
        if {![$shape isVia] || [[$shape getTechVia] getName] ne "VIA12"} {
            continue
        }
        set box [$shape getBox]
        if {[$box xMax] < [$pin xMin] || [$box xMin] > [$pin xMax] || [$box yMax] < [$pin yMin] || [$box yMin] > [$pin yMax]} {
            continue
        }
        lappend keep_outs [odb::dbObstruction_create $block $v1 [expr {[$box xMin] - $clearance}] \
            [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}
puts "Spare route: [llength $keep_outs] via keep-outs on the branches' flop pins"

global_route -end_incremental
detailed_route -output_drc $stage_dir/route_drc.rpt
foreach net $held_nets {
    $net clearSpecial
}
foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
}

# Branches into their leaf nets
dict for {sink_name branch} $branches {
    lassign $branch branch_net leaf_net sink_term
    set wire [$branch_net getWire]
    if {$wire eq "NULL"} {
        fail "[$branch_net getName] was not routed"
    }
    [$leaf_net getWire] append $wire
    foreach term [$branch_net getITerms] {
        $term disconnect
        $term connect $leaf_net
    }
    odb::dbNet_destroy $branch_net
}
puts "Spare: [llength $islands] islands, [llength $spares] cells, [llength $tie_nets] tie nets,\
    [dict size $clock_nets] clock leaf nets, [expr {[llength $tie_nets] + [dict size $clock_nets]}] nets routed again"
global_connect
check_placement
save_stage
