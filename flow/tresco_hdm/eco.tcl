# Top ECO round on the routed database and its extracted parasitics, one corner a session (ECO_PHASE balance, setup
# or hold)
source $::env(ROOT)/flow/tresco_hdm/setup.tcl
source $::env(ROOT)/flow/tresco_hdm/corner_timing.tcl
source $::env(ROOT)/flow/lib/route.tcl

# The third pass went to sign-off with hold repaired on placement estimates only: routing moved the tree, and hold
# read -71.3 ps at FF on 758 endpoints, most of them scan links between taps, with 24 pins over the slew limit at SS.
# Here the routed top is repaired on the route stage's extraction: slew, capacitance and setup at SS in one
# session, hold at FF in a second, since a session with both corners mixes the lane clocks' latency. Cells that
# exist stay where they are, and only the nets whose pins change are routed again, once, at the end of the second.
# In the sixth pass a third session repeated the hold repair at FF on the extraction of the second's routing; its
# route stopped on a pin without access point (DRT-1231) and went round every net again, and hold read -2.2 ps
# before it and -7.3 ps after it; that session is gone. Hold at SS, which read -10.8 ps at a port register
# (link_line_data[949]) with FF repaired alone, is repaired in the setup session as well.
#
# In the seventh pass the tree's branches were balanced at the start of the setup session, and the clock nets that
# the balance changed kept estimated parasitics through both repairs: hold at FF read +25.0 ps after the repair and
# -13.3 ps after the route, at port registers whose clocks the balance had moved (line_data[796]). The balance is
# therefore a session of its own (SS), whose changed nets are routed and extracted before either repair reads them.
# The same pass repaired hold at FF to a margin of 25 ps, which buffered 6,500 endpoints (8,654 buffers in func, 695
# in shift, against 1,423 in all at 10 ps in the sixth pass), among them 20 buffers in a row on
# u_lane2/out_valid to enable_copy12_r16, which then missed setup at SS by 394.5 ps; the margin is 10 ps again.
set phase $::env(ECO_PHASE)
if {$phase eq "balance"} {
  set corner ss
  set start 5_route
  set spef 5_route.spef
  set result 6_eco_balance
} elseif {$phase eq "setup"} {
  set corner ss
  set start 6_eco_balance
  set spef 6_eco_balance.spef
  set result 6_eco_setup
} elseif {$phase eq "hold"} {
  set corner ff
  set start 6_eco_setup
  set spef 6_eco_balance.spef
  set result 6_eco
} else {
  error "ECO_PHASE must be balance, setup or hold"
}

read_kit_liberty $macros $corner
open_stage $start
set ::clock_tree_built 1
read_spef $stage_dir/$spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_dont_use
set_kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]
report_corner_timing ${result}_before $corner

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
  }
  return [lsort $pins]
}

# Signatures of the routed nets: the balance session routes what it changed, and the setup session keeps the
# signatures of the balanced database, so that the hold session routes what either repair changed
set signature_file $stage_dir/6_eco_nets.txt
if {$phase in {balance setup}} {
  set channel [open $signature_file w]
  foreach net [$block getNets] {
    puts $channel [list [$net getName] [net_signature $net]]
  }
  close $channel
}
set routed [dict create]
set channel [open $signature_file r]
while {[gets $channel line] >= 0} {
  dict set routed {*}$line
}
close $channel


set unchanged {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged [$inst getName]
    $inst setPlacementStatus LOCKED
  }
}
set_ocv_derates
global_route -start_incremental

# Branch balance on the routed parasitics, before any repair reads the tree
if {$phase eq "balance"} {
  source $::env(ROOT)/flow/tresco_hdm/balance.tcl
  balance_branches [report_file 6_eco_balance.txt]
  set_ocv_derates
}

