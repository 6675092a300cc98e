# Clock trim on the extracted routed wires, as in the grade

source $::env(FLOW_DIR)/flexen_dba_1g2/eco/10_clock_trim.tcl
