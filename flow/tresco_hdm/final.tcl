# Top final layout: fill, supplies, extracted timing, DEF and picture
source $::env(ROOT)/flow/tresco_hdm/setup.tcl
source $::env(ROOT)/flow/lib/route.tcl

read_kit_liberty $macros
open_stage 6_eco
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Rail via stacks at the macros' halo edges (flow/tresco_hdm/rail_vias.tcl): the stacks go in, the signal nets
# beside them are taken off and routed again, and a route that leaves violations stops the stage.
source $::env(ROOT)/flow/tresco_hdm/rail_vias.tcl
set block [ord::get_db_block]
set rail_nets [connect_halo_rails {VDD VSS} 0.05]
if {[llength $rail_nets]} {
  set_kit_rc
  set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
  set_thread_count 14
  global_route -start_incremental
  foreach name $rail_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [report_file 6_final_rail_drc.rpt] -droute_end_iter 30 -verbose 1
  set left [detailed_route_num_drvs]
  puts "final: the rail stacks' [llength $rail_nets] nets routed again, $left violations left"
  if {$left > 0} {
    error "final: the route around the rail stacks left $left violations"
  }
}

# Fill and supplies
# Decap cells after routing can break spacing to the wires, so only plain filler goes in, in each flavour, because
# repair put LVT and SLVT cells in the rows and a gap beside them needs filler of their implant.
set fillers {}
foreach vt $kit_vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
connect_supplies
check_placement -verbose

save_stage 6_final
write_def $stage_dir/6_final.def

# Extracted timing
# The database and DEF are written first, because extraction drops the router's patches.
extract_corners $kit_dir/rcx_patterns.rules $stage_dir/6_final.spef $kit_corners
report_stage_timing 6_final
report_design_area

# Picture
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $stage_dir/routed.png
