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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global route
# The lanes take M2 to M6 under their outline, so the top crosses them on M7 alone. The kit's quarter of each layer
# held back for pin access is kept.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_layer_adjustments [list $min_layer-$max_layer 0.25]
global_route -congestion_iterations 50 -congestion_report_file [report_file 5_global_route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing 5_global_route

# Repair on global-route parasitics
# Only slew and capacitance are repaired here, with margins: the second pass, repaired without them, had 52 data
# pins over the slew limit at sign-off, up to 1.12 ns, besides the test enables. The test controls are freed from
# case analysis while the resizer works, as at placement. In the first route, setup and hold misses came from the
# tree (leaves up to 690 ps against 480 to 595, lane pins near 306 ps): a setup repair of the 1,783 failing endpoints
# had not finished its first pass after 40 minutes, and a hold repair of 1,326 endpoints (worst -296 ps) none in 6
# minutes.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports $held_inputs]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports $held_inputs]
detailed_placement
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 5_global_route_repaired

# Antennas
repair_antenna_violations "" 5

# Detailed route
# Detailed routing takes 14 threads, the whole machine. The database is written before extraction, which drops the
# router's patches. Violations that are left are reported and go on to sign-off, which judges them.
set_thread_count 14
detailed_route -output_drc [report_file 5_route_drc.rpt] -droute_end_iter 30 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
save_stage 5_route
extract_corners $kit_dir/rcx_patterns.rules $stage_dir/5_route.spef $kit_corners
report_stage_timing 5_route
