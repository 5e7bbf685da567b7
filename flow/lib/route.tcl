# Routing: global route with repair on its parasitics, antennas, detailed route and extraction

# Adjustments as a list of layer and fraction pairs, so each level sets them from its own congestion
proc set_layer_adjustments {adjustments} {
  foreach {layer fraction} $adjustments {
    set_global_routing_layer_adjustment $layer $fraction
  }
}

# Setup and hold on global-route parasitics. Repair moves and adds cells, so the routes are reopened around it.
proc repair_on_global_route {hold_margin} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  connect_supplies
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# A kit without antenna rules gives no violations here, and a kit with them needs a diode cell to repair.
proc repair_antenna_violations {diode_master iterations} {
  set count [check_antennas -report_file [report_file antenna.rpt]]
  if {$count > 0 && $diode_master ne ""} {
    repair_antennas $diode_master -iterations $iterations -ratio_margin 20
    set count [check_antennas -report_file [report_file antenna.rpt]]
  }
  puts "antenna violations: $count"
  return $count
}

# Parasitics from the kit's extraction rules, read back for each corner
proc extract_corners {rules spef corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
