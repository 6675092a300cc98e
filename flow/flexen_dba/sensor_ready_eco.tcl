# Sensor ready fix of release 1.3 on the spare cells of the 1.2 database, on metal alone
#
# The sensor domain's reset stage is synchronized into clk by two spare flops, and the synchronized
# level qualifies the AXI side's code arrival. No cell is added, removed, resized or moved. Only the
# nets whose pins change are routed again, with the wiring of every other net held.

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(SENSOR_READY_BASE_DB)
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
    puts "ERROR sensor_ready_eco $message"
    exit 1
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        fail "no instance $name in the database"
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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Cell counts and places before the change, to show that none moves
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Nets whose pins change
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc move_pin {term net} {
    touch [$term getNet]
    $term disconnect
    $term connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    return $net
}

# Free spares of 1.2: every spare_* cell whose output drives nothing
set free_spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set used 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        lappend free_spares $inst
    }
}
puts "Sensor ready: [llength $free_spares] free spare cells"

proc nearest_spare {kind target {exclude {}}} {
    set best ""
    foreach inst $::free_spares {
        if {![regexp "^spare_\[0-9\]+_${kind}(_\[0-9\]+)?\$" [$inst getName]] || $inst in $exclude} {
            continue
        }
        set reach [distance $inst $target]
        if {$best eq "" || $reach < [lindex $best 0]} {
            set best [list $reach $inst]
        }
    }
    if {$best eq ""} {
        fail "no free spare $kind near [plain_name $target]"
    }
    puts [format "Sensor ready: %s, %.1f um from %s" [[lindex $best 1] getName] [microns [lindex $best 0]] [plain_name $target]]
    return [lindex $best 1]
}

# The logic that the fix joins
# The code arrival is the XOR of the AXI side's synchronized toggle and its delayed copy, merged by
# synthesis with the register's reset into one AO221 (A1 A2 + B1 B2 + C). Its output loads the code
# and count, so the XOR terms are qualified at its output: (A + B + C) ready + C.
set reset_stage [find_instance {u_sensor_reset.stage[1]$_DFF_PN0_}]
set reset_stage_n [[find_pin $reset_stage QN] getNet]
set toggle_synced_n [[find_pin [find_instance {u_regs.u_code_sync.stage[1]$_DFF_P_}] QN] getNet]
set toggle_seen_n [[find_pin [find_instance {u_regs.toggle_seen$_DFF_P_}] QN] getNet]
set arrival_gate ""
foreach term [$toggle_synced_n getITerms] {
    if {![$term isInputSignal]} {
        continue
    }
    set inst [$term getInst]
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend inputs [$input getNet]
        }
    }
    if {$toggle_seen_n in $inputs} {
        if {$arrival_gate ne ""} {
            fail "two gates read both toggle flops"
        }
        set arrival_gate $inst
    }
}
if {$arrival_gate eq "" || ![string match AO221* [[$arrival_gate getMaster] getName]]} {
    fail "the code arrival is not one AO221 of both toggle flops"
}
set arrival [[find_pin $arrival_gate Y] getNet]
set arrival_reset [[find_pin $arrival_gate C] getNet]
puts "Sensor ready: code arrival [$arrival getName] from [plain_name $arrival_gate],\
    reset term [$arrival_reset getName], [expr {[llength [$arrival getITerms]] - 1}] loads"

# Scan chains of 1.2
set chains {}
set stream [open $::env(SENSOR_READY_BASE_CHAINS)]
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
    fail "[llength $chains] chains in the chain list, not 16"
}

# Spares nearest the logic that they join
# The first stage sits beside the reset stage and the second beside the first, as every
# synchronizer of the block. The inverter and AO22 go beside the arrival gate.
set first [nearest_spare dff $reset_stage]
set second [nearest_spare dff $first [list $first]]
set qualifier [nearest_spare ao22 $arrival_gate]
set inverter [nearest_spare inv $qualifier]

# The second stage joins the clk chain whose flop lies nearest, right behind that flop
set best ""
for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[dict get [lindex $chains $index] clock] ne "clk"} {
        continue
    }
    set position 0
    foreach flop [dict get [lindex $chains $index] flops] {
        set reach [distance [find_instance $flop] $second]
        if {$best eq "" || $reach < [lindex $best 0]} {
            set best [list $reach $index $position $flop]
        }
        incr position
    }
}
lassign $best reach chain_index position previous_name
set chain [lindex $chains $chain_index]
set flops [dict get $chain flops]
if {$position + 1 >= [llength $flops]} {
    fail "the nearest chain flop $previous_name ends chain $chain_index"
}
set previous [find_instance $previous_name]
set successor [find_instance [lindex $flops [expr {$position + 1}]]]
puts [format "Sensor ready: %s joins chain %d behind %s, %.1f um away" [$second getName] $chain_index $previous_name [microns $reach]]

