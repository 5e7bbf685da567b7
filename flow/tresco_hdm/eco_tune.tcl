# Top ECO, between the branch balance and the setup session: the top's tree tuned by threshold-voltage swaps of its
# own buffers and gates on the balance session's routed extraction at SS.
#
# The balance moves whole branches by delay buffers of about 32 ps at their taps; the spread left is inside the
# taps, under the tree builder's subtrees, which it does not balance against each other. On the twelfth pass's
# balanced database the top's flops and SRAM clock pins read 482.8 to 588.4 ps (skew 105.6 ps against 80) without
# derates, as the clock check reads them; the earliest was u_window.entry[970], the latest row_hdr[93]. Moving
# subtrees by delay buffers needs their nets routed again, and in a trial (runs/top_tree_balance_trial.rst) the
# reroute moved the nets that it touched by as much as it gained. A cell's twin of another threshold voltage has
# the same footprint and pins, so a swap changes no net and no wire: the extraction stays valid, and the swap's
# effect is read exactly by the timer. Here, one swap at a time, the latest sink's lowest clock cell that can still
# go faster (RVT to LVT to SLVT) is taken there, and the earliest sink's lowest cell that can still go slower (SLVT
# to LVT to RVT) is taken back, each kept only if that sink moves by at least half a picosecond toward the middle
# while neither end of the range moves outward; the cells above a lane clock pin stay as they are, so that the
# lane pins keep their spread. The session ends when neither end can move. On the twelfth pass's balanced
# database this read 496.3 to 574.3 ps (skew 77.9 ps) after 26 swaps (runs/top_tree_tune_trial.rst).
#
# Only the timer reads the swaps, so the session writes the database and no new extraction: the setup session
# reads this database with the balance session's extraction. The swapped cells are clock buffers and gates, which
# the later sessions keep from their repairs (flow/tresco_hdm/eco.tcl).
source $::env(ROOT)/flow/tresco_hdm/setup.tcl
source $::env(ROOT)/flow/tresco_hdm/corner_timing.tcl

# The trim rounds tune their start database again in place (TUNE_START and TUNE_RESULT, flow/tresco_hdm/trim_rounds.sh)
set corner ss
set start [expr {[info exists ::env(TUNE_START)] ? $::env(TUNE_START) : "6_eco_balance"}]
set result [expr {[info exists ::env(TUNE_RESULT)] ? $::env(TUNE_RESULT) : "6_eco_tune"}]
set tune_swap_limit 400
set tune_min_gain 0.5
set tune_tolerance 0.05

read_kit_liberty $macros $corner
open_stage $start
set ::clock_tree_built 1
read_spef $stage_dir/$start.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_corner_timing ${result}_before $corner
# Arrivals are read as the clock check reads them, without the OCV derates.
unset_timing_derate

# Sinks: the top's own register clock pins and the SRAM clock pins on core_clk (the clock check's top group)
set sram_clock_pins {fakeram7_64x256 {clk} fakeram7_64x21 {clk} fakeregfile_32x46 {rclk wclk}}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $lane_master} {
    continue
  }
  if {[dict exists $sram_clock_pins $master] && [get_property $pin lib_pin_name] ni [dict get $sram_clock_pins $master]} {
    continue
  }
  set on_core 0
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $clock_port} {
      set on_core 1
    }
  }
  if {$on_core} {
    lappend sinks [get_full_name $pin]
  }
}
if {![llength $sinks]} {
  error "eco_tune: no clock sinks on $clock_port"
}

# Clock cells above a pin, the lowest first
proc tune_clock_input {cell_name} {
  set master [get_property [get_cells $cell_name] ref_name]
  return "$cell_name/[expr {[string match ICG* $master] ? "CLK" : "A"}]"
}
proc tune_ancestors {pin_name} {
  set cells {}
  while {1} {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {![llength $net]} {
      break
    }
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} {
        set driver [get_full_name $cell]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    set pin_name [tune_clock_input $driver]
  }
  return $cells
}
set ancestors [dict create]
set below [dict create]
foreach sink $sinks {
  set cells [tune_ancestors $sink]
  dict set ancestors $sink $cells
  foreach cell $cells {
    dict incr below $cell
  }
}
set fixed [dict create]
foreach lane_pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $lane_master" *] -filter "lib_pin_name == lane_clk"] {
  foreach cell [tune_ancestors [get_full_name $lane_pin]] {
    dict set fixed $cell 1
  }
}
if {![dict size $fixed]} {
  error "eco_tune: no clock cell above a lane clock pin"
}
puts "eco_tune: [llength $sinks] sinks under [dict size $below] clock cells, [dict size $fixed] above the lane pins kept"

