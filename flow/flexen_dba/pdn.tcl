# flexen_dba power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins, and every rail is fed over them. Between
# M9 straps 32.4 um apart the M8 straps lose only about 2 mV at 200 mW. Most of the
# drop lies in the M5 straps that feed the rails and in M6 between M7 straps, so M5
# is at twice the usual density and M7 every 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The cut pitches keep the stacked vias above M6 at the rule deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM stripes on M4
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Sensor supply pins on M5, joined from the M6 straps
define_pdn_grid -name sensor -macro -cells pvt_sensor -voltage_domains CORE
add_pdn_connect -grid sensor -layers {M5 M6}

pdngen
