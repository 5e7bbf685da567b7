# Decode lane routing
source $::env(ROOT)/flow/hdm_lane/setup.tcl
source $::env(ROOT)/flow/lib/route.tcl
set_thread_count $::env(FLOW_THREADS)

read_kit_liberty
open_stage 4_clock
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_dont_use
set_kit_rc

# Global route
# A trial at a flat 25% adjustment put 53% of M2 and 59% of M3 in use but under 30% of M4 and M5 and 1% of M6.
# Detailed routing then opened with 8,632 violations, most of them end-of-line keep-outs and shorts on M2 and M3,
# and took 83 minutes to come down to 10 that it never cleared. The lower layers are therefore held back harder, so
# that the longer nets go up to M4 to M6 where there is room.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_layer_adjustments {M2 0.55 M3 0.45 M4 0.25 M5 0.2 M6 0.2}
global_route -congestion_iterations 50 -congestion_report_file [report_file 5_global_route_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing 5_global_route

# Repair on global-route parasitics
# Hold is repaired to 22 ps here, because extracted parasitics took 11 ps off the hold slack of global routing at FF
# (scan links in the decoder registers), and 10 ps must remain for flat timing of the whole block.
repair_on_global_route 22

# Shift-mode hold
# Shift times the scan links and the ports against its own constraints, so they replace the functional ones for one
# hold pass. Setup is then repaired again in func, keeping the hold buffers, and func hold once more.
global_route -start_incremental
read_sdc $::env(ROOT)/constraints/hdm_lane/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 10
read_sdc $func_sdc
set_propagated_clock [all_clocks]
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 22
detailed_placement
connect_supplies
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 5_global_route_repaired
save_stage 5_global_route

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the check counts what the rules give.
repair_antenna_violations "" 0

# Detailed route
detailed_route -output_drc [report_file 5_route_drc.rpt] -droute_end_iter 40 -verbose 1
set violations [detailed_route_num_drvs]
puts "ROUTE violations $violations"

# Timing on extracted parasitics at both corners
# The database is written before extraction, which drops the router's patches.
save_stage 5_route
extract_corners $kit_dir/rcx_patterns.rules $stage_dir/5_route.spef $kit_corners
report_stage_timing 5_route
if {$violations > 0} {
  error "detailed route left $violations violations"
}
