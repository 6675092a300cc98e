# flexen_dba_b4 pins: the block's south and west pins on the derivative's columns
#
# The block's script keeps the west band for the clock, reset and scan controls between the south
# row and the bottom of the columns, which it names estimate_y. Here the columns end with the
# histories.

set estimate_y $history_y
source $::env(FLOW_DIR)/flexen_dba/pins.tcl
