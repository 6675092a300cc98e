# Functional patch between two synthesized netlists of one design
#
# Usage: tclsh eco_cones.tcl OLD.v NEW.v PATCH.tcl SCOPE LIBERTY...
#
# Both netlists are simulated with the same random values at every register output, macro
# output and input port, 64 patterns a round. A register input, macro input or output port whose
# values differ, or that only NEW has, is a changed endpoint. The patch holds NEW's fan-in cone of
# each changed endpoint back to those sources, the new registers, and the old cells that only the
# changed endpoints read. Every changed endpoint must lie in SCOPE (an instance name prefix).
# Random patterns can miss a change that needs rare inputs, so the patched netlist is proved
# equal to the new RTL afterwards.

set rounds 4
interp recursionlimit {} 5000
set mask 0xFFFFFFFFFFFFFFFF

proc fail {message} {
    puts "FAIL eco_cones $message"
    exit 1
}

proc read_text {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "cannot read $path"
    }
    set stream [open $path rb]
    set text [read $stream]
    close $stream
    if {[string match *.gz $path]} {
        set text [zlib gunzip $text]
    }
    return $text
}

proc plain {name} {
    return [string trim [string map {\\ {}} $name]]
}

if {[llength $argv] < 5} {
    fail "usage: eco_cones.tcl OLD.v NEW.v PATCH.tcl SCOPE LIBERTY..."
}
set libraries [lassign $argv old_file new_file patch_file scope]

# Cell functions and pin directions from Liberty
# A cell with an ff, latch or statetable group is sequential: its outputs are sources and its
# inputs, clocks aside, are endpoints.
proc liberty_expression {function} {
    set text [string map {! ~ * & + |} $function]
    if {[regexp {[^A-Za-z0-9_&|^~() ]} $text]} {
        return ""
    }
    regsub -all {\m([A-Za-z_]\w*)\M} $text {$\1} text
    regsub -all {\m1\M} $text {$::mask} text
    return $text
}

foreach library $libraries {
    set cell ""
    set pin ""
    foreach line [split [read_text $library] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set pin ""
            set cell_kind($cell) combinational
            set cell_outputs($cell) {}
            set cell_inputs($cell) {}
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> - pin]} {
            set pin_direction($cell,$pin) ""
        } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
            set cell_kind($cell) sequential
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            if {$pin_direction($cell,$pin) eq ""} {
                set pin_direction($cell,$pin) $direction
                if {$direction eq "output"} {
                    lappend cell_outputs($cell) $pin
                } else {
                    lappend cell_inputs($cell) $pin
                }
            }
        } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
            set pin_clock($cell,$pin) 1
        } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            set pin_function($cell,$pin) $function
        }
    }
}

# Every combinational output becomes a procedure of its inputs
proc function_proc {master pin} {
    set name fn/$master/$pin
    if {[info commands ::$name] eq ""} {
        set expression [liberty_expression $::pin_function($master,$pin)]
        if {$expression eq ""} {
            fail "cannot read the function of $master/$pin: $::pin_function($master,$pin)"
        }
        proc ::$name $::cell_inputs($master) "expr {($expression) & \$::mask}"
    }
    return $name
}

proc is_combinational {master} {
    if {![info exists ::cell_kind($master)]} {
        fail "no Liberty cell $master"
    }
    if {$::cell_kind($master) ne "combinational"} {
        return 0
    }
    foreach pin $::cell_outputs($master) {
        if {![info exists ::pin_function($master,$pin)]} {
            return 0
        }
    }
    return [expr {[llength $::cell_outputs($master)] > 0}]
}

# Netlist reader
# Nets of bus pins come as concatenations, most significant bit first.
proc read_netlist {key path} {
    upvar #0 $key design
    array unset design
    set design(instances) {}
    set design(inputs) {}
    set design(outputs) {}
    set text [regsub -all {//[^\n]*} [read_text $path] {}]
    regsub -all {/\*.*?\*/} $text {} text
    foreach statement [split $text {;}] {
        set statement [string trim $statement]
        if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction high low port]} {
            if {$high eq ""} {
                lappend design(${direction}s) $port
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    lappend design(${direction}s) $port\[$bit\]
                }
            }
        } elseif {[regexp {^assign\s} $statement]} {
            fail "$path has an assign statement, which this reader does not take: $statement"
        } elseif {[regexp {^(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$} $statement -> master name connections]} {
            if {$master in {module wire}} {
                continue
            }
            set name [plain $name]
            lappend design(instances) $name
            set design(master,$name) $master
            set design(pins,$name) {}
            foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
                set expression [string trim $expression]
                if {$expression eq ""} {
                    continue
                }
                if {[regexp {^\{(.*)\}$} $expression -> list]} {
                    set nets [lmap item [split $list ,] {plain $item}]
                    set width [llength $nets]
                    set bit [expr {$width - 1}]
                    foreach net $nets {
                        dict set design(pins,$name) $pin\[$bit\] $net
                        incr bit -1
                    }
                } else {
                    dict set design(pins,$name) $pin [plain $expression]
                }
            }
        }
    }
    if {[llength $design(instances)] == 0} {
        fail "no instances in $path"
    }

    # Drivers and loads by net
    foreach name $design(instances) {
        set master $design(master,$name)
        dict for {pin net} $design(pins,$name) {
            regsub {\[\d+\]$} $pin {} base
            if {![info exists ::pin_direction($master,$base)]} {
                fail "$path: $master has no pin $base"
            }
            if {$::pin_direction($master,$base) eq "output"} {
                if {[info exists design(driver,$net)]} {
                    fail "$path: net $net has two drivers"
                }
                set design(driver,$net) [list $name $pin]
            } else {
                lappend design(loads,$net) [list $name $pin]
            }
        }
    }
    foreach port $design(inputs) {
        set design(driver,$port) [list port $port]
    }
}

