# Top clock tree, second session: timing repair against the tree that clock.tcl built and balanced at SS alone
source $::env(ROOT)/flow/tresco_hdm/setup.tcl

read_kit_liberty $macros
open_stage 4_clock_tree
set_kit_dont_use
set_kit_rc
set ::clock_tree_built 1

# Timing repair against the built tree, both corners
# The enables of the gate copies now cross the die, so their nets are buffered by the electrical repair first.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_stage_timing 4_clock

# Gate enables at SS
set_ocv_derates
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
report_checks -path_delay max -scenes ss -to $enable_pins -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > [report_file 4_clock_enables.rpt]

save_stage 4_clock
