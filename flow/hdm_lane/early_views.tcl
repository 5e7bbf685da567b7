# Early abstract and timing view of the placed lane, one corner a session (VIEW_CORNER)
#
# These let the top's constraints be checked before the lane is routed. Clocks are ideal and wires estimated from
# placement, so no figure of the top's timing may rest on them.
source $::env(ROOT)/flow/hdm_lane/setup.tcl

set corner $::env(VIEW_CORNER)
read_kit_liberty {} [list $corner]
open_stage 3_place
set views_without_drivers 1
read_sdc $func_sdc
set_kit_rc
estimate_parasitics -placement

set view_dir $stage_dir/views_early
file mkdir $view_dir
write_timing_model -library_name hdm_lane_$corner -cell_name hdm_lane $view_dir/hdm_lane_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/hdm_lane.lef
}
