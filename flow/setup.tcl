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

# Slow and fast corners
define_corners slow fast
set library_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach {corner process} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach {group date} $library_groups {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach master $sram_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

read_liberty -corner slow $::env(FLOW_SENSOR_LIB_SLOW)
read_liberty -corner fast $::env(FLOW_SENSOR_LIB_FAST)

# Helpers for every stage
# Port delays count from the mean clock arrival once the trees stand.
proc load_stage {previous} {
    read_db $::env(FLOW_BUILD)/$previous/$::block_name.odb
    set ::clock_tree_built [expr {$previous in {cts route eco}}]
    if {$::env(FLOW_SDC) ne ""} {
        read_sdc $::env(FLOW_SDC)
    }
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which grid analysis needs.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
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
