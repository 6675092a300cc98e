# Clock trunks of a routed DEF: wire by layer and rule, and the coupling onto it

proc fail {message} {
    puts "FAIL clock_rule $message"
    exit 1
}

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

proc figure {table key} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return 0
}

set def_file [setting CLOCK_RULE_DEF]
set table_file [setting CLOCK_RULE_TABLE]
set baseline_file [setting CLOCK_RULE_BASELINE]
set min_share [setting CLOCK_RULE_MIN_SHARE]
set rule_name [setting CLOCK_RULE_NAME]
set spef_file [setting CLOCK_RULE_SPEF]
set rule_layers {M4 M5 M6 M7}
set kinds {double rule taper plain}

if {![file isfile $def_file]} {
    fail "no DEF $def_file"
}
if {$table_file eq ""} {
    fail "no table named (CLOCK_RULE_TABLE)"
}
if {$baseline_file ne "" && ![file isfile $baseline_file]} {
    fail "no baseline table $baseline_file"
}
if {$spef_file ne "" && ![file isfile $spef_file]} {
    fail "no SPEF $spef_file"
}

# Kinds of wire
# double: a rule that at least doubles the layer's spacing, on M4 to M7
# rule: a rule that does not (the grade's rule on M1 to M3)
# taper: a segment without the rule of its net
# plain: a net without a rule
proc segment_kind {layer_rule layer} {
    if {[$layer getName] in $::rule_layers && [$layer_rule getSpacing] >= 2 * [$layer getSpacing]} {
        return double
    }
    return rule
}

# Segments of a net's wire, each as {layer kind x0 y0 x1 y1}
proc wire_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $segments
    }
    set net_rule [$net getNonDefaultRule]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set kind plain
    set point ""
    while {1} {
        set op [$decoder next]
        if {![dict exists $::opcode $op]} {
            fail "unknown wire opcode $op on [$net getName]"
        }
        switch [dict get $::opcode $op] {
            END_DECODE {
                break
            }
            PATH - JUNCTION - SHORT {
                set layer [$decoder getLayer]
                set kind [expr {$net_rule eq "NULL" ? "plain" : "taper"}]
                set point ""
                if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                    $decoder next
                    set kind [segment_kind [$decoder getRule] $layer]
                }
            }
            VWIRE {
                fail "virtual wire on [$net getName]"
            }
            POINT - POINT_EXT {
                lassign [$decoder getPoint] x y
                if {$point ne "" && $point ne [list $x $y]} {
                    lappend segments [list [$layer getName] $kind {*}$point $x $y]
                }
                set point [list $x $y]
            }
            VIA - TECH_VIA {
                set via [expr {[dict get $::opcode $op] eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                set bottom [$via getBottomLayer]
                set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
            }
            RULE {
                fail "rule without a path on [$net getName]"
            }
        }
    }
    return $segments
}

# Layer and kind of the wire between two extracted nodes
# A resistor from one node to another lies on the segment that holds both places, or is a via
# where the two places are one. The first resistor of a net starts at its driver, whose node
# has no place, and takes the segment that ends at its far node when only one kind ends there.
proc resistor_class {segments from x y} {
    if {$from eq [list $x $y]} {
        return {via via}
    }
    set classes {}
    foreach segment $segments {
        lassign $segment layer kind x0 y0 x1 y1
        set holds_far [expr {min($x0, $x1) <= $x && $x <= max($x0, $x1) && min($y0, $y1) <= $y && $y <= max($y0, $y1)}]
        if {!$holds_far} {
            continue
        }
        if {$from eq ""} {
            if {[list $x $y] in [list [list $x0 $y0] [list $x1 $y1]]} {
                dict set classes [list $layer $kind] 1
            }
            continue
        }
        lassign $from xf yf
        if {min($x0, $x1) <= $xf && $xf <= max($x0, $x1) && min($y0, $y1) <= $yf && $yf <= max($y0, $y1)} {
            dict set classes [list $layer $kind] 1
        }
    }
    if {[dict size $classes] == 1} {
        return [lindex [dict keys $classes] 0]
    }
    return {unplaced unplaced}
}

