# Input slew limit of the lane's timing views, written by flow/hdm_lane/views.tcl and by the hand-off views
# (scripts/handoff.tcl)
#
# The view's input constraints are single values, taken at the ideal input slew of a port without a driver, while
# the lane was signed off with a BUFx4 on every input. Each input pin therefore carries the slew up to which those
# values hold, so that the top repairs its nets to the lane and sign-off checks them: at 60 ps a port buffer
# (BUFx2_ASAP7_75t_R at 12 fF, SS) is 12 ps slower than at 20 ps, within the lane's own setup margin (+21.4 ps at
# SS). The tenth pass's top delivered up to 484 ps at these pins (u_lane1/scan_in[0]) and 416 ps at
# u_lane0/trk_wr_valid, where flat timing read -88.5 ps that the top, timed on the view, did not see.
set lane_input_slew_limit 60
proc limit_input_slews {lib limit} {
  set channel [open $lib r]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set pin {}
  set count 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ne "" && $pin ni {VDD VSS}} {
      lappend out "${indent}max_transition : $limit;"
      incr count
    }
    if {[regexp {^\s*(bus|timing)\(} $line]} {
      set pin {}
    }
  }
  if {$count == 0} {
    error "views: no input pin in $lib"
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "views: $count input pins of $lib limited to $limit ps of slew"
}

# Input budgets of the lane's timing views, written by flow/hdm_lane/views.tcl (the flow's views, which the top's
# flow and its sign-off read; the hand-off views keep the lane's own arcs)
#
# The lane is closed against a budget at each input: the top delivers it by 350 ps after the mean clock arrival at
# the lane's registers (constraints/hdm_lane/func.sdc). The view's own setup values come from the lane's internal
# paths, which are short behind most inputs (in_hdr[14]: -82.3 ps at SS), so the top, timed on them, let inputs
# arrive up to 265 ps after their budget (eleventh pass, flat: 146 of 1,336 lane ports, the far lanes' in_hdr from
# the ingress registers at the west edge), where the lane's own sign-off no longer holds. Each input's setup value
# is therefore raised to what the budget leaves: the period, less the top's setup uncertainty on the lane clocks
# (30 ps, constraints/tresco_hdm/func.sdc), the 350 ps, and the mean clock arrival at the lane's registers from its
# clock pin in the view's own session (late, with the lane's derates). The top's capture path to the lane clock pin
# is derated early in its timing, which the flat check does not take, so the view asks about 15 ps more than the
# budget does. Hold values are left as written: early arrivals are inside their budget (eleventh pass, flat, FF).
set lane_input_budget 350.0
set lane_top_setup_uncertainty 30.0
proc budget_input_setups {lib period mean_arrival} {
  global lane_input_budget lane_top_setup_uncertainty
  set floor [expr {$period - $lane_top_setup_uncertainty - $lane_input_budget - $mean_arrival}]
  set channel [open $lib r]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set in_setup 0
  set pins [dict create]
  set raised 0
  set values 0
  set pin {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set in_setup 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set in_setup 0
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      set in_setup [expr {$type eq "setup_rising"}]
    } elseif {$in_setup && [regexp {^(\s*values\()(.*)(\);\s*)$} $line -> head body tail]} {
      # Scalar or table values: each number under the floor is raised to it, the others stay as written
      set result ""
      set start 0
      foreach match [regexp -all -indices -inline -- {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} $body] {
        lassign $match first last
        set number [string range $body $first $last]
        append result [string range $body $start [expr {$first - 1}]]
        if {$number < $floor} {
          append result [format %.5f $floor]
          incr raised
        } else {
          append result $number
        }
        incr values
        set start [expr {$last + 1}]
      }
      append result [string range $body $start end]
      set line "$head$result$tail"
      dict set pins $pin 1
    }
    lappend out $line
  }
  if {$values == 0} {
    error "views: no setup value on any input of $lib"
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts [format "views: setup floor %.1f ps (period %.1f, mean register clock arrival %.1f ps) on %d inputs of %s,\
    %d of %d values raised" $floor $period $mean_arrival [dict size $pins] $lib $raised $values]
}
