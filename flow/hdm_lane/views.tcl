# Abstract and timing view of the routed lane, one corner a session (VIEW_CORNER)
source $::env(ROOT)/flow/hdm_lane/setup.tcl
source $::env(ROOT)/flow/lib/route.tcl
set_thread_count $::env(FLOW_THREADS)

# With both corners loaded the fast view takes the slow clock-to-output, and a driving cell on lane_clk would be
# counted into every arc, so each session loads one corner and reads the SDC without drivers.
set corner $::env(VIEW_CORNER)
read_kit_liberty {} [list $corner]
open_stage 6_final
set views_without_drivers 1
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_corners $kit_dir/rcx_patterns.rules $stage_dir/views/hdm_lane_$corner.spef [list $corner]

set view_dir $stage_dir/views
write_timing_model -library_name hdm_lane_$corner -cell_name hdm_lane $view_dir/hdm_lane_$corner.lib
source $::env(ROOT)/flow/hdm_lane/view_limits.tcl
limit_input_slews $view_dir/hdm_lane_$corner.lib $lane_input_slew_limit

# Mean clock arrival at the lane's registers from its clock pin, late and with the lane's derates, for the inputs'
# budgets
set arrival_sum 0.0
set arrival_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "views: no clock arrival at [get_full_name $pin]"
  }
  set arrival_sum [expr {$arrival_sum + $value}]
  incr arrival_count
}
if {$arrival_count == 0} {
  error "views: no register clock pin"
}
budget_input_setups $view_dir/hdm_lane_$corner.lib [get_property [get_clocks lane_clk] period] \
  [expr {$arrival_sum / $arrival_count}]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/hdm_lane.lef
}