# The chain inverts once more. It keeps its parity at its end: an end inverter is bypassed and
# keeps its input tied, or a spare inverter beside the scan_out gate becomes the end inverter.
set gate [find_instance scan_out_gate_$chain_index]
set end_spare ""
if {[dict get $chain output] eq "buffer"} {
    set end_spare [nearest_spare inv $gate [list $inverter]]
}

# The picks must be the committed list of used spares
set picked [list [$first getName] first_stage [$second getName] chain_flop [$inverter getName] logic [$qualifier getName] logic]
if {$end_spare ne ""} {
    lappend picked [$end_spare getName] end_inverter
}
set listed {}
set stream [open $::env(SENSOR_READY_USED)]
foreach line [split [read $stream] \n] {
    if {[regexp {^#|^instance,|^\s*$} $line]} {
        continue
    }
    if {![regexp {^(spare_\w+),(\w+),([0-9]{2}),(\w+)$} $line -> name master island use]} {
        fail "unparsed line in the used spare list: $line"
    }
    if {[[[find_instance $name] getMaster] getName] ne $master} {
        fail "the used spare list gives $name as $master"
    }
    lappend listed $name $use
}
close $stream
if {[lsort -stride 2 $picked] ne [lsort -stride 2 $listed]} {
    fail "the fix picks $picked, the used spare list holds $listed"
}

# Synchronizer
# The first stage takes the reset stage's QN and keeps its scan input and enable tied low, off
# every chain. The second stage takes the first's QN, and its own QN is the inverted ready level.
move_pin [find_pin $first D] $reset_stage_n
set stage_net [new_net sensor_ready_stage_n]
[find_pin $first QN] connect $stage_net
move_pin [find_pin $second D] $stage_net
set ready_n [new_net sensor_ready_n]
[find_pin $second QN] connect $ready_n
touch $ready_n

# Scan: behind the previous flop, with its enable from that flop's scan_en branch
move_pin [find_pin $second SI] [[find_pin $previous QN] getNet]
move_pin [find_pin $second SE] [[find_pin $previous SE] getNet]
move_pin [find_pin $successor SI] $ready_n
dict set chain flops [linsert $flops [expr {$position + 1}] [$second getName]]

# Qualifier
set ready [new_net sensor_ready]
move_pin [find_pin $inverter A] $ready_n
[find_pin $inverter Y] connect $ready
set load [new_net sensor_code_load]
foreach term [$arrival getITerms] {
    if {[$term isInputSignal]} {
        move_pin $term $load
    }
}
move_pin [find_pin $qualifier A1] $arrival
move_pin [find_pin $qualifier A2] $ready
move_pin [find_pin $qualifier B1] $arrival_reset
[find_pin $qualifier Y] connect $load
set tie_driver ""
foreach term [[[find_pin $qualifier B2] getNet] getITerms] {
    if {[$term isOutputSignal]} {
        set tie_driver [[$term getInst] getMaster]
    }
}
if {$tie_driver eq "" || ![string match TIEHI* [$tie_driver getName]]} {
    fail "[$qualifier getName] B2 is not tied high"
}

# Chain end
set gate_input [find_pin $gate A]
if {$end_spare ne ""} {
    set inverted [new_net scan_out_inverter_${chain_index}_net]
    move_pin [find_pin $end_spare A] [$gate_input getNet]
    [find_pin $end_spare Y] connect $inverted
    move_pin $gate_input $inverted
    dict set chain output inverter
    puts "Sensor ready: chain $chain_index gains [$end_spare getName] as its end inverter"
} else {
    set end_inverter [find_instance scan_out_inverter_$chain_index]
    set tie_low ""
    foreach inst [$block getInsts] {
        if {[string match spare_*_tielo [$inst getName]] && ($tie_low eq "" || [distance $inst $end_inverter] < [distance $tie_low $end_inverter])} {
            set tie_low $inst
        }
    }
    set bypassed [[find_pin $end_inverter Y] getNet]
    move_pin $gate_input [[find_pin $end_inverter A] getNet]
    move_pin [find_pin $end_inverter A] [[find_pin $tie_low L] getNet]
    touch $bypassed
    [find_pin $end_inverter Y] disconnect
    odb::dbNet_destroy $bypassed
    dict unset touched [$bypassed getName]
    dict set chain output buffer
    puts "Sensor ready: chain $chain_index bypasses its end inverter, its input tied to [$tie_low getName]"
}
lset chains $chain_index $chain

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

# Every pin that left a net still has a net
foreach inst [list $first $second $inverter $qualifier {*}[expr {$end_spare eq "" ? {} : [list $end_spare]}]] {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] eq "NULL" && [[$term getMTerm] getName] ne "CLK"} {
            fail "[$inst getName] [[$term getMTerm] getName] is open"
        }
    }
}

