# Clock insertion delay, skew and clock-path slew: openroad -exit scripts/clock_report.tcl with LEVEL=hdm_lane or
# tresco_hdm and a database after the tree, or sta -exit scripts/clock_report.tcl with LEVEL=flat
set check_name clock_report
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level eq "flat"} {
  source $::env(ROOT)/scripts/flat_design.tcl
} else {
  proc give_up {text} {
    puts "FAIL clock_report: $text"
    exit 1
  }
  proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  }
}
set check_corner [setting CORNER ss]
set check_mode [setting MODE func]
if {$level ni {hdm_lane tresco_hdm flat}} {
  give_up "LEVEL must be hdm_lane, tresco_hdm or flat"
}
if {$check_corner ni {ss ff} || $check_mode ni {func shift}} {
  give_up "CORNER must be ss or ff, MODE func or shift"
}

# Limits of the specification, in ps
set window {480.0 595.0}
set lane_budget {150.0 200.0}
set skew_limit(level) 80.0
set skew_limit(block) 100.0
set lane_pin_limit 25.0
set judged [expr {$check_corner eq "ss" && $check_mode eq "func"}]

# Design
set build_dir [file join $::env(ROOT) $::env(BUILD)]
if {$level eq "flat"} {
  set lanes [load_flat_design $check_corner $check_mode]
  set sdc $::env(ROOT)/constraints/tresco_hdm/$check_mode.sdc
  set parasitics [expr {$::flat_annotated ? "SPEF" : "none"}]
} else {
  source $::env(ROOT)/flow/$level/setup.tcl
  set database [setting CLOCK_ODB $build_dir/$level/4_clock.odb]
  set sdc [setting CLOCK_SDC $::env(ROOT)/constraints/$level/$check_mode.sdc]
  foreach path [list $database $sdc] {
    if {![file readable $path]} {
      give_up "missing $path"
    }
  }
  read_kit_liberty [expr {[info exists macros] ? $macros : {}}] $check_corner
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  # @CORNER@ in the path stands for sign-off's corner name, so one setting serves every corner
  set spef [string map [list @CORNER@ [string toupper $check_corner]] [setting CLOCK_SPEF ""]]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      give_up "missing $spef"
    }
    read_spef $spef
    set parasitics "SPEF $spef"
  } else {
    set_kit_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  set lanes {}
  foreach cell [get_cells -quiet -filter "ref_name == hdm_lane" *] {
    lappend lanes [get_full_name $cell]
  }
  puts "database: $database"
}
puts "level $level, corner $check_corner, mode $check_mode, parasitics: $parasitics"

# Arrivals are read without the OCV derates, which belong to timing rather than to the balance of the tree.
unset_timing_derate

set failures 0
proc result {passed item text} {
  global failures
  if {$passed} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%s %-22s %s" $verdict $item $text]
}

# Range of a list of {early late pin}: {min max min_pin max_pin count}
proc spread {entries} {
  set low 1e30
  set high -1e30
  foreach entry $entries {
    lassign $entry early late pin
    if {$early < $low} {
      set low $early
      set low_pin $pin
    }
    if {$late > $high} {
      set high $late
      set high_pin $pin
    }
  }
  return [list $low $high $low_pin $high_pin [llength $entries]]
}