# Repairs
# The test controls are freed from case analysis while the resizer buffers them, as at placement. Shift times the
# scan links against its own constraints, so hold is repaired in shift and then in func.
# Copies that miss at D are merged back only in the tree's repair session, on placement estimates. Merged here, a
# net whose pins changed lost its extracted parasitics, and the electrical repair saw its pin loads alone: in the
# sixth pass u_write_buffer.u_north.read_pending took three merged enable cones across the die at 89.6 fF and
# 1,455 ps of slew at SS, unrepaired. In a trial on the same database, giving each of the 52 merged nets its pins'
# half perimeter of wire while repaired (0.173 fF/um, lumped) raised the repair's slew misses from 280 to 285 only.
# A copy that misses here is left to the timing repair.
if {$phase eq "setup"} {
  unset_case_analysis [get_ports [list $scan_enable_port $test_enable_port]]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports [list $scan_enable_port $test_enable_port]]
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
if {$phase in {setup hold}} {
  read_sdc $::env(ROOT)/constraints/tresco_hdm/shift.sdc
  set_propagated_clock [all_clocks]
  set_ocv_derates
  set_slow_data_derate
  repair_timing -hold -hold_margin 10 -setup_margin $setup_guard
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  set_ocv_derates
  set_slow_data_derate
  repair_timing -hold -hold_margin 10 -setup_margin $setup_guard
  set_ocv_derates
}

# A cell that the repair resized grew where it stood, so it is freed to move off its neighbours.
set unchanged [lmap name $unchanged {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set inst
}]
# New cells keep a site clear on either side. Set against a locked cell, they left that cell's pins without
# access points, and the router stopped on them (DRT-1231) again and again in the fourth pass.
# Each name goes to get_cells alone, because a Tcl list of names loses the backslashes of escaped brackets.
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [[$inst getMaster] getName] ne [dict get $masters $name]} {
    $inst setPlacementStatus PLACED
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
      error "eco: no timing cell for $name"
    }
    lappend moving {*}$cell
  }
}
set_placement_padding -instances $moving -left 1 -right 1
detailed_placement
set_placement_padding -instances $moving -left 0 -right 0
check_placement -verbose
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $routed $name] || [dict get $routed $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco $phase: $touched nets differ from the routed database"
connect_supplies
global_route -end_incremental
report_corner_timing ${result}_placed $corner

if {$phase eq "setup"} {
  save_stage $result
} else {
  # Detailed route of every net that either session changed
  # On the routed database the router stopped on a pin without access point (DRT-1231) at the start of its third
  # iteration, after the ECO of the fourth pass (3,864 hold buffers, 8,852 nets changed), at a flop whose cells and
  # nets were unchanged. Taking off the wires of every net within 3 um of that pin and routing again stopped at the
  # same pin each time; taking off every signal wire and keeping the incremental global routes left 1,683
  # violations on the third pass. An ECO that changes more than full_route_limit nets is therefore routed again
  # from a fresh global route, as the route stage does, where the router reached no violations; a smaller one is
  # routed incrementally, and routed again in full if the router stops.
  set_thread_count 14
  set full_route_limit 2000
  set route_command [list detailed_route -output_drc [report_file ${result}_drc.rpt] -droute_end_iter 30 -verbose 1]
  # The clock nets that the ECO left alone keep their wires. In the fifth pass, hold at FF read +10.0 ps after
  # repair and -49.4 ps after a route of every net, on scan links between taps (u_window.entry[657] to
  # entry[1014]/SI); with the clock wires kept it read -28.8 ps, at port registers.
  proc route_everything_again {route_command {keep_clocks 1}} {
    global min_layer max_layer routed result
    set block [ord::get_db_block]
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$net getName]
      if {$keep_clocks && [$net getSigType] eq "CLOCK" && [dict exists $routed $name]
          && [dict get $routed $name] eq [net_signature $net]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco: every signal net but the unchanged clock nets routed again ($cleared wires taken off)"
    set_layer_adjustments [list $min_layer-$max_layer 0.25]
    global_route -congestion_iterations 50 -congestion_report_file [report_file ${result}_congestion.rpt] -verbose
    repair_antenna_violations "" 5
    {*}$route_command
  }
  if {$touched > $full_route_limit} {
    if {[catch {route_everything_again $route_command} message]} {
      puts "eco: detailed route around the clock nets stopped ($message)"
      route_everything_again $route_command 0
    }
  } elseif {[catch {{*}$route_command} message]} {
    puts "eco: detailed route stopped ($message)"
    route_everything_again $route_command
  }
  puts "eco: detailed route left [detailed_route_num_drvs] violations"

  # The database is written before extraction, which drops the router's patches.
  save_stage $result
  extract_corners $kit_dir/rcx_patterns.rules $stage_dir/$result.spef [list $corner]
  report_corner_timing $result $corner
}
