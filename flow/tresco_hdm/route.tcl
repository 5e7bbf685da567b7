# Top routing: global route with repair, antennas, detailed route
source $::env(ROOT)/flow/tresco_hdm/setup.tcl
source $::env(ROOT)/flow/lib/route.tcl

read_kit_liberty $macros
open_stage 4_clock
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_dont_use
set_kit_rc

# Global route
# The lanes take M2 to M6 under their outline, so the top crosses them on M7 alone. The kit's quarter of each layer
# held back for pin access is kept.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_layer_adjustments [list $min_layer-$max_layer 0.25]
global_route -congestion_iterations 50 -congestion_report_file [report_file 5_global_route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing 5_global_route

# Repair on global-route parasitics
# Setup is not repaired here. Its misses come from the tree (leaves up to 690 ps against 480 to 595), and a setup
# repair of the 1,783 failing endpoints had not finished its first pass after 40 minutes. Slew and hold are repaired,
# hold within a bounded number of moves.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_iterations 2000
detailed_placement
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 5_global_route_repaired

# Antennas
repair_antenna_violations "" 5

# Detailed route
# The database is written before extraction, which drops the router's patches.
detailed_route -output_drc [report_file 5_route_drc.rpt] -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
save_stage 5_route
extract_corners $kit_dir/rcx_patterns.rules $stage_dir/5_route.spef $kit_corners
report_stage_timing 5_route
if {$violations > 0} {
  error "detailed route left $violations violations ([report_file 5_route_drc.rpt])"
}
