# Routed stage: no router violation and no negative slack, unless signoff/pending lists it
#   tclsh checks/route_clean.tcl ROUTE_LOG DRC_REPORT PENDING ?KEY_PREFIX?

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

# Pending keys of this check
set pending {}
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] \n] {
        # A level of its own lists its misses under its prefix, such as b4_route_drc
        if {[regexp {^\s*(\S+)\s} $line -> key] && [string range $key 0 [string length $prefix]-1] eq $prefix} {
            set key [string range $key [string length $prefix] end]
            if {$key in {route_drc route_setup route_hold}} {
                lappend pending $key
            }
        }
    }
    close $stream
}

# Router markers: each violation in the report starts with a line naming its type
set stream [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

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

set failures {}
if {$markers > 0 && "route_drc" ni $pending} {
    lappend failures "$markers router violations"
}
if {$setup < 0 && "route_setup" ni $pending} {
    lappend failures "setup slack $setup ps"
}
if {$hold < 0 && "route_hold" ni $pending} {
    lappend failures "hold slack $hold ps"
}
set figures "violations $markers, setup $setup ps, hold $hold ps"
if {[llength $failures] > 0} {
    puts "FAIL route_clean $figures: [join $failures {, }]"
    exit 1
}
puts "PASS route_clean $figures"
