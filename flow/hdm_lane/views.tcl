# Abstract and timing view of the lane after its tree, one corner a session (VIEW_CORNER)
source $::env(ROOT)/flow/hdm_lane/setup.tcl

# With both corners loaded the fast view takes the slow clock-to-output, and a driving cell on lane_clk would be
# counted into every arc, so each session loads one corner and reads the SDC without drivers.
set corner $::env(VIEW_CORNER)
read_kit_liberty {} [list $corner]
open_stage 4_clock
set views_without_drivers 1
set clock_tree_built 1
read_sdc $func_sdc
set_kit_rc
estimate_parasitics -placement

set view_dir $stage_dir/views
file mkdir $view_dir
write_timing_model -library_name hdm_lane_$corner -cell_name hdm_lane $view_dir/hdm_lane_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/hdm_lane.lef
}