# Insertion delay and skew are judged at SS in func only. In shift, test_mode holds the clock gates' SE at 1, and
# OpenSTA then passes no clock edge through them, so their flops have no arrival to read.
if {$judged} {
  # Sinks: flop clock pins, SRAM clock pins and, at the top, the lane clock pins
  set sram_clock_pins {fakeram7_64x256 clk fakeram7_64x21 clk fakeregfile_32x46 {rclk wclk}}
  set macro_cells {}
  set sinks {}
  dict for {master pin_names} $sram_clock_pins {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      lappend macro_cells [get_full_name $cell]
      foreach pin_name $pin_names {
        set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
        if {[llength $pin] != 1} {
          give_up "no clock pin $pin_name on [get_full_name $cell]"
        }
        lappend sinks [list sram $pin]
      }
    }
  }
  if {$level eq "tresco_hdm"} {
    foreach lane $lanes {
      lappend macro_cells $lane
      set pin [get_pins -quiet -of_objects [get_cells $lane] -filter "lib_pin_name == lane_clk"]
      if {[llength $pin] != 1} {
        give_up "no lane_clk pin on $lane"
      }
      lappend sinks [list lane_pin $pin]
    }
  }
  foreach pin [all_registers -clock_pins] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {$cell_name in $macro_cells} {
      continue
    }
    set group [expr {$level eq "hdm_lane" ? "lane" : "top"}]
    foreach lane $lanes {
      if {[string first "$lane/" $cell_name] == 0} {
        set group $lane
      }
    }
    lappend sinks [list $group $pin]
  }
  if {![llength $sinks]} {
    give_up "no clock sinks found"
  }

  # Arrival of the rising edge at each sink, by the clock that reaches it
  set main_clock [dict get {hdm_lane lane_clk tresco_hdm core_clk flat core_clk} $level]
  set arrivals [dict create]
  set other_clocks [dict create]
  set unclocked {}
  foreach sink $sinks {
    lassign $sink group pin
    set clock_names {}
    foreach clock [get_property $pin clocks] {
      lappend clock_names [get_name $clock]
    }
    if {![llength $clock_names]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      give_up "no arrival at [get_full_name $pin]: $early $late"
    }
    set on_main 0
    foreach name $clock_names {
      if {$name eq $main_clock || [string match lane_clk? $name]} {
        set on_main 1
      }
    }
    if {$on_main} {
      dict lappend arrivals $group [list $early $late [get_full_name $pin]]
    } else {
      dict lappend other_clocks [join [lsort -unique $clock_names] ,] [list $early $late [get_full_name $pin]]
    }
  }
  if {[llength $unclocked]} {
    give_up "[llength $unclocked] sinks see no clock, e.g. [lrange $unclocked 0 4]"
  }

  # Insertion delay and skew
  set groups [lsort [dict keys $arrivals]]
  puts "clock $main_clock, sinks by group:"
  foreach group $groups {
    lassign [spread [dict get $arrivals $group]] low high low_pin high_pin count
    puts [format "  %-22s %6d pins, arrival %.1f to %.1f ps (earliest %s, latest %s)" $group $count $low $high $low_pin $high_pin]
  }
  dict for {names entries} $other_clocks {
    lassign [spread $entries] low high low_pin high_pin count
    puts [format "  %-22s %6d pins on %s, arrival %.1f to %.1f ps (not judged)" other $count $names $low $high]
  }

  lassign $window window_low window_high
  switch $level {
    hdm_lane {
      lassign [spread [dict get $arrivals lane]] low high
      lassign $lane_budget budget_low budget_high
      puts [format "INFO %-22s %.1f to %.1f ps (budget about %.0f to %.0f ps)" "lane tree latency" $low $high \
        $budget_low $budget_high]
      result [expr {$high - $low <= $skew_limit(level)}] "lane skew" \
        [format "%.1f ps (limit %.0f ps)" [expr {$high - $low}] $skew_limit(level)]
      puts [format "FIGURE lane_clock_latency_ps %.1f %.1f" $low $high]
      puts [format "FIGURE lane_clock_skew_ps %.1f" [expr {$high - $low}]]
    }
    tresco_hdm {
      set own {}
      foreach group {top sram} {
        if {[dict exists $arrivals $group]} {
          lappend own {*}[dict get $arrivals $group]
        }
      }
      lassign [spread $own] low high
      result [expr {$low >= $window_low && $high <= $window_high}] "top insertion delay" \
        [format "%.1f to %.1f ps over flops and SRAM pins (window %.0f to %.0f ps)" $low $high $window_low $window_high]
      result [expr {$high - $low <= $skew_limit(level)}] "top skew" \
        [format "%.1f ps over flops and SRAM pins (limit %.0f ps)" [expr {$high - $low}] $skew_limit(level)]
      puts [format "FIGURE top_clock_latency_ps %.1f %.1f" $low $high]
      puts [format "FIGURE top_clock_skew_ps %.1f" [expr {$high - $low}]]
      if {![dict exists $arrivals lane_pin] || [llength [dict get $arrivals lane_pin]] != 4} {
        give_up "expected four lane clock pins on $main_clock"
      }
      lassign [spread [dict get $arrivals lane_pin]] low high
      result [expr {$high - $low <= $lane_pin_limit}] "lane pin spread" \
        [format "%.1f ps, arrival %.1f to %.1f ps (limit %.0f ps)" [expr {$high - $low}] $low $high $lane_pin_limit]
      puts [format "INFO %-22s %.1f to %.1f ps left for the lane's own tree" "lane latency room" \
        [expr {$window_low - $low}] [expr {$window_high - $high}]]
      puts [format "FIGURE lane_pin_spread_ps %.1f" [expr {$high - $low}]]
    }
    flat {
      set all {}
      set own {}
      foreach group $groups {
        lappend all {*}[dict get $arrivals $group]
        if {$group in {top sram}} {
          lappend own {*}[dict get $arrivals $group]
          continue
        }
        lassign [spread [dict get $arrivals $group]] low high
        result [expr {$high - $low <= $skew_limit(level)}] "skew in $group" \
          [format "%.1f ps (limit %.0f ps)" [expr {$high - $low}] $skew_limit(level)]
      }
      lassign [spread $own] low high
      result [expr {$high - $low <= $skew_limit(level)}] "skew in the top" \
        [format "%.1f ps over its flops and SRAM pins (limit %.0f ps)" [expr {$high - $low}] $skew_limit(level)]
      lassign [spread $all] low high low_pin high_pin
      result [expr {$low >= $window_low && $high <= $window_high}] "block insertion delay" \
        [format "%.1f to %.1f ps over every flop and SRAM pin (window %.0f to %.0f ps)" $low $high $window_low $window_high]
      result [expr {$high - $low <= $skew_limit(block)}] "block skew" \
        [format "%.1f ps (limit %.0f ps)" [expr {$high - $low}] $skew_limit(block)]
      puts [format "FIGURE clock_latency_ps %.1f %.1f" $low $high]
      puts [format "FIGURE clock_skew_ps %.1f" [expr {$high - $low}]]
    }
  }
} else {
  puts "corner $check_corner, mode $check_mode: insertion delay and skew are judged at ss in func, only the clock slew here"
}

