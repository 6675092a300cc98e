# Scan flop swap: plain flops become ASAP7 scan flops of the same drive and threshold

set block [ord::get_db_block]
set db [ord::get_db]

# Flop that drives a data pin, through buffers and inverters only
proc driving_flop {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_flop $driver]} {
            return $driver
        }
        set inputs 0
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                incr inputs
            }
        }
        set input [$driver findITerm A]
        if {$inputs != 1 || $input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Synchronizer first stages
# A flop fed straight from a flop of another asynchronous clock group stays plain, so
# that no chain can end on it.
set first_stages {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set source [driving_flop [$inst findITerm D]]
    if {$source eq ""} {
        continue
    }
    set here [clock_group [clock_port [$inst findITerm CLK]]]
    set there [clock_group [clock_port [$source findITerm CLK]]]
    if {$here != $there} {
        lappend first_stages [$inst getName]
    }
}

# Swap
# The scan flops have no asynchronous reset, so flops with one (the reset synchronizers)
# keep their masters; their names are excluded as well in case synthesis built them
# otherwise.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF[HL]QNx[0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> plain vt]} {
        continue
    }
    set name [$inst getName]
    set excluded [expr {$name in $first_stages}]
    foreach pattern $scan_excluded {
        if {[string match $pattern [plain_name $inst]]} {
            set excluded 1
        }
    }
    if {$excluded || ![dict exists $scan_flop_map $plain]} {
        incr kept
        continue
    }
    set master [$db findMaster [dict get $scan_flop_map $plain]_ASAP7_75t_$vt]
    set scan_flop [odb::dbInst_create $block $master ${name}_scan]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$scan_flop findITerm [[$term getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
global_connect
puts "Scan swap: $swapped flops swapped, $kept kept plain, [llength $first_stages] synchronizer first stages"
