# flexen_dba_1g1 ECO on the routed database: the patches in flow/flexen_dba_1g1/eco, in name order,
# then fill, as in the grade

source $::env(FLOW_DIR)/flexen_dba_1g2/eco.tcl
