# flexen_dba_1g1 placement: the grade's, with the placed timing by path class

source $::env(FLOW_DIR)/flexen_dba_1g2/place.tcl
