# Top clock tree, second session: setup and hold repair at SS alone against the tree that clock.tcl built
source $::env(ROOT)/flow/tresco_hdm/setup.tcl
source $::env(ROOT)/flow/tresco_hdm/corner_timing.tcl

# With both corners loaded, the lane clocks, generated at the lane gates, take a latency that mixes the corners. On
# the third pass's tree such a session read setup at -73.5 ps and hold at -127.2 ps into the lanes, where sessions
# with one corner read +2.6 ps (SS) and +43.3 ps (FF), as sign-off does. Setup is therefore repaired here with SS
# alone, and hold at SS here and at FF in clock_hold.tcl, each with its corner alone.
read_kit_liberty $macros ss
open_stage 4_clock_tree
set_kit_dont_use
set_kit_rc
set ::clock_tree_built 1

# The enables of the gate copies cross the die, so their nets are buffered by the electrical repair first. The
# copies' test enables hang on test_mode, which the resizer leaves alone under case analysis: in the second pass
# sign-off read up to 2.56 ns of slew at their SE pins. The test controls are freed while it buffers them.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_case_analysis [get_ports $held_inputs]
repair_design
set_case_analysis 0 [get_ports $held_inputs]
estimate_parasitics -placement

# Copies that miss at D
# In the fifth pass's first try, setup read -404.7 ps at enable_copy29_r1/D after the tree, with 1,924 endpoints
# failing, and the repair had not passed its first iteration after 12 minutes.
source $::env(ROOT)/flow/tresco_hdm/merge.tcl
set_ocv_derates
merge_failing_copies
remove_empty_taps
unset_timing_derate
# A merged copy's loads hang on its original's net, which the electrical repair above did not see: in a trial of
# the fourteenth pass's clock stage lane_rows[15] then drove twelve loads across the die at 102.6 fF and 101 ps of
# slew (u_core_gate.u_icg_8/ENA at -178.2 ps), and the setup repair left it. The electrical repair runs again.
estimate_parasitics -placement
unset_case_analysis [get_ports $held_inputs]
repair_design
set_case_analysis 0 [get_ports $held_inputs]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
# Hold is repaired here at SS as well: in the second pass sign-off read hold at SS 180 ps short on scan paths between
# taps (trk_wr_alloc to head_entry[37]/SI), worse than at FF, where the tree's skew is smaller.
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_corner_timing 4_clock_setup ss

# Gate enables at SS
set_ocv_derates
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
report_checks -path_delay max -to $enable_pins -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > [report_file 4_clock_enables.rpt]

save_stage 4_clock_setup
