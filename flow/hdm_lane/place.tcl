# Decode lane placement. PLACE_STOP=global ends the run after global placement, as CI does.
source $::env(ROOT)/flow/hdm_lane/setup.tcl

read_kit_liberty
open_stage 2_floorplan
read_sdc $func_sdc
set_kit_dont_use
set_kit_rc

# Global placement
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_placement -timing_driven -density [expr {$target_utilization + 0.1}] -pad_left 1 -pad_right 1
connect_supplies

# Scan chains by location
stitch_scan_chains [port_names scan_in*] [port_names scan_out*] $clock_port
set chains {}
foreach input [port_names scan_in*] output [port_names scan_out*] {
  lappend chains $input $output $clock_port
}
write_scan_chains $stage_dir/scan_chains.txt $chains
estimate_parasitics -placement
report_stage_timing 3_global_place
check_flow_rules global

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  save_stage 3_global_place
  exit
}

# Electrical repair
# The resizer leaves nets under case analysis alone, so scan_en (one SE pin on every flop) and test_mode are freed
# while it buffers them.
unset_case_analysis [get_ports [list $scan_enable_port $test_enable_port]]
repair_design
set_case_analysis 0 [get_ports [list $scan_enable_port $test_enable_port]]
connect_supplies

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 3_place
report_design_area
check_flow_rules

save_stage 3_place
