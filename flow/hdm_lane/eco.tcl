# Decode lane ECO round on the routed database and its extracted parasitics
source $::env(ROOT)/flow/hdm_lane/setup.tcl
source $::env(ROOT)/flow/lib/route.tcl
set_thread_count $::env(FLOW_THREADS)

read_kit_liberty
open_stage 5_route
set clock_tree_built 1
foreach corner $kit_corners {
  read_spef -corner $corner $stage_dir/5_route.spef
}

# The constraints time the ports from the register clock pin nearest the mean clock arrival, chosen when they are
# read. Read before the parasitics, they chose it on clock wires of no length: on the first ECO that pin stood
# 18 ps after the mean at FF, and the flow read 12.0 ps of hold at dec_wr_data[47] where sign-off read -6.2 ps.
# They are therefore read once the parasitics are in.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set chosen [array names ::clock_arrival::chosen lane_clk,*]
if {[llength $chosen] != 1} {
  error "the constraints chose [llength $chosen] reference pins for lane_clk"
}
set reference_pin $::clock_arrival::chosen([lindex $chosen 0])
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value [get_property $pin arrival_min_rise]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    set sum [expr {$sum + $value}]
    incr count
  }
}
puts [format "eco: reference pin %s at %.1f ps at FF, register clock pins %.1f ps on average" \
  [get_full_name $reference_pin] [get_property $reference_pin arrival_min_rise] [expr {$sum / max($count, 1)}]]
set_kit_dont_use
set_kit_rc
set block [ord::get_db_block]

# ECO round on extracted parasitics
# The first routed lane came out at 0.3 ps of hold at FF on extracted parasitics (decoder base and limit registers
# into the target registers), against 22 ps at global route, and five scan-link pins at 352 ps of slew against the
# 320 ps limit. Flat timing reads hold inside a lane 4 to 6 ps worse than the lane alone. Both are repaired here on
# the extracted parasitics: hold to 25 ps, and slew with a fifth in hand. Cells that exist stay where they are, and
# only the nets whose pins change are rerouted. The repair times its new buffers' nets without wires, and a margin
# of 12 ps left 1.4 ps in the flow and 3.3 ps in sign-off, so the margin allows about 10 ps for that.
proc net_signatures_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
  }
  return [lsort $pins]
}
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    dict set signatures [$net getName] [net_signatures_of $net]
  }
  return $signatures
}
set before [net_signatures $block]
set unchanged {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
set_ocv_derates
global_route -start_incremental
# The resizer leaves nets under case analysis alone, so scan_en and test_mode are freed while slew is repaired. The
# test enable reaches every gate clone, and sign-off read up to 338 ps at their SE pins against the 320 ps limit.
unset_case_analysis [get_ports [list $scan_enable_port $test_enable_port]]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports [list $scan_enable_port $test_enable_port]]
repair_timing -hold -hold_margin 25
# A cell that the repair resized grew where it stood, so it is freed to move off its neighbours.
foreach inst $unchanged {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signatures_of $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
connect_supplies
global_route -end_incremental
# The router can stop at once on a pin with no access point (DRT-1231). It then routes again with every signal
# wire taken off and the global routes kept.
if {[catch {detailed_route -output_drc [report_file 6_eco_drc.rpt] -droute_end_iter 40 -verbose 1} message]} {
  puts "eco: detailed route stopped ($message); every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc [report_file 6_eco_drc.rpt] -droute_end_iter 40 -verbose 1
}
set violations [detailed_route_num_drvs]
puts "ECO ROUTE violations $violations"
# The database is written before extraction, which drops the router's patches. Violations that this session's
# route could not clear are routed in a session of their own (flow/hdm_lane/eco_route.tcl), which extracts.
save_stage 6_eco
if {$violations > 0} {
  exit
}
extract_corners $kit_dir/rcx_patterns.rules $stage_dir/6_eco.spef $kit_corners
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_stage_timing 6_eco
