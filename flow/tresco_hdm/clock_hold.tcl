# Top clock tree, third session: hold repair at FF alone (see clock_repair.tcl for why one corner)
source $::env(ROOT)/flow/tresco_hdm/setup.tcl
source $::env(ROOT)/flow/tresco_hdm/corner_timing.tcl

read_kit_liberty $macros ff
open_stage 4_clock_setup
source $::env(ROOT)/flow/tresco_hdm/merge.tcl
remove_merged_copies
set_kit_dont_use
set_kit_rc
set ::clock_tree_built 1

read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_ocv_derates
set_slow_data_derate
repair_timing -hold -hold_margin 5 -setup_margin $setup_guard
unset_timing_derate
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_corner_timing 4_clock ff
check_chains $stage_dir/scan_chains.txt

save_stage 4_clock