# Coupling and total capacitance of the named nets in a SPEF, in fF
proc spef_capacitance {file names} {
    set wanted {}
    foreach name $names {
        dict set wanted [string map {\\ {}} $name] 1
    }
    set scale ""
    set map {}
    set in_map 0
    set in_net 0
    set in_cap 0
    set found {}
    set coupling 0.0
    set total 0.0
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        set words [split [string trim $line]]
        set first [lindex $words 0]
        if {$first eq "*C_UNIT"} {
            set scale [dict get {PF 1000.0 FF 1.0} [lindex $words 2]]
        } elseif {$first eq "*NAME_MAP"} {
            set in_map 1
        } elseif {$in_map && [regexp {^\*[0-9]+$} $first]} {
            set name [string map {\\ {}} [lindex $words 1]]
            if {[dict exists $wanted $name]} {
                dict set map $first $name
            }
        } elseif {$first eq "*D_NET"} {
            set in_map 0
            set name [lindex $words 1]
            if {[dict exists $map $name]} {
                set name [dict get $map $name]
            }
            set in_net [dict exists $wanted [string map {\\ {}} $name]]
            set in_cap 0
            if {$in_net} {
                if {$scale eq ""} {
                    fail "$file gives no capacitance unit before its nets"
                }
                dict set found $name 1
                set total [expr {$total + [lindex $words 2] * $scale}]
            }
        } elseif {$in_net && $first eq "*CAP"} {
            set in_cap 1
        } elseif {$in_net && [string match {\*[A-Z]*} $first]} {
            set in_cap 0
        } elseif {$in_cap && [llength $words] == 4} {
            set coupling [expr {$coupling + [lindex $words 3] * $scale}]
        }
    }
    close $stream
    if {[dict size $found] != [dict size $wanted]} {
        fail "$file holds [dict size $found] of the [dict size $wanted] trunk nets"
    }
    return [list $coupling $total]
}

if {[catch {
    # Libraries, then the DEF alone
    set ::env(FLOW_CORNERS) slow
    set ::env(FLOW_SHIFT_SDC) ""
    source $::env(FLOW_DIR)/setup.tcl
    read_def $def_file
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]

    set opcode {}
    foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
        dict set opcode [set odb::dbWireDecoder_$name] $name
    }

    # Clock nets above the leaves
    # A clock net is a leaf when it reaches a register or a memory, as in the route stage that
    # assigns the rule. The others drive buffers, inverters and clock gates.
    set trunks {}
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set leaf 0
        set sinks 0
        set driver port
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isOutputSignal]} {
                set driver [expr {[string match ICG* [[$inst getMaster] getName]] ? "clock gate" : "buffer"}]
            } elseif {[$term isInputSignal]} {
                if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
                    set leaf 1
                    break
                }
                incr sinks
            }
        }
        if {!$leaf && $sinks > 0} {
            lappend trunks $net
            dict incr drivers $driver
        }
    }
    if {[llength $trunks] == 0} {
        fail "no clock net above the leaves in $def_file"
    }

    # Wire by layer and kind
    set rules {}
    set bare {}
    set length {}
    set net_segments {}
    foreach net $trunks {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            lappend bare [$net getName]
        } else {
            dict incr rules [$rule getName]
        }
        set segments [wire_segments $net]
        if {[llength $segments] == 0} {
            fail "[$net getName] has no routed wire"
        }
        foreach segment $segments {
            lassign $segment layer kind x0 y0 x1 y1
            dict incr length [list $layer $kind] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        dict set net_segments [$net getName] $segments
    }

    # Coupling on extracted wires
    # The platform's rules at the model of the final stage's SPEF. Resistors are not merged and no
    # coupling is grounded, so that every coupling lands on the node of its own segment. Each
    # resistor owns its far node, and the node's couplings go to the resistor's layer and kind.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -max_res 0 -coupling_threshold 0
    set coupling {}
    set total_coupling 0.0
    foreach net $trunks {
        set segments [dict get $net_segments [$net getName]]
        set places {}
        foreach resistor [$net getRSegs] {
            dict set places [[$resistor getTargetCapNode] getId] [$resistor getCoords]
        }
        set node_class {}
        foreach resistor [$net getRSegs] {
            set source [$resistor getSourceCapNode]
            set from ""
            if {$source ne "NULL" && [dict exists $places [$source getId]]} {
                set from [dict get $places [$source getId]]
            }
            dict set node_class [[$resistor getTargetCapNode] getId] \
                [resistor_class $segments $from {*}[$resistor getCoords]]
        }
        set nodes [$net getCapNodes]
        if {[llength $nodes] == 0} {
            fail "[$net getName] has no extracted nodes"
        }
        foreach node $nodes {
            set class {unplaced unplaced}
            if {[dict exists $node_class [$node getId]]} {
                set class [dict get $node_class [$node getId]]
            }
            foreach cc [$node getCCSegs] {
                set value [$cc getCapacitance 0]
                dict set coupling $class [expr {[figure $coupling $class] + $value}]
                set total_coupling [expr {$total_coupling + $value}]
            }
        }
    }

    # The flow's own extraction, from the final stage's SPEF
    set spef_figures {}
    if {$spef_file ne ""} {
        set spef_figures [spef_capacitance $spef_file [lmap net $trunks {$net getName}]]
    }
} message]} {
    fail "could not run: $message"
}

