# flexen_dba_1g1 layout settings: the 1.1 GHz block laid out anew with the grade's flow
#
# The level keeps the block's outline, macro columns, sensor, taps, scan, tree settings and power
# grid, and takes the grade's threshold rule and pins, set below.

source $::env(FLOW_DIR)/flexen_dba/config.tcl

# Power grid
# The block's straps stay. They held release 1.3 to 2.30% on VDD and 1.97% on VSS at 1.1 GHz,
# within the specification's 2.5%, and the grade's denser M5 to M7 straps are sized for its
# higher current.

# Threshold voltages
# Placement and the first repair behind the trees take LVT at most. SLVT is freed only for a
# second pass on the paths that still fail, to keep its leakage off the supply drop.
set slvt_cells {*_ASAP7_75t_SL}
lappend dont_use_cells $slvt_cells

# Pins
# Every pin is placed where release 1.3 has it, from that release's committed abstract.
set pin_abstract [file normalize $::env(FLOW_DIR)/../views/sensor_ready/flexen_dba.lef]
