# Flat setup and hold of the whole block: sta -exit scripts/flat_timing.tcl, with CORNER (ss or ff) and MODE
set check_name flat_timing
source $::env(ROOT)/scripts/flat_design.tcl

set check_corner [setting CORNER ss]
set check_mode [setting MODE func]
if {$check_corner ni {ss ff}} {
  give_up "CORNER must be ss or ff"
}
set lanes [load_flat_design $check_corner $check_mode]
set report_dir [setting CHECKS_DIR [file join $::env(ROOT) $::env(BUILD) checks]]
file mkdir $report_dir

# Unannotated wires
# A net without parasitics is timed as a bare connection, so any such driver with a load fails the run. Drivers
# whose net has no load (the tree builder's dummy loads, unread inputs, spare macro outputs) time nothing and are
# only counted. The slack is still reported, to show how far the rest is.
set failures 0
if {$::flat_annotated} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts [string range $text 0 2000]
    give_up "cannot read the parasitic annotation report"
  }
  # The report lists the unannotated drivers after their count, then the partially annotated ones after theirs,
  # each of these followed by its pins without parasitics, indented one step further.
  set loaded {}
  set section ""
  set listed [dict create unannotated 0 partial 0]
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $name]} {
      set section unannotated
      continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $name]} {
      set section partial
      continue
    }
    if {$name eq "" || [string match "  *" $line]} {
      continue
    }
    if {$section eq ""} {
      give_up "cannot read the annotation report at: $name"
    }
    dict incr listed $section
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      give_up "unannotated driver $name is neither a pin nor a port"
    }
    if {![llength $net]} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] in {input inout}} {
        lappend loaded $name
        break
      }
    }
  }
  set channel [open $report_dir/flat_unannotated_${check_mode}_$check_corner.txt w]
  puts -nonewline $channel $text
  close $channel
  if {[dict get $listed unannotated] != $unannotated || [dict get $listed partial] != $partial} {
    give_up "the annotation report lists [dict get $listed unannotated] and [dict get $listed partial] drivers where it counts $unannotated and $partial"
  }
  set passed [expr {![llength $loaded]}]
  puts [format "%s parasitics: %d unannotated and %d partially annotated drivers, %d of them with a load (limit 0)" \
    [expr {$passed ? "PASS" : "FAIL"}] $unannotated $partial [llength $loaded]]
  if {!$passed} {
    incr failures
    puts "drivers with a load and no parasitics: [lrange $loaded 0 19]"
  }
}

# Slack
# Setup is judged at the slow corner and hold at the fast one. The other check of each corner is printed as well.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    give_up "slack does not parse: $value"
  }
}
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  give_up "no constrained path found (worst setup $setup_wns, hold $hold_wns)"
}

set paths $report_dir/flat_timing_${check_mode}_$check_corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $paths
puts "paths: $paths"

set judged [dict get {ss max ff min} $check_corner]
foreach side {max min} name {setup hold} wns [list $setup_wns $hold_wns] tns [list $setup_tns $hold_tns] {
  if {$side eq $judged} {
    set passed [expr {$wns >= 0.0}]
    set verdict [expr {$passed && $::flat_annotated ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} {
      incr failures
    }
    set limit "limit 0"
  } else {
    set verdict INFO
    set limit "not judged at $check_corner"
  }
  puts [format "%s %-5s %s %s WNS %.1f ps, TNS %.1f ps (%s)" $verdict $name $check_mode $check_corner $wns $tns $limit]
  if {$verdict ne "INFO"} {
    puts [format "FIGURE flat_%s_wns_%s_%s_ps %.1f" $name $check_mode $check_corner $wns]
  }
}
# Lane port budgets
# The lane is closed against budgets at its ports, counted from the mean clock arrival at its own registers: inputs
# arrive by 350 ps after it and not before 20 ps, and outputs are out by 600 ps (1,000 less the 400 ps that the lane's
# SDC leaves outside) and not before it. Flat timing must keep every lane port inside them, or the lane's own
# sign-off does not hold where the lane stands. Late arrivals are judged at SS and early ones at FF, in func.
proc pin_arrival {pin side {edges {rise fall}}} {
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Leaf pin inside a lane on a port's net: the port buffer's input for an input, its driver for an output. The wire
# between port and pin inside the lane is a few um at most.
proc port_leaf_pin {lane port} {
  set direction [get_property [get_pins $lane/$port] direction]
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$port]] {
    if {($direction eq "input") == ([get_property $pin direction] eq "input")} {
      return $pin
    }
  }
  return ""
}

if {$check_mode eq "func"} {
  set side [dict get {ss max ff min} $check_corner]
  set budget_failures 0
  set worst ""
  set worst_margin 1e9
  set checked 0
  set clock_pins [all_registers -edge_triggered -clock_pins]
  foreach lane $lanes {
    set sum 0.0
    set count 0
    foreach pin $clock_pins {
      if {[string first "$lane/" [get_full_name $pin]] != 0} {
        continue
      }
      set value [pin_arrival $pin $side rise]
      if {$value ne ""} {
        set sum [expr {$sum + $value}]
        incr count
      }
    }
    if {!$count} {
      give_up "no register clock arrival inside $lane"
    }
    set mean [expr {$sum / $count}]
    foreach hierarchical [get_pins $lane/*] {
      set port [get_property $hierarchical lib_pin_name]
      if {![regexp {^(advance|in_|dec_wr_|trk_wr_|lane_rst_n|out_|busy|occupied)} $port]} {
        continue
      }
      set pin [port_leaf_pin $lane $port]
      if {$pin eq ""} {
        give_up "no leaf pin behind $lane/$port"
      }
      set value [pin_arrival $pin $side]
      if {$value eq ""} {
        continue
      }
      set input [expr {[get_property $hierarchical direction] eq "input"}]
      if {$side eq "max"} {
        set margin [expr {$mean + ($input ? 350.0 : 600.0) - $value}]
      } else {
        set margin [expr {$value - $mean - ($input ? 20.0 : 0.0)}]
      }
      incr checked
      if {$margin < 0} {
        incr budget_failures
      }
      if {$margin < $worst_margin} {
        set worst_margin $margin
        set worst [format "%s/%s at %.1f ps, registers at %.1f ps on average" $lane $port $value $mean]
      }
    }
  }
  if {!$checked} {
    give_up "no lane port has an arrival"
  }
  set passed [expr {$budget_failures == 0 && $::flat_annotated}]
  if {!$passed} {
    incr failures
  }
  puts [format "%s lane ports %s %s: %d of %d outside their budgets, worst margin %.1f ps (%s)" \
    [expr {$passed ? "PASS" : "FAIL"}] $check_mode $check_corner $budget_failures $checked $worst_margin $worst]
  puts [format "FIGURE flat_lane_port_margin_%s_ps %.1f" $check_corner $worst_margin]
}

if {!$::flat_annotated} {
  puts "FAIL parasitics not read, so these figures are no sign-off result"
}
exit [expr {$failures ? 1 : 0}]