# Table of this design
set layers [lsort -unique [lmap key [concat [dict keys $length] [dict keys $coupling]] {lindex $key 0}]]
set stream [open $table_file w]
puts $stream "# layer kind length_um coupling_fF"
foreach layer $layers {
    foreach kind [concat $kinds {via unplaced}] {
        set key [list $layer $kind]
        if {[dict exists $length $key] || [dict exists $coupling $key]} {
            puts $stream [format "%s %s %.3f %.4f" $layer $kind [expr {[figure $length $key] / $units}] [figure $coupling $key]]
        }
    }
}
puts $stream [format "nets count %d %.4f" [llength $trunks] $total_coupling]
if {[llength $spef_figures]} {
    puts $stream [format "spef final %.4f %.4f" {*}$spef_figures]
}
close $stream

# Report
set driven [lmap {key value} $drivers {string cat "$value from " [expr {$key eq "port" ? "ports" : "${key}s"}]}]
set carried [lmap {key value} $rules {string cat "$value carry $key"}]
puts [format "# %s: %d clock nets above the leaves (%s); %s; %d carry no rule" [file tail $def_file] \
    [llength $trunks] [join $driven ", "] [expr {[llength $carried] ? [join $carried ", "] : "none carries a rule"}] \
    [llength $bare]]
if {[llength $bare] > 0} {
    set bare_length 0
    set bare_upper 0
    foreach name $bare {
        foreach segment [dict get $net_segments $name] {
            lassign $segment layer kind x0 y0 x1 y1
            set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            incr bare_length $piece
            if {$layer in $rule_layers} {
                incr bare_upper $piece
            }
        }
    }
    puts [format "#   without a rule: %.1f um of wire, %.1f um of it on M4 to M7 (%s%s)" [expr {$bare_length / $units}] \
        [expr {$bare_upper / $units}] [join [lrange $bare 0 2] ", "] [expr {[llength $bare] > 3 ? ", ..." : ""}]]
}

# Taper on M4 to M7, the longest pieces
set pieces {}
dict for {name segments} $net_segments {
    foreach segment $segments {
        lassign $segment layer kind x0 y0 x1 y1
        if {$kind eq "taper" && $layer in $rule_layers} {
            lappend pieces [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $layer $name $x0 $y0]
        }
    }
}
foreach piece [lrange [lsort -integer -decreasing -index 0 $pieces] 0 4] {
    lassign $piece piece layer name x y
    puts [format "#   taper %.2f um on %s of %s at (%.2f, %.2f)" [expr {$piece / $units}] $layer $name \
        [expr {$x / $units}] [expr {$y / $units}]]
}

puts [format "# coupling onto the trunks %.1f fF, %.3f fF a net" $total_coupling [expr {$total_coupling / [llength $trunks]}]]
if {[llength $spef_figures]} {
    lassign $spef_figures spef_coupling spef_total
    puts [format "# final SPEF %s: coupling %.1f fF, %.3f fF a net, of %.1f fF in all" [file tail $spef_file] \
        $spef_coupling [expr {$spef_coupling / [llength $trunks]}] $spef_total]
}
puts "# layer  kind      length_um  share  coupling_fF  fF_per_um"
set layer_total {}
dict for {key value} $length {
    dict incr layer_total [lindex $key 0] $value
}
foreach layer $layers {
    foreach kind [concat $kinds {via unplaced}] {
        set key [list $layer $kind]
        if {![dict exists $length $key] && ![dict exists $coupling $key]} {
            continue
        }
        set microns [expr {[figure $length $key] / $units}]
        set share [expr {[dict exists $layer_total $layer] ? 100.0 * [figure $length $key] / [dict get $layer_total $layer] : 0.0}]
        set cap [figure $coupling $key]
        puts [format "# %-6s %-8s %10.1f %5.1f%% %12.2f %10.4f" $layer $kind $microns $share $cap \
            [expr {$microns > 0 ? $cap / $microns : 0.0}]]
    }
}

