# SLVT share of the standard cells in a netlist or DEF

set limit_pct 32.0

proc fail {message} {
    puts "FAIL slvt_share $message"
    exit 1
}

if {[llength $argv] != 1} {
    fail "usage: slvt_share.tcl NETLIST.v|LAYOUT.def"
}
set path [lindex $argv 0]
if {![file isfile $path] || [file size $path] == 0} {
    fail "cannot read $path"
}
set stream [open $path]
set text [read $stream]
close $stream

# Instance masters from DEF components or Verilog instances
switch -- [file extension $path] {
    .def {
        set start [string first "\nCOMPONENTS " $text]
        set end [string first "\nEND COMPONENTS" $text]
        if {$start < 0 || $end < $start} {
            fail "no COMPONENTS section in $path"
        }
        set text [string range $text $start $end]
        set pattern {\n\s*-\s+\S+\s+(\w+)_ASAP7_75t_(R|L|SL)\s}
    }
    .v {
        set pattern {\n\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(}
    }
    default {
        fail "$path is neither a netlist (.v) nor a DEF (.def)"
    }
}

# Fill, tap and decap cells carry no logic
array set count {R 0 L 0 SL 0}
foreach {- cell flavour} [regexp -all -inline $pattern $text] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr count($flavour)
    }
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
    fail "no ASAP7 cells found in $path"
}

set share [expr {100.0 * $count(SL) / $total}]
set detail [format "%.1f%% SLVT (%d of %d cells; LVT %.1f%%, RVT %.1f%%), limit %.0f%%" \
    $share $count(SL) $total [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(R) / $total}] $limit_pct]
if {$share > $limit_pct} {
    fail $detail
}
puts "PASS slvt_share $detail"
