# A release's bench must fail on the RTL of an older release: the bench check of the given sign-off
# report fails, with the named run among its failures, and the design check passes.
#
# Usage: tclsh bench_fails.tcl REPORT.json RUN ?TARGET NEW OLD?
# TARGET, NEW and OLD name the make target and the two releases, by default nsr-bench-1.0, 1.1 and 1.0.

package require json

set target nsr-bench-1.0
set new 1.1
set old 1.0

proc fail {message} {
    puts "FAIL $::target $message"
    exit 1
}

if {[llength $argv] ni {2 5}} {
    fail "usage: bench_fails.tcl REPORT.json RUN ?TARGET NEW OLD?"
}
lassign $argv report_file run
if {[llength $argv] == 5} {
    lassign [lrange $argv 2 end] target new old
}
if {![file isfile $report_file]} {
    fail "no sign-off report $report_file"
}
set stream [open $report_file]
set report [json::json2dict [read $stream]]
close $stream

set checks [dict get $report checks]
foreach check {design bench} {
    if {![dict exists $checks $check]} {
        fail "the report has no $check check"
    }
}
if {[dict get $checks design status] ne "pass"} {
    fail "the design check did not pass, so the bench result says nothing"
}
if {[dict get $checks bench status] ne "fail"} {
    fail "the $new bench passed on the $old RTL"
}

set failed {}
set named 0
foreach item [dict get $checks bench items] {
    if {[dict get $item status] ne "pass"} {
        lappend failed [dict get $item name]
        if {[dict get $item name] eq "run/test=$run"} {
            set named 1
        }
    }
}
if {!$named} {
    fail "run $run did not fail; failed items: [join $failed {, }]"
}
puts "PASS $target the $new bench fails on the $old RTL in [join $failed {, }]"
