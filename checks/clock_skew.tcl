# Clock latency and skew at the register clock pins, read as sign-off reads them

set clocks {clk axi_clk sensor_clk}

proc fail {message} {
    puts "FAIL clock_skew $message"
    exit 1
}

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

# One corner a session
# With two corners loaded, a pin's early arrival comes from the fast corner and its late one
# from the slow corner, so the spread mixes both.
set corner [setting CLOCK_CHECK_CORNER]
if {$corner eq ""} {
    set corner slow
}
if {[llength $corner] != 1} {
    fail "one corner a session, not $corner"
}
set ::env(FLOW_CORNERS) $corner

# Sign-off's skew figure is the mission mode's. Without the shift scenes a session after the
# tree needs no second corner.
set ::env(FLOW_SHIFT_SDC) ""

if {[catch {
    source $::env(FLOW_DIR)/setup.tcl
    set stage $::env(CLOCK_CHECK_STAGE)
    set database $::env(FLOW_BUILD)/$stage/$block_name.odb
    if {![file isfile $database]} {
        fail "no database $database"
    }
    load_stage $stage
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]

    # Parasitics
    # The route stage trims the tree against global-route parasitics, and on the routed
    # database the placement estimate reads 17 ps more clk skew than the extracted wires.
    # A routed database is therefore only read with its extracted parasitics.
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set spef [setting CLOCK_CHECK_SPEF]
    if {$spef ne ""} {
        if {![file isfile $spef]} {
            fail "no parasitics $spef"
        }
        set stream [open $spef]
        set head [read $stream 4096]
        close $stream
        if {![regexp {\*DESIGN\s+"([^"]+)"} $head -> design] || $design ne $block_name} {
            fail "$spef is not a SPEF of $block_name"
        }
        read_spef $spef
        set parasitics "extracted ([file tail $spef])"
    } elseif {$routed} {
        fail "the $stage database is routed and needs its extracted parasitics (CLOCK_CHECK_SPEF)"
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }

    # Every clock driver annotated
    # The SPEF of a database that differs by a few cells can still annotate every clock net,
    # so the sinks are also held to the sign-off run's own list below.
    if {$spef ne ""} {
        with_output_to_variable annotation {
            report_parasitic_annotation -report_unannotated
        }
        set unannotated {}
        foreach line [split $annotation \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            if {[string first / $name] < 0} {
                if {$name in $clocks} {
                    lappend unannotated $name
                }
                continue
            }
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {[llength $pin] != 1} {
                fail "unparsed line of the annotation report: $line"
            }
            if {[get_property $pin is_clock]} {
                lappend unannotated $name
            }
        }
        if {[llength $unannotated] > 0} {
            fail "[llength $unannotated] clock drivers not fully annotated by $spef, first [lindex $unannotated 0]"
        }
    }

    # Sinks
    # Like sign-off, the sinks are register clock pins at their active edge, without macros,
    # clock gates and dividers, and a sink's latency lies midway between its early and late
    # arrival, where the 5% derates cancel.
    set rows {}
    set pairs {}
    set faults {}
    foreach clock $clocks {
        # Without a tree the port drives register clock pins itself
        set direct 0
        foreach term [[[$block findBTerm $clock] getNet] getITerms] {
            if {[is_flop [$term getInst]]} {
                incr direct
            }
        }
        if {$direct > 0} {
            lappend faults "$clock drives $direct registers without a tree"
            continue
        }

        set edge_times [lmap time [[lindex [get_clocks $clock] 0] waveform] {sta::time_sta_ui $time}]
        set period [get_property [get_clocks $clock] period]
        set latencies {}
        foreach edge {rise fall} edge_time $edge_times {
            foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
                set cell [get_cells -of_objects $pin]
                if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
                    continue
                }
                set divider 0
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    if {[get_property $output is_clock]} {
                        set divider 1
                    }
                }
                if {$divider} {
                    continue
                }
                set early [get_property $pin arrival_min_$edge]
                set late [get_property $pin arrival_max_$edge]
                if {![string is double -strict $early] || ![string is double -strict $late]} {
                    fail "no $edge arrival of $clock at [get_full_name $pin]"
                }
                set latency [expr {($early + $late) / 2 - $edge_time}]
                if {$latency < 0 || $latency >= $period} {
                    fail [format "%s latency %.1f ps at %s is outside its period" $clock $latency [get_full_name $pin]]
                }
                dict set latencies [get_full_name $pin] [list $latency [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
            }
        }
        if {[dict size $latencies] == 0} {
            lappend faults "$clock reaches no register"
            continue
        }

        set ranked [lsort -real -index 1 [lmap {pin times} $latencies {list $pin [lindex $times 0]}]]
        lassign [lindex $ranked 0] earliest_pin earliest
        lassign [lindex $ranked end] latest_pin latest
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $ranked {lindex $entry 1}]] / [llength $ranked]}]
        set skew [expr {$latest - $earliest}]
        set measured($clock) $latencies
        lappend rows [format "%-11s %6d %9.1f %9.1f %9.1f %9.2f" $clock [llength $ranked] $earliest $mean $latest $skew]
        foreach end {earliest latest} {
            set pin [set ${end}_pin]
            lassign [dict get $latencies $pin] latency early late
            lappend pairs [format "%-11s %-8s %s %.2f (early %.2f, late %.2f)" $clock $end $pin $latency $early $late]
        }
        if {$skew > $clock_max_skew} {
            lappend faults [format "%s skew %.2f ps over the limit of %s ps" $clock $skew $clock_max_skew]
        }
    }

    # Table
    set table [open $::env(CLOCK_CHECK_TABLE) w]
    puts $table "# Clock latency at register clock pins in ps, midway between early and late arrival"
    puts $table "# Database $stage, corner $corner, parasitics $parasitics"
    puts $table [format "%-11s %6s %9s %9s %9s %9s" clock sinks earliest mean latest skew]
    puts $table [join $rows \n]
    puts $table "# Sinks that set the skew, latency in ps"
    foreach pair $pairs {
        puts $table "# $pair"
    }
    close $table
    puts [join $rows \n]
    foreach pair $pairs {
        puts "SINK $pair"
    }
} message]} {
    fail "cannot run: $message"
}