# Random values at the sources, shared by both netlists through the source's name
proc source_value {source} {
    if {![info exists ::source_values($source)]} {
        set ::source_values($source) [expr {(entier(rand() * 4294967296) << 32) | entier(rand() * 4294967296)}]
    }
    return $::source_values($source)
}

proc net_value {key net} {
    upvar #0 $key design
    if {[info exists design(value,$net)]} {
        return $design(value,$net)
    }
    if {$net eq "1'b0" || $net eq "1'h0"} {
        return 0
    }
    if {$net eq "1'b1" || $net eq "1'h1"} {
        return $::mask
    }
    if {![info exists design(driver,$net)]} {
        fail "net $net has no driver"
    }
    lassign $design(driver,$net) name pin
    if {$name eq "port"} {
        set value [source_value port/$net]
    } elseif {![is_combinational $design(master,$name)]} {
        set value [source_value $name/$pin]
    } else {
        set master $design(master,$name)
        set arguments {}
        foreach input $::cell_inputs($master) {
            if {![dict exists $design(pins,$name) $input]} {
                fail "$name ($master) has no net on $input"
            }
            lappend arguments [net_value $key [dict get $design(pins,$name) $input]]
        }
        set value [[function_proc $master $pin] {*}$arguments]
    }
    set design(value,$net) $value
    return $value
}

# Endpoints: inputs of sequential cells and macros, clocks aside, and output ports
proc endpoints {key} {
    upvar #0 $key design
    set result {}
    foreach name $design(instances) {
        set master $design(master,$name)
        if {[is_combinational $master]} {
            continue
        }
        dict for {pin net} $design(pins,$name) {
            regsub {\[\d+\]$} $pin {} base
            if {$::pin_direction($master,$base) ne "output" && ![info exists ::pin_clock($master,$base)]} {
                dict set result $name/$pin $net
            }
        }
    }
    foreach port $design(outputs) {
        dict set result port/$port $port
    }
    return $result
}

read_netlist old $old_file
read_netlist new $new_file
set old_endpoints [endpoints old]
set new_endpoints [endpoints new]

# Comparison
expr {srand(20261223)}
set changed {}
for {set round 0} {$round < $rounds} {incr round} {
    array unset source_values
    array unset old value,*
    array unset new value,*
    dict for {endpoint net} $new_endpoints {
        if {![dict exists $old_endpoints $endpoint]} {
            dict set changed $endpoint new
            continue
        }
        if {[net_value new $net] != [net_value old [dict get $old_endpoints $endpoint]]} {
            dict set changed $endpoint changed
        }
    }
}
set missing [lmap endpoint [dict keys $old_endpoints] {expr {[dict exists $new_endpoints $endpoint] ? [continue] : $endpoint}}]
if {[llength $missing] > 0} {
    fail "[llength $missing] endpoints of the old netlist are gone, such as [lrange $missing 0 2]"
}
if {[dict size $changed] == 0} {
    fail "the netlists do not differ at any endpoint"
}
dict for {endpoint kind} $changed {
    if {![string match $scope* $endpoint]} {
        fail "changed endpoint $endpoint lies outside $scope"
    }
}

# New registers and the clock net of a register that both netlists hold
set new_registers {}
foreach name $new(instances) {
    if {![is_combinational $new(master,$name)] && ![info exists old(master,$name)]} {
        set master $new(master,$name)
        set clock_pins [lmap pin $cell_inputs($master) {expr {[info exists pin_clock($master,$pin)] ? $pin : [continue]}}]
        if {[llength $clock_pins] != 1} {
            fail "new cell $name ($master) is not a register with one clock"
        }
        set clock_net [dict get $new(pins,$name) [lindex $clock_pins 0]]
        set peer ""
        foreach load $new(loads,$clock_net) {
            lassign $load other pin
            if {$other ne $name && [info exists old(master,$other)] && $pin eq [lindex $clock_pins 0]} {
                set peer $other
                break
            }
        }
        if {$peer eq ""} {
            fail "new register $name shares its clock with no old register"
        }
        lappend new_registers [list $name $master $new(pins,$name) [lindex $clock_pins 0] $peer]
    }
}

