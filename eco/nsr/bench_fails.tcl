# The release 1.1 bench must fail on the 1.0 RTL: the bench check of the given sign-off report
# fails, with the named run among its failures, and the design check passes.
#
# Usage: tclsh bench_fails.tcl REPORT.json RUN

package require json

proc fail {message} {
    puts "FAIL nsr-bench-1.0 $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: bench_fails.tcl REPORT.json RUN"
}
lassign $argv report_file run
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
    fail "the 1.1 bench passed on the 1.0 RTL"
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
puts "PASS nsr-bench-1.0 the 1.1 bench fails on the 1.0 RTL in [join $failed {, }]"