# Against the baseline design, by layer
proc read_table {file} {
    set rows {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        if {[llength $line] != 4} {
            fail "unparsed line in $file: $line"
        }
        dict set rows [lrange $line 0 1] [lrange $line 2 3]
    }
    close $stream
    return $rows
}

proc layer_figures {table layer} {
    set microns 0.0
    set double 0.0
    set taper 0.0
    set cap 0.0
    dict for {key value} $table {
        if {[lindex $key 0] ne $layer} {
            continue
        }
        lassign $value part_microns part_cap
        set microns [expr {$microns + $part_microns}]
        set cap [expr {$cap + $part_cap}]
        switch [lindex $key 1] {
            double {set double [expr {$double + $part_microns}]}
            taper {set taper [expr {$taper + $part_microns}]}
        }
    }
    return [list $microns $double $taper $cap]
}

if {$baseline_file ne ""} {
    set baseline [read_table $baseline_file]
    set this [read_table $table_file]
    puts "# against [file tail $baseline_file]: wire and coupling of the trunks by layer"
    puts "# layer  base_um  base_double  base_fF  base_fF_per_um  this_um  this_double  this_taper  this_fF  this_fF_per_um"
    set all_layers [lsort -unique [lmap key [concat [dict keys $baseline] [dict keys $this]] {lindex $key 0}]]
    foreach layer [lsearch -all -inline -not -regexp $all_layers {^(nets|spef)$}] {
        lassign [layer_figures $baseline $layer] base_um base_double - base_cap
        lassign [layer_figures $this $layer] this_um this_double this_taper this_cap
        puts [format "# %-6s %8.1f %12.1f %8.2f %15.4f %8.1f %12.1f %11.1f %8.2f %15.4f" $layer $base_um $base_double $base_cap \
            [expr {$base_um > 0 ? $base_cap / $base_um : 0.0}] $this_um $this_double $this_taper $this_cap \
            [expr {$this_um > 0 ? $this_cap / $this_um : 0.0}]]
    }
    lassign [dict get $baseline {nets count}] base_count base_coupling
    puts [format "# nets: base %d at %.3f fF a net, %.1f fF in all; this %d at %.3f fF a net, %.1f fF in all" \
        $base_count [expr {$base_coupling / $base_count}] $base_coupling [llength $trunks] \
        [expr {$total_coupling / [llength $trunks]}] $total_coupling]
    if {[dict exists $baseline {spef final}] && [dict exists $this {spef final}]} {
        lassign [dict get $baseline {spef final}] base_spef base_spef_total
        lassign [dict get $this {spef final}] this_spef this_spef_total
        puts [format "# final SPEFs: base coupling %.1f fF of %.1f fF, this %.1f fF of %.1f fF" $base_spef $base_spef_total \
            $this_spef $this_spef_total]
    }
}

# Criterion
set trunk_dbu 0
set double_dbu 0
dict for {key value} $length {
    if {[lindex $key 0] in $rule_layers} {
        incr trunk_dbu $value
        if {[lindex $key 1] eq "double"} {
            incr double_dbu $value
        }
    }
}
set share [expr {$trunk_dbu > 0 ? 100.0 * $double_dbu / $trunk_dbu : 0.0}]

# Couplings on nodes that no segment holds make the table by layer unsure.
set unplaced [figure $coupling {unplaced unplaced}]
if {$unplaced > 0.01 * $total_coupling} {
    fail [format "%.1f of %.1f fF of coupling on nodes that no segment holds, at most 1%%" $unplaced $total_coupling]
}

set verdict [format "%.2f%% of %.1f um of trunk wire on M4 to M7 at double spacing" $share [expr {$trunk_dbu / $units}]]
if {$min_share eq ""} {
    puts "MEASURED clock_rule $verdict"
    exit 0
}
if {$rule_name ne "" && ![dict exists $rules $rule_name]} {
    fail "$verdict, no trunk carries $rule_name, at least $min_share% required"
}
if {$share < $min_share} {
    fail "$verdict, at least $min_share% required"
}
puts "PASS clock_rule $verdict, at least $min_share% required"
