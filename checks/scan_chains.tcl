# Scan chain rules on the stitched netlist, and the chain table for the shift simulation

# clk and axi_clk come from one source and are timed as synchronous
set synchronous_clocks {clk axi_clk}
set output_pins {Y Q QN GCLK H L CON SN}

proc fail {message} {
    puts "FAIL scan_chains $message"
    exit 1
}

proc read_text {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "cannot read $path"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc plain {name} {
    return [string trim [string map {\\ {}} $name]]
}

if {[llength $argv] != 3} {
    fail "usage: scan_chains.tcl CHAIN_LIST NETLIST TABLE"
}
lassign $argv chain_file netlist_file table_file

# Chain list
set chains {}
foreach line [split [read_text $chain_file] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) output (buffer|inverter)$} $line -> index clock length output]} {
        if {$index != [llength $chains]} {
            fail "chain $index is out of order in $chain_file"
        }
        lappend chains [dict create clock $clock length $length output $output flops {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> flop] && [llength $chains] > 0} {
        set last [lindex $chains end]
        dict lappend last flops $flop
        lset chains end $last
    } else {
        fail "unparsed line in $chain_file: $line"
    }
}
if {[llength $chains] != 16} {
    fail "[llength $chains] chains in $chain_file, the design has 16"
}

# Masters, pin nets and drivers from the netlist
set inputs {}
set statements [split [regsub -all {//[^\n]*} [read_text $netlist_file] {}] {;}]
foreach statement $statements {
    set statement [string trim $statement]
    if {[regexp {^input\s+(?:\[[^\]]*\]\s*)?(\S+)$} $statement -> port]} {
        lappend inputs $port
    } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        set driver([plain $target]) [list assign $source]
        incr drivers([plain $target])
    } elseif {[regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name connections]} {
        if {$master in {module input output wire inout}} {
            continue
        }
        set name [plain $name]
        set master_of($name) $master
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
            set net [plain $net]
            dict set pins($name) $pin $net
            if {$pin in $output_pins && $net ne ""} {
                set driver($net) [list $name $pin]
                incr drivers($net)
            }
        }
    }
}
if {[array size master_of] == 0} {
    fail "no instances in $netlist_file"
}

proc is_flop {name} {
    return [regexp {^(DFF|SDF)} $::master_of($name)]
}

proc input_pins {name} {
    return [lmap pin [dict keys $::pins($name)] {expr {$pin in $::output_pins ? [continue] : $pin}}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {name} {
    set net [dict get $::pins($name) CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        regsub {\[\d+\]$} $net {} base
        if {$base in $::inputs} {
            return $net
        }
        if {![info exists ::driver($net)]} {
            return ""
        }
        lassign $::driver($net) cell pin
        if {$cell eq "assign"} {
            set net $pin
            continue
        }
        if {[is_flop $cell]} {
            return ""
        }
        set through [expr {[dict exists $::pins($cell) CLK] ? "CLK" : "A"}]
        if {$through ne "CLK" && [input_pins $cell] ne "A"} {
            return ""
        }
        set net [dict get $::pins($cell) $through]
    }
    return ""
}

proc clock_group {port} {
    return [expr {$port in $::synchronous_clocks ? [lindex $::synchronous_clocks 0] : $port}]
}

# Flop that drives a data pin, through buffers and inverters only
proc driving_flop {name} {
    set net [dict get $::pins($name) D]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {![info exists ::driver($net)]} {
            return ""
        }
        lassign $::driver($net) cell pin
        if {$cell eq "assign"} {
            set net $pin
            continue
        }
        if {[is_flop $cell]} {
            return $cell
        }
        if {[input_pins $cell] ne "A"} {
            return ""
        }
        set net [dict get $::pins($cell) A]
    }
    return ""
}

# A synchronizer's first stage is fed straight from a flop of another asynchronous clock
proc is_first_stage {name} {
    set source [driving_flop $name]
    return [expr {$source ne "" && [clock_group [clock_port $name]] ne [clock_group [clock_port $source]]}]
}

# Rules per chain
set faults {}
set flop_count 0
set longest 0
set sensor_falling 0
set table [list "// length inverted, one line per chain from chain 0"]
set index 0
foreach chain $chains {
    set flops [dict get $chain flops]
    set length [dict get $chain length]
    if {[llength $flops] != $length} {
        lappend faults "chain $index lists [llength $flops] flops, not $length"
    }
    set seen_rising 0
    set falling 0
    foreach flop $flops {
        if {![info exists master_of($flop)]} {
            lappend faults "chain $index: $flop is not in the netlist"
            continue
        }
        if {![regexp {^SDF([HL])} $master_of($flop) -> edge]} {
            lappend faults "chain $index: $flop is a $master_of($flop), not a scan flop"
            continue
        }
        if {$edge eq "H"} {
            set seen_rising 1
        } elseif {$seen_rising} {
            lappend faults "chain $index: falling-edge $flop follows a rising-edge flop"
        } else {
            incr falling
        }
    }
    set out_drivers [expr {[info exists drivers(scan_out\[$index\])] ? $drivers(scan_out\[$index\]) : 0}]
    if {$out_drivers != 1} {
        lappend faults "scan_out\[$index\] has $out_drivers drivers"
    }
    set tail [lindex $flops end]
    if {[info exists master_of($tail)] && [is_first_stage $tail]} {
        lappend faults "chain $index ends on synchronizer first stage $tail"
    }
    if {[dict get $chain clock] eq "sensor_clk"} {
        set sensor_falling $falling
    }

    # Each flop has only QN, so a chain inverts once per flop and again at an output inverter.
    set inverted [expr {($length + ([dict get $chain output] eq "inverter")) % 2}]
    lappend table [format "%04x %x" $length $inverted]
    incr flop_count $length
    set longest [expr {max($longest, $length)}]
    incr index
}

set stream [open $table_file w]
puts $stream [join $table \n]
close $stream

if {[llength $faults] > 0} {
    fail "[llength $faults] faults: [join [lrange $faults 0 3] {; }]"
}
puts "PASS scan_chains 16 chains, $flop_count flops, longest $longest, $sensor_falling falling-edge flops at the head of the sensor chain, no chain ends on a synchronizer first stage"
