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
