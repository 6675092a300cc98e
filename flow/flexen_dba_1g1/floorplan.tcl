# flexen_dba_1g1 floorplan: the grade's, which links the design by its own name, with the block's
# power grid (pdn.tcl) and the pins of release 1.3 (pins.tcl)

source $::env(FLOW_DIR)/flexen_dba_1g2/floorplan.tcl
