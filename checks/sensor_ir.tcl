# Static IR drop at the sensor's supply pins, from the sign-off voltage files

set instance u_sensor
set limit_pct 2.5
set header {Instance,Terminal,Layer,X location,Y location,Voltage}

proc fail {message} {
    puts "FAIL sensor_ir $message"
    exit 1
}

if {[llength $argv] ni {2 3} || ![string is double -strict [lindex $argv 1]] || [lindex $argv 1] <= 0} {
    fail "usage: sensor_ir.tcl IR_FOLDER SUPPLY_VOLTS ?INSTANCE?"
}
lassign $argv folder supply
# A top that wraps the block names the sensor by its path
if {[llength $argv] == 3} {
    set instance [lindex $argv 2]
}

# Worst drop at the sensor's pin nodes, measured down from the supply on VDD and up from 0 V on VSS
set worst_pct -1.0
set figures {}
foreach {net reference} [list VDD $supply VSS 0.0] {
    set path [file join $folder $net.voltage.csv]
    if {![file isfile $path]} {
        fail "no voltage file $path"
    }
    set stream [open $path]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[string trim [lindex $lines 0]] ne $header} {
        fail "unknown header in $path: [lindex $lines 0]"
    }

    set net_worst -1.0
    foreach line [lrange $lines 1 end] {
        set fields [split [string trim $line] ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "unparsed line in $path: $line"
        }
        if {[string map {\\ {}} [lindex $fields 0]] ne $instance} {
            continue
        }
        set drop [expr {abs([lindex $fields 5] - $reference)}]
        set net_worst [expr {max($net_worst, $drop)}]
    }
    if {$net_worst < 0} {
        fail "no $net pin of $instance in $path"
    }
    set pct [expr {100.0 * $net_worst / $supply}]
    lappend figures [format "%s %.2f mV (%.2f%%)" $net [expr {1000 * $net_worst}] $pct]
    set worst_pct [expr {max($worst_pct, $pct)}]
}

set detail [format "%.2f%% worst at %s of %.2f V: %s, limit %.1f%%" $worst_pct $instance $supply [join $figures {, }] $limit_pct]
if {$worst_pct > $limit_pct} {
    fail $detail
}
puts "PASS sensor_ir $detail"