# Early and late arrival of every sink, and the range
proc tune_arrivals {} {
  global sinks
  set arrivals [dict create]
  set low 1e30
  set high -1e30
  foreach sink $sinks {
    set pin [get_pins $sink]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "eco_tune: no arrival at $sink"
    }
    dict set arrivals $sink [list $early $late]
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  return [list $low $high $arrivals]
}
proc tune_twin {master side} {
  set order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
  if {![regexp {^(.*)(_ASAP7_75t_(R|L|SL))$} $master -> base suffix]} {
    return ""
  }
  set index [expr {[lsearch -exact $order $suffix] + ($side eq "late" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin $base[lindex $order $index]
  if {![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  return $twin
}

lassign [tune_arrivals] low high arrivals
set start_low $low
set start_high $high
puts [format "eco_tune: start %.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
set report [open [report_file ${result}.txt] w]
puts $report [format "start %.1f to %.1f ps, skew %.1f ps (SS, routed extraction, no derates)" $low $high [expr {$high - $low}]]
set blocked(late) [dict create]
set blocked(early) [dict create]
set swaps 0

# One swap at the latest (late) or earliest (early) sink not yet blocked: 1 if one was kept, 0 if that sink is
# blocked now, -1 if every sink is
proc tune_step {side} {
  global sinks arrivals low high ancestors fixed below blocked report swaps tune_min_gain tune_tolerance
  set index [expr {$side eq "late" ? 1 : 0}]
  set order [lsort -real [expr {$side eq "late" ? "-decreasing" : "-increasing"}] -index 1 \
    [lmap sink $sinks {list $sink [lindex [dict get $arrivals $sink] $index]}]]
  set target ""
  foreach item $order {
    if {![dict exists $blocked($side) [lindex $item 0]]} {
      set target [lindex $item 0]
      break
    }
  }
  if {$target eq ""} {
    return -1
  }
  foreach cell [dict get $ancestors $target] {
    if {[dict exists $fixed $cell]} {
      continue
    }
    set master [get_property [get_cells $cell] ref_name]
    set twin [tune_twin $master $side]
    if {$twin eq ""} {
      continue
    }
    replace_cell [get_cells $cell] [get_lib_cells */$twin]
    lassign [tune_arrivals] new_low new_high new_arrivals
    set before [lindex [dict get $arrivals $target] $index]
    set after [lindex [dict get $new_arrivals $target] $index]
    set gain [expr {$side eq "late" ? $before - $after : $after - $before}]
    if {$new_low >= $low - $tune_tolerance && $new_high <= $high + $tune_tolerance && $gain >= $tune_min_gain} {
      incr swaps
      puts $report [format "%-5s %s %s to %s (%d sinks below): %.1f to %.1f ps, skew %.1f ps" $side $cell $master \
        $twin [dict get $below $cell] $new_low $new_high [expr {$new_high - $new_low}]]
      set low $new_low
      set high $new_high
      set arrivals $new_arrivals
      return 1
    }
    replace_cell [get_cells $cell] [get_lib_cells */$master]
  }
  dict set blocked($side) $target 1
  return 0
}
# The end that cannot move: its extreme sink is blocked
proc tune_stuck {side} {
  global sinks arrivals blocked
  set index [expr {$side eq "late" ? 1 : 0}]
  set extreme [lindex [lsort -real [expr {$side eq "late" ? "-decreasing" : "-increasing"}] -index 1 \
    [lmap sink $sinks {list $sink [lindex [dict get $arrivals $sink] $index]}]] 0 0]
  return [dict exists $blocked($side) $extreme]
}
set stuck(late) 0
set stuck(early) 0
while {$swaps < $tune_swap_limit && !($stuck(late) && $stuck(early))} {
  foreach side {late early} {
    if {!$stuck($side)} {
      if {[tune_step $side] < 0} {
        set stuck($side) 1
      } elseif {[tune_stuck $side]} {
        set stuck($side) 1
      }
    }
  }
}
lassign [tune_arrivals] low high arrivals
set line [format "eco_tune: %d swaps, %.1f to %.1f ps, skew %.1f ps (from %.1f to %.1f ps, %.1f ps)" $swaps $low $high \
  [expr {$high - $low}] $start_low $start_high [expr {$start_high - $start_low}]]
puts $line
puts $report $line
if {$swaps >= $tune_swap_limit} {
  puts $report "stopped at the swap limit of $tune_swap_limit"
}
close $report

report_corner_timing $result $corner
save_stage $result
