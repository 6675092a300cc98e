# flexen_dba layout settings

# Floorplan
set core_utilization 0.62
set core_margin {0.864 1.08}
set die_grid {0.54 0.27}
set row_site asap7sc7p5t
# Fixed at RTL freeze: the smallest 2:1 outline that holds the frozen synthesis at 62%
set outline {291.6 145.8}
set estimated_cell_area [expr {[info exists ::env(FLOW_CELL_AREA)] ? $::env(FLOW_CELL_AREA) : 0}]

# Macro columns and rows
set bank_channel 30.0
set macro_halo {1.08 0.54}
set macro_grid {0.048 0.048}
set back_gap 0.2
set stack_gap 0.192
set row_min_width 14.0

# Sensor
set sensor_corner {0.45 0.60}
set sensor_ring 6.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set grid_straps {
    M5 0.12 2.7 1.35
    M6 0.288 5.4 1.35
    M7 0.544 10.8 4.05
    M8 1.6 10.8 2.7
    M9 1.6 32.4 8.1
}

# Pins
set south_pin_file $::env(FLOW_DIR)/$block_name/south_pin_order.txt
set south_pin_layers {M5 M7}
set west_pin_layers {M4 M6}

# Placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_chains {clk 14 axi_clk 1 sensor_clk 1}
set asynchronous_clock_groups {{clk axi_clk} {sensor_clk}}
set scan_excluded {u_core_reset* u_axi_reset* u_sensor_reset*}
set scan_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# Clock tree
set clock_buffer BUFx12_ASAP7_75t_R
set clock_tree_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 30
set clock_layer M5
set balanced_clocks {clk axi_clk}
set balance_buffer BUFx4_ASAP7_75t_R
set balance_step 10.0
set sram_clock_lead 2
set sram_clock_buffer BUFx8_ASAP7_75t_R
set clock_trim_cells {
    BUF {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
    ICG {ICGx2p67DC ICGx4DC ICGx5p33DC ICGx6p67DC ICGx8DC}
}
set clock_trim_flavours {R L SL}
set clock_trim_delay BUFx2_ASAP7_75t_R
set clock_trim_tolerance 3.0
set clock_trim_slew 60.0
set hold_margin 5

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# Filler
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
