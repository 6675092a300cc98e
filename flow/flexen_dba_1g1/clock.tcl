# flexen_dba_1g1 clock trees: the grade's, with the first repair in LVT and a second setup pass
# with SLVT

source $::env(FLOW_DIR)/flexen_dba_1g2/clock.tcl
