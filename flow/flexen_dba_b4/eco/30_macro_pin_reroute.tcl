# Signal nets at a router marker on a macro's pin edge, routed again
#
# Bank 2's half-0 estimate file has its west pins in a 4.6 um channel beside a map buffer. Where the route
# stage left M5 end-of-line markers between the stubs of two neighbouring read-data pins there, further
# rounds of the router kept them: they start from the wires that are already in the channel. Each marker of
# the route stage that names a net on a macro pin has the wires of every signal net on that macro's pins
# within PIN_REACH of the marker taken out, and the ECO's detailed routing lays them again from their
# global routes. Nets that the tie merge has removed are skipped; the markers of tie nets are its work.

set report_path $::env(FLOW_BUILD)/route/route_drc.rpt
if {![file isfile $report_path]} {
    error "no router report $report_path"
}
set pin_reach 2.0

proc macro_of {net} {
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} {
            return [$term getInst]
        }
    }
    return ""
}

# Markers: their nets and their boxes
set markers {}
set names {}
set stream [open $report_path]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*srcs:} $line]} {
        set names [lmap {- name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x0 y0 x1 y1]} {
        lappend markers [list $names $x0 $y0 $x1 $y1]
        set names {}
    }
}
close $stream

set ripped [dict create]
foreach marker $markers {
    lassign $marker names x0 y0 x1 y1
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set macro [macro_of $net]
        if {$macro eq ""} {
            continue
        }
        foreach term [$macro getITerms] {
            set other [$term getNet]
            if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$term getBBox]
            set px [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set py [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$px > $x0 - $pin_reach && $px < $x1 + $pin_reach
                && $py > $y0 - $pin_reach && $py < $y1 + $pin_reach} {
                dict set ripped [$other getName] [$macro getName]
            }
        }
    }
}

dict for {name macro} $ripped {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO macro pin reroute: [dict size $ripped] nets of [llength [lsort -unique [dict values $ripped]]] macros routed again, from [llength $markers] markers"
