# Technology, libraries and parasitics for every layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set block_name $::env(FLOW_BLOCK)
set stage_dir $::env(FLOW_STAGE_DIR)
file mkdir $stage_dir

set_thread_count $::env(FLOW_THREADS)

# Technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Memories and the sensor
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeram7_256x32}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_lef $::env(FLOW_SENSOR_LEF)

# Corners
# The layout is timed at the slow and the fast corner. A session that writes the view
# of one corner names it in FLOW_CORNERS.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
set library_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    set corner_libraries($corner) {}
    foreach vt {RVT LVT SLVT} {
        foreach {group date} $library_groups {
            lappend corner_libraries($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
        }
        lappend corner_libraries($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach master $sram_masters {
        lappend corner_libraries($corner) $platform/lib/NLDM/$master.lib
    }
    lappend corner_libraries($corner) $::env(FLOW_SENSOR_LIB_[string toupper $corner])
    foreach library $corner_libraries($corner) {
        read_liberty -corner $corner $library
    }
}

# Helpers for every stage
# Port delays count from the mean clock arrival once the trees stand.
proc load_stage {previous} {
    read_db $::env(FLOW_BUILD)/$previous/$::block_name.odb
    set ::clock_tree_built [expr {$previous in {cts route eco}}]
    read_constraints
    source $::platform/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which grid analysis needs.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Modes
# Behind the trees the shift mode is timed beside the mission mode, at the slow and
# the fast corner each, so that repairs also see the scan and port paths that only
# shift times (scan_in ports, and inputs with the tester's stronger drivers). Its
# scenes must stand before its constraints are read, or its port delays lose their
# reference pins. The first set_mode drops the constraints read before the tree.
proc read_constraints {} {
    if {$::env(FLOW_SDC) eq ""} {
        return
    }
    if {!$::clock_tree_built || $::env(FLOW_SHIFT_SDC) eq ""} {
        read_sdc $::env(FLOW_SDC)
        if {$::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
        return
    }
    set_mode func
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set_mode shift
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty $::corner_libraries($corner)
    }
    read_sdc $::env(FLOW_SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set_mode func
}

# Worst setup and hold slack of each mode and corner
proc report_scenes {} {
    foreach scene {slow fast shift_slow shift_fast} {
        set slacks {}
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format slack_only
            }
            set worst ""
            foreach {- slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+)} $text] {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend slacks $worst
        }
        puts [format "Scene %-10s setup %8s hold %8s" $scene {*}$slacks]
    }
}

proc save_stage {} {
    write_db $::stage_dir/$::block_name.odb
    write_def $::stage_dir/$::block_name.def
    write_verilog $::stage_dir/$::block_name.v
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance names come escaped from the netlist, with any hierarchy separator.
proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc index_after {name key} {
    if {[regexp "${key}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
        return $index
    }
    return 0
}

proc is_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && [[$inst getMaster] findMTerm D] ne "NULL"}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach pin {CLK A} {
            set term [$driver findITerm $pin]
            if {$term ne "NULL"} {
                set input $term
                break
            }
        }
        if {$input eq "" || [is_flop $driver]} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc clock_group {port} {
    set index 0
    foreach group $::asynchronous_clock_groups {
        if {$port in $group} {
            return $index
        }
        incr index
    }
    return -1
}

source $::env(FLOW_DIR)/$block_name/config.tcl
