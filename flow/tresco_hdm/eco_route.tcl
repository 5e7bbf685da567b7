# Top ECO: the violations that a session's incremental route left, routed in a session of its own
#
# An incremental route can stall: in the eighth pass trim_ff's route held 735 violations from its 5th iteration to
# its 30th, and with the wires of their 557 signal nets taken off it came back to the same 735 twice in the same
# session. In a scratch session of its own on the seventh pass's trial database, the same treatment took 467 such
# violations to none in one route. This session reads the violations from the ECO session's report, takes the wires
# of their signal nets off (clock nets keep theirs, except after the balance session, ECO_ROUTE_CLOCKS=1, whose
# changed nets are clock nets and which the tune and the repairs follow), and routes those nets. A pin without access
# point (DRT-1231) takes its instance's nets off as well and the route runs again; if violations remain after that,
# or the ECO session's route stopped, every signal net but the clock nets is routed again. With no violation in the
# report the session changes nothing.
#
# make runs it after the balance (ECO_ROUTE_RESULT=6_eco_balance, ECO_ROUTE_CORNER=ss), the hold session
# (6_eco_route, ff) and each trim round's trim_ff session (the defaults, 6_eco at ff), with its log in
# ECO_ROUTE_LOG (default eco_route.log in the stage folder).
source $::env(ROOT)/flow/tresco_hdm/setup.tcl
source $::env(ROOT)/flow/tresco_hdm/corner_timing.tcl
source $::env(ROOT)/flow/lib/route.tcl

set corner [expr {[info exists ::env(ECO_ROUTE_CORNER)] ? $::env(ECO_ROUTE_CORNER) : "ff"}]
set result [expr {[info exists ::env(ECO_ROUTE_RESULT)] ? $::env(ECO_ROUTE_RESULT) : "6_eco"}]
set route_log [expr {[info exists ::env(ECO_ROUTE_LOG)] ? $::env(ECO_ROUTE_LOG) : "eco_route.log"}]
set take_clocks [expr {[info exists ::env(ECO_ROUTE_CLOCKS)] && $::env(ECO_ROUTE_CLOCKS)}]
read_kit_liberty $macros $corner
open_stage $result
set ::clock_tree_built 1
set block [ord::get_db_block]

proc violating_nets {report} {
  set names [dict create]
  set count 0
  set stopped 0
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[string match "route stopped:*" $line]} {
      set stopped 1
    }
    if {[string match "violation type:*" $line]} {
      incr count
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  close $channel
  return [list $count [dict keys $names] $stopped]
}

set report [report_file ${result}_drc.rpt]
if {![file exists $report]} {
  error "eco_route: no report $report from the ECO session"
}
lassign [violating_nets $report] count names stopped
puts "eco_route: $count violations in $report[expr {$stopped ? ", whose route stopped" : ""}]"
# The next trim round reads hold at FF of the last route from ${result}_rerouted: with nothing to route, that is the
# ECO session's own figure.
if {$count == 0 && !$stopped} {
  puts "eco_route: nothing to route"
  file copy -force [report_file ${result}_${corner}_summary.txt] [report_file ${result}_rerouted_${corner}_summary.txt]
  exit
}

set_kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_thread_count 14

proc take_off {net {clocks 0}} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ([$net getSigType] eq "CLOCK" && !$clocks)} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

if {!$stopped} {
  global_route -start_incremental
  set cleared 0
  foreach name $names {
    incr cleared [take_off [$block findNet $name] $take_clocks]
  }
  global_route -end_incremental
  puts "eco_route: the wires of $cleared nets taken off"
}

set route_report [report_file ${result}_reroute_drc.rpt]
set route_command [list detailed_route -output_drc $route_report -droute_end_iter 30 -verbose 1]
proc failing_pin_instance {} {
  set log $::stage_dir/$::route_log
  if {![file exists $log]} {
    return ""
  }
  set channel [open $log r]
  set text [read $channel]
  close $channel
  set found ""
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $text] {
    set found $name
  }
  return $found
}
proc route_every_signal_net {route_command} {
  global min_layer max_layer result
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    incr cleared [take_off $net]
  }
  puts "eco_route: every signal net but the clock nets routed again ($cleared wires taken off)"
  set_layer_adjustments [list $min_layer-$max_layer 0.25]
  global_route -congestion_iterations 50 -congestion_report_file [report_file ${result}_reroute_congestion.rpt] -verbose
  repair_antenna_violations "" 5
  {*}$route_command
}
set attempts 0
set full 0
if {$stopped} {
  route_every_signal_net $route_command
  set full 1
}
while {!$full && [catch {{*}$route_command} message]} {
  puts "eco_route: detailed route stopped ($message)"
  flush stdout
  incr attempts
  set pin_inst [failing_pin_instance]
  set inst [expr {$pin_inst eq "" ? "NULL" : [$block findInst $pin_inst]}]
  if {$attempts > 3 || $inst eq "NULL"} {
    route_every_signal_net $route_command
    set full 1
    break
  }
  global_route -start_incremental
  foreach iterm [$inst getITerms] {
    take_off [$iterm getNet]
  }
  global_route -end_incremental
  puts "eco_route: the wires of [$inst getName] taken off, route again"
}
if {[detailed_route_num_drvs] > 0 && !$full} {
  route_every_signal_net $route_command
}
puts "eco_route: detailed route left [detailed_route_num_drvs] violations"

# The database is written before extraction, which drops the router's patches.
save_stage $result
read_sdc $func_sdc
set_propagated_clock [all_clocks]
extract_corners $kit_dir/rcx_patterns.rules $stage_dir/$result.spef [list $corner]
report_corner_timing ${result}_rerouted $corner
