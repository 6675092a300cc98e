# Worst paths through a functional patch, at one corner, from the final database and the parasitics
# that the view of that corner extracted. Mission constraints, clocks propagated.

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(FLOW_BUILD)/final/$block_name.odb
source $::env(ECO_PATCH)
if {[llength $corners] != 1} {
    error "patch paths are reported for one corner, not $corners"
}
set rc_corner [dict get {slow max typical typical fast min} $corners]
source $platform/setRC.tcl
read_spef $::env(FLOW_VIEW_DIR)/${block_name}_$rc_corner.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc pin_name {name pin} {
    return [string map {[ \\[ ] \\]} $name]/$pin
}

# New registers, from their inputs and through their outputs, and the inputs that moved
set points {}
foreach register $eco_registers {
    lassign $register name master pins
    lappend points -to [pin_name $name D] -through [pin_name $name QN]
}
foreach {endpoint kind net} $eco_endpoints {
    if {$kind eq "changed"} {
        regexp {^(.*)/([^/]+)$} $endpoint -> name pin
        lappend points -to [pin_name $name $pin]
    }
}

foreach {option pin} $points {
    foreach delay {max min} {
        with_output_to_variable text {
            report_checks -path_delay $delay $option [get_pins $pin] -format end
        }
        if {![regexp {\n(\S+) \(([^)]+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> endpoint cell required arrival slack]} {
            error "no $delay path [string trimleft $option -] $pin"
        }
        puts [format "PATCH %-5s %-5s %-8s %-45s endpoint %-45s slack %8.2f ps" $corners [dict get {max setup min hold} $delay] \
            [string trimleft $option -] [string map {\\ {}} $pin] [string map {\\ {}} $endpoint] $slack]
    }
}
report_checks -path_delay max -through [get_pins [pin_name [lindex $eco_registers 0 0] QN]] -fields {slew cap} -digits 1
report_checks -path_delay min -to [get_pins [pin_name [lindex $eco_registers 0 0] D]] -fields {slew cap} -digits 1
