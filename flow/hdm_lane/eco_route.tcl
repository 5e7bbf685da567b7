# Decode lane ECO, second session: the violations that the ECO's route left, routed in a session of their own
#
# The route of an ECO can stall: one held 292 violations (190 of them at hold buffers) from its second iteration on,
# and with every signal wire taken off it came back to the same 292 in the same session. The top's ECO met the same
# stall and cleared it in a session of its own (flow/tresco_hdm/eco_route.tcl). This session takes the wires of the
# violating nets off and routes them; if violations remain, every signal net but the clock nets is routed again on
# a new global route with the route stage's layer adjustments. With no violation in the report it changes nothing.
source $::env(ROOT)/flow/hdm_lane/setup.tcl
source $::env(ROOT)/flow/lib/route.tcl
set_thread_count $::env(FLOW_THREADS)

read_kit_liberty
open_stage 6_eco
set clock_tree_built 1
set block [ord::get_db_block]

set report [report_file 6_eco_drc.rpt]
if {![file exists $report]} {
  error "eco_route: no report $report from the ECO's route"
}
set names [dict create]
set count 0
set channel [open $report r]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr count
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    dict set names $name 1
  }
}
close $channel
puts "eco_route: $count violations in $report"
if {$count == 0} {
  puts "eco_route: nothing to route"
  exit
}

set_kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_layer_adjustments {M2 0.55 M3 0.45 M4 0.25 M5 0.2 M6 0.2}
proc take_off {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

global_route -start_incremental
set cleared 0
foreach name [dict keys $names] {
  incr cleared [take_off [$block findNet $name]]
}
global_route -end_incremental
puts "eco_route: the wires of $cleared signal nets taken off"

set route_command [list detailed_route -output_drc [report_file 6_eco_reroute_drc.rpt] -droute_end_iter 40 -verbose 1]
set failed [catch {{*}$route_command} message]
if {$failed || [detailed_route_num_drvs] > 0} {
  puts "eco_route: [expr {$failed ? "route stopped ($message)" : "[detailed_route_num_drvs] violations left"}]; every signal net is routed again"
  foreach net [$block getNets] {
    take_off $net
  }
  global_route -congestion_iterations 50 -verbose
  {*}$route_command
}
set violations [detailed_route_num_drvs]
puts "ECO ROUTE violations $violations"
if {$violations > 0} {
  error "the ECO's second route left $violations violations"
}

save_stage 6_eco
extract_corners $kit_dir/rcx_patterns.rules $stage_dir/6_eco.spef $kit_corners
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_stage_timing 6_eco
