# flexen_dba_b4 layout settings: the 4-bank derivative of flexen_dba
#
# The derivative keeps the block's settings for rows, taps, sensor, pins, scan and trees, and
# changes what is set below.

source $::env(FLOW_DIR)/flexen_dba/config.tcl

# Floorplan
# Fixed from the trial synthesis: the smallest 2:1 outline that holds it at 62%
set outline {275.4 137.7}

# Macro arrangement
# Each bank takes two columns, one per macro half, contract over history, facing each other across
# the bank's channel. The bank's two estimate files stand back to back in that channel below the
# columns. The active lists and the map buffers form the south row under the columns.
set bank_columns 8
set estimate_gap 0.2
set estimate_passage 3.24

# Power grid
# The grade's denser M5 to M7 straps: M5 every 2.16 um, M6 at 0.416 um, M7 at the deck's widest
# width every 8.1 um. M8 and M9 as in the block, with M9 as the supply pins.
set grid_straps {
    M5 0.12 2.16 1.35
    M6 0.416 5.4 1.35
    M7 0.544 8.1 4.05
    M8 1.6 10.8 2.7
    M9 1.6 32.4 8.1
}

# Threshold voltages
# Placement and the first repair behind the trees take LVT at most. SLVT is freed only for a
# second pass on the paths that still fail, to keep its leakage off the supply drop.
set slvt_cells {*_ASAP7_75t_SL}
lappend dont_use_cells $slvt_cells
