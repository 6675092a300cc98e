# Clock insertion delay and skew per clock, on a database after the clock tree

set clocks {clk axi_clk sensor_clk}

proc fail {message} {
    puts "FAIL clock_skew $message"
    exit 1
}

if {[catch {
    source $::env(FLOW_DIR)/setup.tcl
    set database $::env(FLOW_BUILD)/$::env(CLOCK_CHECK_STAGE)/$block_name.odb
    if {![file isfile $database]} {
        fail "no database $database"
    }
    load_stage $::env(CLOCK_CHECK_STAGE)
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Late arrival of the rising clock edge at each flop's clock pin. SRAMs and clock gates
    # are not sinks of the tree and are left out.
    set rows {}
    set faults {}
    foreach clock $clocks {
        set arrivals {}
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $arrivals] == 0} {
            lappend faults "$clock reaches no flop"
            continue
        }

        # Without a tree the port drives flop clock pins itself
        set direct 0
        foreach term [[[$block findBTerm $clock] getNet] getITerms] {
            if {[is_flop [$term getInst]]} {
                incr direct
            }
        }
        if {$direct > 0} {
            lappend faults "$clock drives $direct flops without a tree"
        }

        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set skew [expr {$latest - $earliest}]
        if {$skew > $clock_max_skew} {
            lappend faults [format "%s skew %.1f ps" $clock $skew]
        }
        lappend rows [format "%-11s %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $arrivals] $earliest $mean $latest $skew]
    }

    # Table
    set table [open $::env(CLOCK_CHECK_TABLE) w]
    puts $table "# Clock arrival at flop clock pins in ps, $::env(CLOCK_CHECK_STAGE) database, placement parasitics, late corner"
    puts $table [format "%-11s %6s %9s %9s %9s %9s" clock flops earliest mean latest skew]
    puts $table [join $rows \n]
    close $table
    puts [join $rows \n]
} message]} {
    fail "cannot run: $message"
}

# Against a baseline
# An ECO keeps the tree of the database it starts from, whose skew was held to the limit after the
# tree was built. On a routed database the placement estimate of the clock wires reads more than the
# tree builder's target, so an ECO's database is held to its start's table, read the same way, plus
# 1 ps, in place of the limit.
set limit_text "limit $clock_max_skew ps"
if {[info exists ::env(CLOCK_CHECK_BASELINE)] && $::env(CLOCK_CHECK_BASELINE) ne ""} {
    if {![file isfile $::env(CLOCK_CHECK_BASELINE)]} {
        fail "no baseline table $::env(CLOCK_CHECK_BASELINE)"
    }
    set stream [open $::env(CLOCK_CHECK_BASELINE)]
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+)\s+\d+\s+\S+\s+\S+\s+\S+\s+([0-9.]+)$} $line -> clock skew]} {
            set baseline($clock) $skew
        }
    }
    close $stream
    set faults {}
    foreach row $rows {
        lassign $row clock - - - - skew
        if {![info exists baseline($clock)]} {
            lappend faults "$clock is not in the baseline"
        } elseif {$skew > $baseline($clock) + 1.0} {
            lappend faults [format "%s skew %.1f ps against %.1f ps in the baseline" $clock $skew $baseline($clock)]
        }
    }
    set limit_text "each within 1 ps of the baseline [file tail $::env(CLOCK_CHECK_BASELINE)]"
}

set worst_skew [tcl::mathfunc::max 0 {*}[lmap row $rows {lindex $row 5}]]
set detail [format "worst skew %.1f ps over %d clocks, %s" $worst_skew [llength $rows] $limit_text]
if {[llength $faults] > 0} {
    fail "$detail: [join $faults {; }]"
}
puts "PASS clock_skew $detail"
exit 0
