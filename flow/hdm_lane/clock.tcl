# Decode lane clock tree and post-tree repair
source $::env(ROOT)/flow/hdm_lane/setup.tcl

read_kit_liberty
open_stage 3_place
read_sdc $func_sdc
set_kit_dont_use
set_kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Tree
# The lane's own tree is budgeted at 150 to 200 ps at SS. The top builds its trunk to each lane_clk pin for the rest of
# the 480 to 595 ps insertion window, so a deeper tree here can't be absorbed there.
# Sink clustering and dummy loads are left off. With both the tree had 740 cells (about 290 of them dummy loads) and a
# mean insertion of 296 ps at SS, against 443 cells and 273 ps without.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
connect_supplies
detailed_placement

# Port budgets move to the mean arrival once the tree exists
set clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_latency -clocks lane_clk -scenes ss > [report_file 4_clock_latency.rpt]
report_clock_skew -setup -scenes ss >> [report_file 4_clock_latency.rpt]

# Repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_clock
report_design_area
check_flow_rules

save_stage 4_clock
