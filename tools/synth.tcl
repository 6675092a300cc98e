# Synthesis of flexen_dba at the slow corner, run by tools.mk

set top flexen_dba
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count $::env(THREADS)

# Standard cells first, since the first library sets the units to ps and fF
set nldm $platform/lib/NLDM
foreach vt $::env(SYNTH_VT) {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                 $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                 $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Wires as the router will see them
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
set lef_tag [dict create LVT L RVT R SLVT SL]
foreach vt $::env(SYNTH_VT) {
    read_lef -library $platform/lef/asap7sc7p5t_28_[dict get $lef_tag $vt]_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef -library $lef
}
flow_source $platform/setRC.tcl

# Cells kept out of the netlist
# Every flop must have a scan twin for the swap after floorplan: DFFHQx4 and DFFLQx4 have Q only and no twin.
# Scan flops and clock gates come from the layout and the RTL, never from mapping, and latches have no twin.
# The weak xp and x1p cells are barred as in the platform, whose router has trouble reaching their pins.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written, for equivalence and the sign-off register match
set_register_policy keep
set_keep_registers

# XOR networks and bit chains are rebuilt as trees. The HEC is written as a bit-serial division,
# which otherwise stays a chain of some 26 XOR gates and misses the clock by 400 ps.
set_design_rules -same_polarity -rebuild {parities chains}

# Sources from the file list, paths from the repository root
set sources {}
set includes {}
set list [open $::env(FILE_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes {*}[split [string trimright $folder +] +]
    } else {
        lappend sources $line
    }
}
close $list
set read_options [list -top $top -parameter NUM_BANKS=$::env(NUM_BANKS)]
foreach folder $includes {
    lappend read_options -include $folder
}
foreach box $::env(BLACK_BOXES) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# The SDC sources signoff's port-budget procedures from their folder
link_design $top
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Port budgets count from the registers' mean clock arrival, as sign-off times them, so a zero
# latency keeps the ports from gaining or losing the depth of the estimated clock tree.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, even where the enable is constant
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match ICG* [get_name $master]]} {
        set_dont_touch $cell
    }
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results
report_estimate -path_count 4
report_checks -path_count 20 -format end
report_checks -path_count 5

# Cell counts by kind and threshold voltage
proc add {name {amount 1}} {
    dict incr ::counts $name $amount
}
set counts [dict create]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
        add macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    add cells
    set area [expr {$area + [get_property $cell area]}]
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    add vt_$vt
    if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        add flops
    } elseif {[string match ICG* $master]} {
        add clock_gates
    } elseif {[string match TIE* $master]} {
        add ties
    } elseif {[get_property $cell is_buffer]} {
        add buffers
    } elseif {[get_property $cell is_inverter]} {
        add inverters
    }
}
set report [open $out/cells.txt w]
foreach name {cells flops clock_gates buffers inverters ties vt_L vt_R vt_SL macros} {
    set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    puts $report [format "%-12s %8d" $name $count]
}
set cells [dict get $counts cells]
foreach vt {L R SL} {
    set count [expr {[dict exists $counts vt_$vt] ? [dict get $counts vt_$vt] : 0}]
    puts $report [format "%-12s %7.1f%%" share_$vt [expr {100.0 * $count / $cells}]]
}
close $report

set report [open $out/area.txt w]
puts $report [format "%-12s %10.1f um2" cells $area]
puts $report [format "%-12s %10.1f um2" macros $macro_area]
puts $report [format "%-12s %10.1f um2" total [expr {$area + $macro_area}]]
close $report
