# flexen_dba_1g1 routing: the grade's spare islands and clock rule ahead of global and detailed
# routing

source $::env(FLOW_DIR)/flexen_dba_1g2/route.tcl
