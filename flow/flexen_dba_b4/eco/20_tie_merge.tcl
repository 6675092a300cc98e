# Tie nets on the router's last violations
#
# Each estimate file's 64 write-mask pins are tied high, one tie cell a pin. At the west pin edge of a
# half-0 file the router left M5 end-of-line faults between the stubs of neighbouring tie nets, and
# moving their tie cells did not help, since placement puts them back beside the pins. The tie nets
# that a marker of the route stage names, on pins of one macro, become one net on the first tie cell,
# the other tie cells go, and the net is routed again here. The pins keep their constant value.

set report_path $::env(FLOW_BUILD)/route/route_drc.rpt
if {![file isfile $report_path]} {
    error "no router report $report_path"
}

proc tie_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
            return [$term getInst]
        }
    }
    return ""
}

proc tied_macro {net} {
    set macros {}
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} {
            lappend macros [[$term getInst] getName]
        }
    }
    return [lsort -unique $macros]
}

# Tie nets of each marker, grouped by the macro that they feed
set groups [dict create]
set stream [open $report_path]
foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "the router report names net $name, which the database lacks"
        }
        set macros [tied_macro $net]
        if {[tie_of $net] eq "" || [llength $macros] != 1} {
            continue
        }
        dict lappend groups [lindex $macros 0] $name
    }
}
close $stream

set merged 0
dict for {macro names} $groups {
    set names [lsort -unique $names]
    set keep [$block findNet [lindex $names 0]]
    set master [[[tie_of $keep] getMaster] getName]
    foreach name [lrange $names 1 end] {
        set net [$block findNet $name]
        set tie [tie_of $net]
        if {[[$tie getMaster] getName] ne $master} {
            continue
        }
        foreach term [$net getITerms] {
            if {[$term getInst] ne $tie} {
                $term disconnect
                $term connect $keep
            }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr merged
    }
    if {[$keep getWire] ne "NULL"} {
        odb::dbWire_destroy [$keep getWire]
    }
    puts "ECO tie merge: [llength $names] tie nets of $macro now [$keep getName]"
}
puts "ECO tie merge: $merged tie cells removed"
