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
  set result 6_eco_route
} elseif {$phase eq "trim_ss"} {
  set corner ss
  set start 6_eco_route
  set spef 6_eco_route.spef
  set result 6_eco_trim
} elseif {$phase eq "trim_ff"} {
  set corner ff
  set start 6_eco_trim
  set spef 6_eco_route.spef
  set result 6_eco
} else {
  error "ECO_PHASE must be balance, setup, hold, trim_ss or trim_ff"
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
if {$phase in {balance setup trim_ss}} {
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
#
# Under the shift constraints, test_mode held at 1 holds every clock gate's SE at 1, and OpenSTA then passes no
# rising edge through the gate: the generated lane clocks lost their source latency (u_lane2/lane_clk at 0.6 ps
# at FF, against 169.9 ps in func, on the seventh pass's ECO database), hold from the lanes' outputs looked 170 ps
# short and hold into them as much too easy. The seventh pass buffered those outputs for shift, and sign-off,
# which passes the edge, then read setup at SS -394.5 ps in func through the buffers. These sessions therefore
# free test_mode after reading the shift constraints: it has no input delay and so launches nothing, every clock
# gate passes the edge, and scan_en stays at 1. Sign-off keeps the case.
#
# The trim sessions (trim_ss, trim_ff) repair what the full route of the hold session moved: in a trial on the
# seventh pass's route, that route took hold at FF from +10 ps to -20.0 ps on 10 endpoints and left 338 pins over
# the slew limit at SS. They start from the routed and extracted database, repair at a margin of 10 ps, and route
# only the nets that they change (in that trial a margin of 5 ps read -2.0 ps at FF after the route).
if {$phase in {setup trim_ss}} {
  unset_case_analysis [get_ports [list $scan_enable_port $test_enable_port]]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports [list $scan_enable_port $test_enable_port]]
}
# Setup is repaired at SS again in trim_ss, since the hold session's guard reads FF delays scaled: on the seventh
# pass's final database four hold buffers on head_valid[0] put the gate enable _73466_/ENA at -130.8 ps at SS.
if {$phase in {setup trim_ss}} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
if {$phase in {setup hold trim_ss trim_ff}} {
  # The slow data derate stands in for SS where FF alone is loaded; a session at SS reads SS itself.
  set hold_margin 10
  read_sdc $::env(ROOT)/constraints/tresco_hdm/shift.sdc
  unset_case_analysis [get_ports $test_enable_port]
  set_propagated_clock [all_clocks]
  set_ocv_derates
  if {$corner eq "ff"} {
    set_slow_data_derate
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  set_ocv_derates
  if {$corner eq "ff"} {
    set_slow_data_derate
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard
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
# The trim sessions route incrementally, with no full route to fall back on short of undoing their purpose, and
# keep two sites clear.
set padding [expr {$phase in {trim_ss trim_ff} ? 2 : 1}]
set_placement_padding -instances $moving -left $padding -right $padding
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

if {$phase in {setup trim_ss}} {
  save_stage $result
} else {
  # Detailed route of every net that either session changed
  # On the routed database the router stopped on a pin without access point (DRT-1231) at the start of its third
  # iteration, after the ECO of the fourth pass (3,864 hold buffers, 8,852 nets changed), at a flop whose cells and
  # nets were unchanged. Taking off the wires of every net within 3 um of that pin and routing again stopped at the
  # same pin each time; taking off every signal wire and keeping the incremental global routes left 1,683
  # violations on the third pass. An ECO that changes more than full_route_limit nets is therefore routed again
  # from a fresh global route, as the route stage does, where the router reached no violations; a smaller one is
  # routed incrementally, and routed again in full if the router stops. The trim sessions always route
  # incrementally first, since a full route would move what they repaired.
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
  if {$touched > $full_route_limit && $phase ne "trim_ff"} {
    if {[catch {route_everything_again $route_command} message]} {
      puts "eco: detailed route around the clock nets stopped ($message)"
      route_everything_again $route_command 0
    }
  } else {
    # A pin that the router reports without access point (DRT-1231) belongs to an unchanged net that a later
    # iteration ripped up. Its instance's nets lose their wires as well and the route runs again, a few times,
    # before every net is routed again.
    # The error carries only its number, so the pin is read from the session's log, which make writes to
    # eco_PHASE.log in the stage folder.
    proc failing_pin_instance {} {
      global stage_dir phase
      set log $stage_dir/eco_$phase.log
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
    set attempts 0
    while {[catch {{*}$route_command} message]} {
      puts "eco: detailed route stopped ($message)"
      flush stdout
      incr attempts
      set pin_inst [failing_pin_instance]
      if {$attempts > 3 || $pin_inst eq ""} {
        route_everything_again $route_command
        break
      }
      set inst [$block findInst $pin_inst]
      if {$inst eq "NULL"} {
        route_everything_again $route_command
        break
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      puts "eco: the wires of [$inst getName] taken off, route again"
    }
    # An incremental route can stall with violations left: in a trial of trim_ff on the seventh pass's scratch ECO
    # database it held 467 from its 6th iteration to its 30th, and in the eighth pass 735. Routed again in the same
    # session after the wires of their signal nets were taken off, the 735 came back each time; in a session of its
    # own (flow/tresco_hdm/eco_route.tcl) the 467 went to none. trim_ff therefore leaves them to that session; any
    # other phase routes every net again.
    if {[detailed_route_num_drvs] > 0 && $phase ne "trim_ff"} {
      route_everything_again $route_command
    }
  }
  puts "eco: detailed route left [detailed_route_num_drvs] violations"

  # The database is written before extraction, which drops the router's patches.
  save_stage $result
  extract_corners $kit_dir/rcx_patterns.rules $stage_dir/$result.spef [list $corner]
  report_corner_timing $result $corner
}