# Cones of NEW back to the sources
set cone_cells {}
set sources {}
set visited {}
proc walk_cone {net} {
    if {[dict exists $::visited $net] || $net in {1'b0 1'b1 1'h0 1'h1}} {
        return
    }
    dict set ::visited $net 1
    lassign $::new(driver,$net) name pin
    if {$name eq "port"} {
        dict set ::sources $net [list port $net]
    } elseif {![is_combinational $::new(master,$name)]} {
        dict set ::sources $net [list $name $pin]
    } else {
        if {$name ni $::cone_cells} {
            lappend ::cone_cells $name
        }
        foreach input $::cell_inputs($::new(master,$name)) {
            walk_cone [dict get $::new(pins,$name) $input]
        }
    }
}
dict for {endpoint kind} $changed {
    walk_cone [dict get $new_endpoints $endpoint]
}
foreach register $new_registers {
    set pins [lindex $register 2]
    set clock_pin [lindex $register 3]
    dict for {pin net} $pins {
        if {$pin ne $clock_pin && $pin_direction([lindex $register 1],$pin) ne "output"} {
            walk_cone $net
        }
    }
}

# Old cells that only changed endpoints read: removed once those endpoints move
set dead {}
set changed_old_loads {}
dict for {endpoint kind} $changed {
    if {$kind eq "changed"} {
        lassign [split $endpoint /] name pin
        dict set changed_old_loads $name/$pin 1
    }
}
proc old_dead {name} {
    if {[dict exists $::dead $name]} {
        return 1
    }
    if {![is_combinational $::old(master,$name)]} {
        return 0
    }
    foreach output $::cell_outputs($::old(master,$name)) {
        if {![dict exists $::old(pins,$name) $output]} {
            continue
        }
        set net [dict get $::old(pins,$name) $output]
        if {$net in $::old(outputs)} {
            return 0
        }
        foreach load [expr {[info exists ::old(loads,$net)] ? $::old(loads,$net) : {}}] {
            lassign $load other pin
            if {![dict exists $::changed_old_loads $other/$pin] && ![old_dead $other]} {
                return 0
            }
        }
    }
    return 1
}
set candidates {}
dict for {endpoint kind} $changed {
    if {$kind eq "changed" && ![string match port/* $endpoint]} {
        set net [dict get $old_endpoints $endpoint]
        if {[info exists old(driver,$net)]} {
            lappend candidates [lindex $old(driver,$net) 0]
        }
    }
}
while {[llength $candidates] > 0} {
    set candidates [lassign $candidates name]
    if {$name eq "port" || [dict exists $dead $name] || ![old_dead $name]} {
        continue
    }
    dict set dead $name 1
    foreach input $cell_inputs($old(master,$name)) {
        set net [dict get $old(pins,$name) $input]
        if {[info exists old(driver,$net)]} {
            lappend candidates [lindex $old(driver,$net) 0]
        }
    }
}

# Patch file
set stream [open $patch_file w]
puts $stream "# Functional patch written by flow/eco_cones.tcl"
puts $stream "# old netlist [file tail $old_file], new netlist [file tail $new_file]"
puts $stream "# [llength $new_registers] registers added, [llength $cone_cells] cone cells added, [dict size $dead] cells removed in the old netlist, [dict size $changed] endpoints changed"
puts $stream "set eco_endpoints {"
dict for {endpoint kind} $changed {
    puts $stream "    [list $endpoint $kind [dict get $new_endpoints $endpoint]]"
}
puts $stream "}"
puts $stream "set eco_registers {"
foreach register $new_registers {
    puts $stream "    [list $register]"
}
puts $stream "}"
puts $stream "set eco_cells {"
foreach name $cone_cells {
    puts $stream "    [list [list $name $new(master,$name) $new(pins,$name)]]"
}
puts $stream "}"
puts $stream "set eco_sources {"
dict for {net source} $sources {
    puts $stream "    [list $net $source]"
}
puts $stream "}"
puts $stream "set eco_dead_in_old {"
foreach name [dict keys $dead] {
    puts $stream "    [list $name]"
}
puts $stream "}"
close $stream

puts "eco_cones: [dict size $changed] endpoints changed:"
dict for {endpoint kind} $changed {
    puts "  $kind $endpoint"
}
puts "eco_cones: [llength $new_registers] registers added: [join [lmap register $new_registers {lindex $register 0}] {, }]"
puts "eco_cones: [llength $cone_cells] cone cells added, [dict size $dead] cells of the old netlist no longer read"
puts "PASS eco_cones patch written to $patch_file"
