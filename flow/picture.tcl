# Layout picture from a stage's DEF

source $::env(FLOW_DIR)/setup.tcl
read_def $::env(FLOW_PICTURE_DEF)

# Supply wires hide the placement, so only their pins stay in view.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width 2400 $::env(FLOW_PICTURE)
exit
