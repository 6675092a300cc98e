# flexen_dba_b4 ECO on the routed database: the patches in flow/flexen_dba_b4/eco, in name order,
# then fill, as in the block

source $::env(FLOW_DIR)/flexen_dba/eco.tcl
