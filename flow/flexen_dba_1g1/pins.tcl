# flexen_dba_1g1 pins: those of release 1.3, placed from its abstract as in the grade

source $::env(FLOW_DIR)/flexen_dba_1g2/pins.tcl