# Routing
# The touched nets lose their wiring and are routed again on the signal layers. Every other net is
# made special while they are routed, so that the router cannot move it aside.
set routed_nets [dict values $touched]
foreach net $routed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && $net ni $routed_nets} {
        $net setSpecial
        lappend held_nets $net
    }
}
puts "Sensor ready route: [llength $routed_nets] nets to route ([join [lsort [dict keys $touched]] {, }]), [llength $held_nets] held"

# A new via beside a held net's V1 via on the same cell keeps only the technology LEF's 18 nm
# from it, where the DRC deck asks 23 to 30 nm corner to corner. V1 obstructions 30 nm around the
# held vias over the changed cells keep the new vias clear of them.
set v1 [[$db getTech] findLayer V1]
set clearance [dbu 0.030]
set changed_cells {}
foreach net $routed_nets {
    foreach term [$net getITerms] {
        dict set changed_cells [[$term getInst] getName] [$term getInst]
    }
}
set boxes {}
dict for {name inst} $changed_cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_outs {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net $held_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {![$shape isVia] || [[$shape getTechVia] getName] ne "VIA12"} {
            continue
        }
        set via [$shape getBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$via xMax] >= $x0 && [$via xMin] <= $x1 && [$via yMax] >= $y0 && [$via yMin] <= $y1} {
                lappend keep_outs [odb::dbObstruction_create $block $v1 [expr {[$via xMin] - $clearance}] \
                    [expr {[$via yMin] - $clearance}] [expr {[$via xMax] + $clearance}] [expr {[$via yMax] + $clearance}]]
                break
            }
        }
    }
}
puts "Sensor ready route: [llength $keep_outs] via keep-outs over [dict size $changed_cells] changed cells"

global_route -end_incremental
detailed_route -output_drc $stage_dir/route_drc.rpt
foreach net $held_nets {
    $net clearSpecial
}
foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
}
foreach net $routed_nets {
    if {[$net getWire] eq "NULL"} {
        fail "[$net getName] was not routed"
    }
}

# Nothing added, removed, resized or moved
set changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts "Sensor ready: $name was added"
        incr changes
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "Sensor ready: $name changed its cell or place"
        incr changes
    }
}
if {[dict size $cells_before] != [llength [$block getInsts]] || $changes > 0} {
    fail "$changes cells changed, [dict size $cells_before] before and [llength [$block getInsts]] after"
}
puts "Sensor ready: [expr {[llength $picked] / 2}] spares used ([join [dict keys $picked] {, }]),\
    [llength $routed_nets] nets routed again, no cell added, removed, resized or moved"
# Nets routed again and the DRC windows that hold their wiring, on the grid of sign-off's drc check
# (10 um windows, as many as fit the die in each direction)
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die dx]) / [dbu 10.0]))}]
set rows [expr {int(ceil(double([$die dy]) / [dbu 10.0]))}]
set pitch_x [expr {double([$die dx]) / $columns}]
set pitch_y [expr {double([$die dy]) / $rows}]
set windows {}
set stream [open $stage_dir/routed_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $routed_nets] {
    puts $stream [$net getName]
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
        set box [$shape getBox]
        for {set column [expr {int(([$box xMin] - [$die xMin]) / $pitch_x)}]} \
            {$column <= min($columns - 1, int(([$box xMax] - [$die xMin]) / $pitch_x))} {incr column} {
            for {set row [expr {int(([$box yMin] - [$die yMin]) / $pitch_y)}]} \
                {$row <= min($rows - 1, int(([$box yMax] - [$die yMin]) / $pitch_y))} {incr row} {
                dict set windows "$column $row" 1
            }
        }
    }
}
close $stream
set stream [open $stage_dir/routed_windows.txt w]
puts $stream "# column row x0_um y0_um x1_um y1_um"
foreach key [lsort -dictionary [dict keys $windows]] {
    lassign $key column row
    puts $stream [format "%d %d %.2f %.2f %.2f %.2f" $column $row [microns [expr {$column * $pitch_x}]] \
        [microns [expr {$row * $pitch_y}]] [microns [expr {($column + 1) * $pitch_x}]] [microns [expr {($row + 1) * $pitch_y}]]]
}
close $stream
puts "Sensor ready: the nets routed again lie in [dict size $windows] of the die's [expr {$columns * $rows}] DRC windows"

global_connect
save_stage