# Against sign-off
# Sign-off's sink latencies of the same mode and corner, from its timing folder. Its skew
# pair is compared pin by pin, and a sink set that differs means that it read another database.
set signoff_sinks [setting CLOCK_CHECK_SIGNOFF_SINKS]
if {$signoff_sinks ne ""} {
    if {![file isfile $signoff_sinks]} {
        fail "no sign-off sink table $signoff_sinks"
    }
    set stream [open $signoff_sinks]
    while {[gets $stream line] >= 0} {
        if {[string match "sink\t*" $line]} {
            lassign [split $line \t] - clock pin seconds
            if {![string is double -strict $seconds]} {
                fail "unparsed sign-off sink line: $line"
            }
            dict set signoff $clock $pin [expr {$seconds * 1000.0}]
        }
    }
    close $stream
    foreach clock $clocks {
        if {![info exists measured($clock)]} {
            continue
        }
        if {![info exists signoff] || ![dict exists $signoff $clock]} {
            fail "$clock has no sinks in $signoff_sinks"
        }
        set theirs [dict get $signoff $clock]
        set ours $measured($clock)
        set only_here 0
        foreach pin [dict keys $ours] {
            if {![dict exists $theirs $pin]} {
                incr only_here
            }
        }
        set only_there 0
        foreach pin [dict keys $theirs] {
            if {![dict exists $ours $pin]} {
                incr only_there
            }
        }
        if {$only_here > 0 || $only_there > 0} {
            fail "$clock sinks differ from sign-off's: $only_here only in the database, $only_there only in $signoff_sinks"
        }
        set ranked [lsort -real -stride 2 -index 1 $theirs]
        lassign [lrange $ranked 0 1] earliest_pin earliest
        lassign [lrange $ranked end-1 end] latest_pin latest
        set widest 0.0
        set widest_pin ""
        dict for {pin latency} $theirs {
            set difference [expr {[lindex [dict get $ours $pin] 0] - $latency}]
            if {abs($difference) >= abs($widest)} {
                set widest $difference
                set widest_pin $pin
            }
        }
        puts [format "SIGNOFF %-11s skew %.2f ps, earliest %s %.2f (here %.2f), latest %s %.2f (here %.2f)" \
            $clock [expr {$latest - $earliest}] $earliest_pin $earliest [lindex [dict get $ours $earliest_pin] 0] \
            $latest_pin $latest [lindex [dict get $ours $latest_pin] 0]]
        puts [format "SIGNOFF %-11s %d sinks, latencies here differ by %+.2f ps at most, at %s" \
            $clock [dict size $theirs] $widest $widest_pin]
    }
}

# Against the limit and a baseline
# The tree builder's target holds for every database. An ECO keeps the tree of the database
# it starts from, so its skew must also stay within 1 ps of that database's table, read the
# same way.
set limit_text "limit $clock_max_skew ps"
set baseline_file [setting CLOCK_CHECK_BASELINE]
if {$baseline_file ne ""} {
    if {![file isfile $baseline_file]} {
        fail "no baseline table $baseline_file"
    }
    set stream [open $baseline_file]
    set method ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^# Database \S+, corner (\S+), parasitics (extracted|placement estimate)} $line -> base_corner kind]} {
            set method "$base_corner $kind"
        } elseif {[regexp {^(\S+)\s+\d+\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+([0-9.]+)$} $line -> clock skew]} {
            set baseline($clock) $skew
        } elseif {$line ne "" && ![string match #* $line] && ![string match "clock *" $line]} {
            close $stream
            fail "unparsed line in $baseline_file: $line"
        }
    }
    close $stream
    set kind [expr {[string match extracted* $parasitics] ? "extracted" : "placement estimate"}]
    if {$method ne "$corner $kind"} {
        fail "$baseline_file was not read at the $corner corner with $kind parasitics"
    }
    foreach row $rows {
        lassign $row clock - - - - skew
        if {![info exists baseline($clock)]} {
            lappend faults "$clock is not in the baseline"
        } elseif {$skew > $baseline($clock) + 1.0} {
            lappend faults [format "%s skew %.2f ps against %.2f ps in the baseline" $clock $skew $baseline($clock)]
        }
    }
    append limit_text " and each within 1 ps of the baseline [file tail $baseline_file]"
}

set worst_skew [tcl::mathfunc::max 0 {*}[lmap row $rows {lindex $row 5}]]
set detail [format "worst skew %.2f ps over %d clocks, %s corner, %s parasitics, %s" \
    $worst_skew [llength $rows] $corner $parasitics $limit_text]
if {[llength $faults] > 0} {
    fail "$detail: [join $faults {; }]"
}
puts "PASS clock_skew $detail"
exit 0