# Clock-path slew
# The tree is walked from each clock's source through buffers, inverters and clock gates. Every pin on the way,
# sinks included, is read. Each level judges its own tree, so the flat run leaves this out.
if {$level ne "flat"} {
  set channel [open $sdc]
  set sdc_text [read $channel]
  close $channel
  set slew_limit ""
  foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && ![string match *-data_path* $line]
        && [regexp {\s(\d+(?:\.\d+)?)\s} "$line " -> value]} {
      set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
    }
  }

  # OpenSTA gives no net for a port, so the walk starts from the port's net in the database.
  set visited [dict create]
  set pending {}
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL"} {
        lappend pending [get_nets -quiet -of_objects $source]
      } elseif {[$port getNet] ne "NULL"} {
        lappend pending [get_nets [[$port getNet] getName]]
      }
    }
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set pin_count 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in {"" NULL} || [dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        give_up "no slew at [get_full_name $pin]"
      }
      incr pin_count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew_limit ne "" && $slew > $slew_limit} {
        incr over
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pending [get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  if {!$pin_count} {
    give_up "no clock tree pins found"
  }
  if {$slew_limit eq ""} {
    puts [format "INFO %-22s worst %.1f ps over %d pins at %s (the SDC sets no limit)" "clock slew" $worst \
      $pin_count $worst_pin]
  } else {
    set passed [expr {$over == 0}]
    puts [format "%s %-22s worst %.1f ps over %d pins at %s, %d over (limit %s ps)" \
      [expr {$passed ? "PASS" : "FAIL"}] "clock slew" $worst $pin_count $worst_pin $over $slew_limit]
    if {!$passed} {
      incr failures
    }
  }
  puts [format "FIGURE clock_slew_%s_%s_ps %.1f" $check_corner $check_mode $worst]
}

if {$level eq "flat" && !$::flat_annotated} {
  puts "FAIL parasitics not read, so these figures are no sign-off result"
  incr failures
}
exit [expr {$failures ? 1 : 0}]
