# flexen_dba_1g1 power grid: the block's grid and straps

source $::env(FLOW_DIR)/flexen_dba/pdn.tcl
