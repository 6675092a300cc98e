# Routed stage: no router violation and no negative slack, unless signoff/pending lists it
#   tclsh checks/route_clean.tcl ROUTE_LOG DRC_REPORT PENDING ?KEY_PREFIX?
#
# A row of router markers (key route_drc under the level's prefix) starts its reason with one
# bracketed term for each kind of marker that it lists: count, layer and the router's violation
# type, as in
#   b4_route_drc    [4 M5 EOL] [1 M4 Metal Spacing] what they are and why they stay
# The report must then hold exactly those markers, no more and no fewer.

lassign $argv route_log drc_report pending_file prefix
if {[llength $argv] ni {3 4}} {
    puts "FAIL route_clean usage: route_clean.tcl ROUTE_LOG DRC_REPORT PENDING ?KEY_PREFIX?"
    exit 2
}
foreach file [list $route_log $drc_report] {
    if {![file exists $file]} {
        puts "FAIL route_clean cannot run: $file is missing"
        exit 2
    }
}

# Pending rows of this check, and the markers that a route_drc row lists by layer and type
set pending {}
set listed [dict create]
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] \n] {
        if {![regexp {^\s*(\S+)\s*(.*)$} $line -> key reason]} {
            continue
        }
        # A level of its own lists its misses under its prefix, such as b4_route_drc
        if {[string range $key 0 [string length $prefix]-1] ne $prefix} {
            continue
        }
        set key [string range $key [string length $prefix] end]
        if {$key ni {route_drc route_setup route_hold}} {
            continue
        }
        lappend pending $key
        if {$key ne "route_drc"} {
            continue
        }
        set terms 0
        while {[regexp {^\[\s*([1-9][0-9]*)\s+(\S+)\s+([^]]*[^]\s])\s*\]\s*(.*)$} $reason -> count layer type reason]} {
            dict incr listed [list $layer $type] $count
            incr terms
        }
        if {$terms == 0 || [string match {\[*} $reason]} {
            puts "FAIL route_clean cannot run: the row $prefix$key in $pending_file does not list its markers as \[COUNT LAYER TYPE\] terms at its start"
            exit 2
        }
    }
    close $stream
}

# Router markers by layer and type
# Each marker opens with its type, names its sources and ends with its box and layer.
set found [dict create]
set markers 0
set type ""
set stream [open $drc_report]
set number 0
foreach line [split [read $stream] \n] {
    incr number
    if {[regexp {^\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*violation type:\s*(.*?)\s*$} $line -> next]} {
        if {$type ne ""} {
            puts "FAIL route_clean cannot run: marker '$type' has no layer before line $number of $drc_report"
            exit 2
        }
        set type $next
        incr markers
    } elseif {[regexp {^\s*srcs:} $line] && $type ne ""} {
        continue
    } elseif {[regexp {^\s*bbox = \(.*\) on Layer (\S+)\s*$} $line -> layer] && $type ne ""} {
        dict incr found [list $layer $type]
        set type ""
    } else {
        puts "FAIL route_clean cannot run: unparsed line $number of $drc_report: [string trim $line]"
        exit 2
    }
}
close $stream
if {$type ne ""} {
    puts "FAIL route_clean cannot run: the last marker '$type' of $drc_report has no layer"
    exit 2
}

# Worst slack as the route stage printed it
set stream [open $route_log]
set text [read $stream]
close $stream
if {![regexp -line {^worst slack max (\S+)$} $text -> setup] || ![regexp -line {^worst slack min (\S+)$} $text -> hold]} {
    puts "FAIL route_clean cannot run: no worst slack lines in $route_log"
    exit 2
}
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    puts "FAIL route_clean cannot run: unreadable slack '$setup' '$hold'"
    exit 2
}

# Markers against the listed row
set failures {}
if {"route_drc" ni $pending} {
    if {$markers > 0} {
        lappend failures "$markers router violations"
    }
} else {
    foreach kind [lsort -unique [concat [dict keys $found] [dict keys $listed]]] {
        lassign $kind layer type
        set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        set allowed [expr {[dict exists $listed $kind] ? [dict get $listed $kind] : 0}]
        if {$count != $allowed} {
            lappend failures "$count $type on $layer where ${prefix}route_drc lists $allowed"
        }
    }
}
if {$setup < 0 && "route_setup" ni $pending} {
    lappend failures "setup slack $setup ps"
}
if {$hold < 0 && "route_hold" ni $pending} {
    lappend failures "hold slack $hold ps"
}

set kinds [lmap {kind count} $found {format "%d %s on %s" $count [lindex $kind 1] [lindex $kind 0]}]
set figures "violations $markers[expr {$markers > 0 ? " ([join $kinds {, }])" : ""}], setup $setup ps, hold $hold ps"
if {[llength $failures] > 0} {
    puts "FAIL route_clean $figures: [join $failures {, }]"
    exit 1
}
puts "PASS route_clean $figures"
