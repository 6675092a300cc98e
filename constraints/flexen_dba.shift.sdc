# flexen_dba scan shift, in ps and fF

set_cmd_units -time ps -capacitance fF

# Port budgets count from the registers' mean clock arrival. Sign-off defines at_mean_arrival
# itself, and every other session sources it from SIGNOFF_SDC_PROCS.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_SDC_PROCS)
}

# Clocks
# The tester drives all three clocks at 100 MHz from one time base, so in shift they are timed as
# synchronous to each other. No chain mixes clocks.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]
create_clock -name sensor_clk -period 10000 -waveform {0 5000} [get_ports sensor_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift holds scan enable high, and scan mode bypasses the reset synchronizers so that the tester
# drives every reset directly.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Port groups
set core_inputs [get_ports {
    rpt_valid rpt_data* frame_sync map_ready rst_n scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
}]
set core_outputs [get_ports {
    rpt_ready map_valid map_data* map_sof map_eof map_number*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
}]
set axi_inputs [get_ports {
    s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
    s_axi_araddr* s_axi_arvalid s_axi_rready axi_rst_n scan_in[14]
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid
    scan_out[14]
}]
set sensor_inputs [get_ports {sensor_rst_n scan_in[15]}]
set sensor_outputs [get_ports {scan_out[15]}]

# Drivers and loads, all from the tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports on clk, chains 0 to 13
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Ports on axi_clk, chain 14
set outside [at_mean_arrival axi_clk]
set_input_delay {*}$outside -max 3000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 3000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Ports on sensor_clk, chain 15
set outside [at_mean_arrival sensor_clk]
set_input_delay {*}$outside -max 3000 $sensor_inputs
set_input_delay {*}$outside -min 0 $sensor_inputs
set_output_delay {*}$outside -max 3000 $sensor_outputs
set_output_delay {*}$outside -min 0 $sensor_outputs

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, and the sensor's three views hold the same figures,
# so the macros carry 10% in place of 5%.
set macro_masters [get_lib_cells {*/fakeram* */fakeregfile* */pvt_sensor}]
set_timing_derate -cell_delay -early 0.90 $macro_masters
set_timing_derate -cell_delay -late 1.10 $macro_masters
