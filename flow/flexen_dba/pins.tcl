# flexen_dba pins: MAC interface on the south edge, control on the west edge

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Supply straps that a pin's wire must not run into, as intervals across the layer
proc strap_intervals {layer_name} {
    set intervals {}
    set margin [dbu 0.1]
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {[[$wire getTechLayer] getDirection] eq "VERTICAL"} {
                    lappend intervals [list [expr {[$wire xMin] - $margin}] [expr {[$wire xMax] + $margin}]]
                } else {
                    lappend intervals [list [expr {[$wire yMin] - $margin}] [expr {[$wire yMax] + $margin}]]
                }
            }
        }
    }
    return $intervals
}

# Pins spread evenly from low to high on an edge, layers taken in turn, each on the
# next track that no strap and no earlier pin holds
proc spread_pins {pins edge layers low high} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $pins]
    set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
    foreach layer $layers {
        set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
        if {$edge in {south north}} {
            set tracks($layer) [lsort -integer -unique [$grid getGridX]]
        } else {
            set tracks($layer) [lsort -integer -unique [$grid getGridY]]
        }
        set blocked($layer) [strap_intervals $layer]
        set used($layer) {}
    }
    set index 0
    set last -1
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set wanted [expr {max([dbu [expr {$low + $index * $step}]], $last + [dbu 0.05])}]
        set position [expr {[lsearch -sorted -integer -bisect $tracks($layer) $wanted] + 1}]
        if {[lindex $tracks($layer) [expr {$position - 1}]] == $wanted} {
            incr position -1
        }
        set track [lindex $tracks($layer) $position]
        while {1} {
            set free [expr {$track ni $used($layer)}]
            foreach interval $blocked($layer) {
                if {$track >= [lindex $interval 0] && $track <= [lindex $interval 1]} {
                    set free 0
                }
            }
            if {$free} {
                break
            }
            incr position
            set track [lindex $tracks($layer) $position]
            if {$track eq ""} {
                error "no free $layer track for $pin on the $edge edge"
            }
        }
        lappend used($layer) $track
        set last $track
        switch $edge {
            south {set location [list [microns $track] [microns [$die yMin]]]}
            west {set location [list [microns [$die xMin]] [microns $track]]}
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Port bits in bus order, most significant first
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set members {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend members [list $port -1]
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
                lappend members [list $port $bit]
            }
        }
        if {$members eq ""} {
            error "no port $name"
        }
        foreach member [lsort -integer -decreasing -index 1 $members] {
            lappend bits [lindex $member 0]
        }
    }
    return $bits
}

# South edge
# The pins keep the PON MAC's bit order from the committed list, west to east, between
# the active lists and the burst-profile macro, which leaves the ingress and the map
# builder right above them.
set south_pins {}
set order_file [open $south_pin_file]
foreach line [split [read $order_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend south_pins $line
    }
}
close $order_file
foreach pin $south_pins {
    if {[$block findBTerm $pin] eq "NULL"} {
        error "south pin $pin is not a port"
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(rpt_|map_|frame_sync)} $name] && $name ni $south_pins} {
        error "port $name is missing from the south pin order"
    }
}

set west_block_edge 0
foreach inst $lists {
    set west_block_edge [expr {max($west_block_edge, [microns [[$inst getBBox] xMax]])}]
}
set profile_edge [microns [[$profile getBBox] xMin]]
set south_low [expr {$west_block_edge + 2 * $halo_x}]
set south_high [expr {$profile_edge - 2 * $halo_x}]
spread_pins $south_pins south $south_pin_layers $south_low $south_high

# West edge
# M4 is open only in the band between the active lists and the bank columns, where
# clocks, resets and scan controls enter. The AXI4-Lite bus and the scan chain ends
# cross the outer macros on M6.
set band_low [expr {[microns [[[lindex $lists 0] getBBox] yMax]] + 2 * $halo_y}]
set band_high [expr {$estimate_y - 2 * $halo_y}]
set control_pins [port_bits {clk rst_n axi_clk axi_rst_n sensor_clk sensor_rst_n scan_en scan_mode}]
spread_pins $control_pins west [lindex $west_pin_layers 0] $band_low $band_high

set axi_pins [port_bits {
    s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready}]
spread_pins $axi_pins west [lindex $west_pin_layers 1] [expr {$estimate_y + 1.0}] [expr {$core_top - 1.0}]

set scan_pins [port_bits {scan_in scan_out}]
spread_pins $scan_pins west [lindex $west_pin_layers 1] [expr {$core_bottom + 1.0}] [expr {$band_low - 2.0}]
