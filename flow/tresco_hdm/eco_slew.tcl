# Top ECO, after the trim rounds: a repeater on each net whose far loads are within a margin of the slew limit at SS
# on the last round's extraction, the nets that it splits routed incrementally, and the database extracted again.
#
# The trim sessions repair slew on placement estimates under the extraction, and the resizer leaves a net whose
# wire alone makes the slew: in the tenth pass and again in the eleventh pass's fifth to eighth rounds, net22059
# (place22059, a BUFx6f_ASAP7_75t_L, 33 fF) reached _47751_/A2 and place22058/A at 321 ps at SS in the flow's
# extraction (337.1 ps in the tenth pass's sign-off) against the limit of 320, with 104 ps of wire delay to them,
# while each trim session's repair_design found the pins and inserted nothing. Here each such net gets one buffer
# half way from its driver to the centre of its slow loads, which then drives those loads alone. With no pin within
# the margin the session changes nothing and writes nothing.
source $::env(ROOT)/flow/tresco_hdm/setup.tcl
source $::env(ROOT)/flow/tresco_hdm/corner_timing.tcl
source $::env(ROOT)/flow/lib/route.tcl

set corner ss
set result 6_eco
set slew_margin 20
set repeater_master BUFx6f_ASAP7_75t_R

read_kit_liberty $macros $corner
open_stage $result
set ::clock_tree_built 1
read_spef $stage_dir/$result.spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_ocv_derates
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slow loads: data pins of standard cells within the margin of the cells' slew limit (the kit's default maximum
# transition of 320 ps, which sign-off's electrical check applies to each of them), with the test controls free as
# sign-off's shift mode has them. Macro and lane pins are left to their own limits.
set limit 320
unset_case_analysis [get_ports $held_inputs]
set slow [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $limit - $slew_margin} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  dict lappend slow [get_full_name $net] [list [get_full_name $pin] $slew $limit]
}
set_case_analysis 0 [get_ports $held_inputs]
puts "eco_slew: [dict size $slow] nets with loads within $slew_margin ps of their slew limit at SS"
if {[dict size $slow] == 0} {
  exit
}

set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set count 0
set moving {}
dict for {name loads} $slow {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    error "eco_slew: $name is no signal net of the layout"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco_slew: $name has no driver"
  }
  lassign [$driver getAvgXY] ok dx dy
  set sx 0
  set sy 0
  set pins {}
  foreach load $loads {
    lassign $load pin_name slew limit
    puts [format "eco_slew: %s %.1f ps (limit %.1f)" $pin_name $slew $limit]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco_slew: no pin $pin_name in the layout"
    }
    lassign [$iterm getAvgXY] ok lx ly
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
    lappend pins [get_pins $pin_name]
  }
  set n [llength $loads]
  set x [expr {($dx + $sx / $n) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / $n) / 2.0 / $dbu}]
  # insert_buffer appends a number to the names that it is given, and returns the instance
  set inserted [insert_buffer -buffer_cell $repeater_master -net $name -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_$count -net_name eco_slew_${count}_net]
  set buffer_name [get_full_name $inserted]
  set inst [$block findInst $buffer_name]
  if {$inst eq "NULL"} {
    error "eco_slew: the repeater on $name was not inserted"
  }
  $inst setPlacementStatus PLACED
  lappend moving [get_cells $buffer_name]
  puts [format "eco_slew: %s on %s at %.2f %.2f um, driving %d loads" $buffer_name $name $x $y $n]
  foreach changed [list $net [[$inst findITerm Y] getNet]] {
    set wire [$changed getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr count
}
set_placement_padding -instances $moving -left 2 -right 2
detailed_placement
set_placement_padding -instances $moving -left 0 -right 0
check_placement -verbose
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
connect_supplies
global_route -end_incremental

set_thread_count 14
detailed_route -output_drc [report_file ${result}_slew_drc.rpt] -droute_end_iter 30 -verbose 1
set left [detailed_route_num_drvs]
puts "eco_slew: $count repeaters, detailed route left $left violations"
if {$left > 0} {
  error "eco_slew: the route left $left violations"
}

# The database is written before extraction, which drops the router's patches.
save_stage $result
# One corner a session, as in the trim sessions: the extraction is the same at every corner.
extract_corners $kit_dir/rcx_patterns.rules $stage_dir/$result.spef [list $corner]
report_corner_timing ${result}_slew $corner
