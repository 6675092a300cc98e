# Hand-off views: DEF, netlist and SPEF of the finished block

source $::env(FLOW_DIR)/setup.tcl
load_stage eco
set block [ord::get_db_block]

# The database and DEF go out before extraction, which drops the router's patches.
save_stage
write_verilog -include_pwr_gnd $stage_dir/${block_name}_power.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$block_name.spef
