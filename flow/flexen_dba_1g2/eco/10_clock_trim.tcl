# Clock trim on the extracted routed wires
#
# The route stage trims the clk tree on global routes, which put the mean register arrival 65 ps later
# than extraction does and misjudge the branches against each other: sign-off then read the clk
# registers 42 ps apart at SS (u_sched.u_grant late, g_bank[6] early), against 30 ps that the tree was
# built for. The tree is trimmed once more here on the parasitics that extraction gives the routed
# wires, and hold and setup are repaired behind it on the same parasitics. The nets whose cells change
# are routed again by the ECO stage.

source $::env(FLOW_DIR)/clock_trim.tcl
# The extracted parasitics reach the timer only when read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/clock_trim.spef
read_spef $stage_dir/clock_trim.spef

set cells_before [llength [$block getInsts]]
lassign [trim_tree clk] target changed delayed
puts [format "ECO tree trim clk: mean %.1f ps, %d cells changed, %d leaves delayed" $target $changed $delayed]

repair_timing -setup -few_cells
repair_timing -hold -hold_margin $hold_margin

# Slew on the extracted wires
# The route stage sizes its hold buffers on global routes, and a weak one (HB1xp67) can end over
# the slew limit once its wire is routed, as two into estimate-file pins did in run 032. Design
# rules are repaired here on the extracted parasitics, so that only the nets over a limit change.
# The new nets of this stage are timed on estimates, which came out up to 10% below their routed
# slew, hence the margin. A stronger driver is faster, so hold is repaired again if the repair
# took any scene under the hold margin. An unconditional second hold repair is avoided because
# it pads endpoints that already meet the margin.
repair_design -slew_margin 10
set hold_worst [tcl::mathfunc::min {*}[lmap scene {slow fast shift_slow shift_fast} {worst_slack -min -scene $scene}]]
puts [format "ECO slew repair: worst hold slack %.2f ps" $hold_worst]
if {$hold_worst < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}
report_check_types -max_slew -max_capacitance -violators

puts "ECO clock trim added [expr {[llength [$block getInsts]] - $cells_before}] cells"
report_scenes
