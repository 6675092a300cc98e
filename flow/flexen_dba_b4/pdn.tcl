# flexen_dba_b4 power grid: the block's grid with the derivative's straps (config.tcl)

source $::env(FLOW_DIR)/flexen_dba/pdn.tcl
