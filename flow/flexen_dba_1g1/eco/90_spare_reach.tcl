# Spare reach of the cells that repair placed, as in the grade

source $::env(FLOW_DIR)/flexen_dba_1g2/eco/90_spare_reach.tcl
