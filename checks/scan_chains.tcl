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

if {[llength $argv] ni {3 4}} {
    fail "usage: scan_chains.tcl CHAIN_LIST NETLIST TABLE ?SPARE_LIST?"
}
lassign $argv chain_file netlist_file table_file spare_file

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

# Spare list: comment lines, the header, then one cell a line
set spares {}
if {$spare_file ne ""} {
    set header_seen 0
    foreach line [split [string trimright [read_text $spare_file] \n] \n] {
        if {!$header_seen} {
            if {[string match #* $line]} {
                continue
            }
            if {$line ne "instance,cell,island,x_um,y_um,orientation"} {
                fail "no header in $spare_file: $line"
            }
            set header_seen 1
        } elseif {[regexp {^(spare_\w+),(\w+),[0-9]{2},-?[0-9.]+,-?[0-9.]+,\w+$} $line -> name master]} {
            dict set spares $name $master
        } else {
            fail "unparsed line in $spare_file: $line"
        }
    }
    if {[dict size $spares] == 0} {
        fail "no cells in $spare_file"
    }
}

# Masters, pin nets, drivers and loads from the netlist
set inputs {}
set outputs {}
set statements [split [regsub -all {//[^\n]*} [read_text $netlist_file] {}] {;}]
foreach statement $statements {
    set statement [string trim $statement]
    if {[regexp {^input\s+(?:\[[^\]]*\]\s*)?(\S+)$} $statement -> port]} {
        lappend inputs $port
    } elseif {[regexp {^output\s+(?:\[[^\]]*\]\s*)?(\S+)$} $statement -> port]} {
        lappend outputs $port
    } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        set driver([plain $target]) [list assign $source]
        incr drivers([plain $target])
        lappend load([plain $source]) "assign to [plain $target]"
    } elseif {[regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name connections]} {
        if {$master in {module input output wire inout}} {
            continue
        }
        set name [plain $name]
        set master_of($name) $master
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
            set net [plain $net]
            dict set pins($name) $pin $net
            if {$net eq ""} {
                continue
            }
            if {$pin in $output_pins} {
                set driver($net) [list $name $pin]
                incr drivers($net)
            } else {
                lappend load($net) $name/$pin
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

# Port behind a scan enable pin through buffers and inverters, with the inversion count
proc enable_source {name} {
    set net [dict get $::pins($name) SE]
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        regsub {\[\d+\]$} $net {} base
        if {$base in $::inputs} {
            return [list $net $inversions]
        }
        if {![info exists ::driver($net)]} {
            return {}
        }
        lassign $::driver($net) cell pin
        if {$cell eq "assign"} {
            set net $pin
            continue
        }
        if {[is_flop $cell] || [input_pins $cell] ne "A"} {
            return {}
        }
        if {[string match INV* $::master_of($cell)]} {
            incr inversions
        }
        set net [dict get $::pins($cell) A]
    }
    return {}
}

# What a net feeds: cell pins, assigns and output ports
proc net_loads {net} {
    set loads [expr {[info exists ::load($net)] ? $::load($net) : {}}]
    regsub {\[\d+\]$} $net {} base
    if {$base in $::outputs} {
        lappend loads "port $net"
    }
    return $loads
}

proc tie_driven {net} {
    if {![info exists ::driver($net)]} {
        return 0
    }
    set cell [lindex $::driver($net) 0]
    return [expr {$cell ne "assign" && [regexp {^TIE(HI|LO)} $::master_of($cell)]}]
}

proc tied_low {net} {
    if {![info exists ::driver($net)]} {
        return 0
    }
    set cell [lindex $::driver($net) 0]
    return [expr {$cell ne "assign" && [regexp {^TIELO} $::master_of($cell)]}]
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

# Every scan flop is on a chain with its enable from scan_en, is a listed spare, or is a
# synchronizer first stage. A spare is accepted only while its QN drives nothing and its SI and SE
# are tied. A first stage stays off the chains, as every synchronizer's does, and is accepted by
# its structure alone: both clocks traced to their ports, SI and SE tied low.
set chained {}
foreach chain $chains {
    foreach flop [dict get $chain flops] {
        dict set chained $flop 1
    }
}
set spare_flops 0
set first_stages 0
foreach name [lsort [array names master_of]] {
    if {![regexp {^SDF[HL]} $master_of($name)]} {
        continue
    }
    if {[dict exists $chained $name]} {
        if {[dict exists $spares $name]} {
            lappend faults "spare $name is on a chain"
        }
        set source [enable_source $name]
        if {$source eq ""} {
            lappend faults "$name has its SE from no port"
        } elseif {[lindex $source 0] ne "scan_en" || [lindex $source 1] % 2 != 0} {
            lappend faults "$name has its SE from [lindex $source 0] through [lindex $source 1] inverters, not from scan_en"
        }
        continue
    }
    if {![dict exists $spares $name] && [is_first_stage $name]} {
        set source [driving_flop $name]
        if {[clock_port $name] eq "" || [clock_port $source] eq ""} {
            lappend faults "scan flop $name is on no chain, and the clock of it or of $source reaches no port"
            continue
        }
        set loose [lmap pin {SI SE} {expr {[dict exists $pins($name) $pin] && [tied_low [dict get $pins($name) $pin]] ? [continue] : $pin}}]
        if {[llength $loose] > 0} {
            lappend faults "synchronizer first stage $name is on no chain with [join $loose { and }] not tied low"
            continue
        }
        incr first_stages
        continue
    }
    if {![dict exists $spares $name]} {
        lappend faults "scan flop $name is on no chain[expr {$spare_file eq {} ? {} : { and not on the spare list}}]"
        continue
    }
    set accepted 1
    if {[dict exists $pins($name) QN]} {
        set loads [net_loads [dict get $pins($name) QN]]
        if {[llength $loads] > 0} {
            lappend faults "spare flop $name QN drives [lindex $loads 0][expr {[llength $loads] > 1 ? " and [expr {[llength $loads] - 1}] more" : ""}]"
            set accepted 0
        }
    }
    foreach pin {SI SE} {
        if {![dict exists $pins($name) $pin] || ![tie_driven [dict get $pins($name) $pin]]} {
            lappend faults "spare flop $name has $pin not tied"
            set accepted 0
        }
    }
    incr spare_flops $accepted
}
dict for {name master} $spares {
    if {[regexp {^SDF[HL]} $master] && ![info exists master_of($name)]} {
        lappend faults "listed spare flop $name is not in the netlist"
    }
}

if {$spare_file ne ""} {
    puts "scan_chains: $spare_flops listed spare flops accepted off the chains"
}

set stream [open $table_file w]
puts $stream [join $table \n]
close $stream

if {[llength $faults] > 0} {
    fail "[llength $faults] faults: [join [lrange $faults 0 3] {; }]"
}
puts "PASS scan_chains 16 chains, $flop_count flops, longest $longest, $sensor_falling falling-edge flops at the head of the sensor chain, no chain ends on a synchronizer first stage, every chained flop enabled from scan_en, $spare_flops spare flops and $first_stages synchronizer first stages off the chains"
