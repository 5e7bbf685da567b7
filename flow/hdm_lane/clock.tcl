# Decode lane clock tree and post-tree repair
source $::env(ROOT)/flow/hdm_lane/setup.tcl
set_thread_count $::env(FLOW_THREADS)

read_kit_liberty
open_stage 3_place
read_sdc $func_sdc
set_kit_dont_use
set_kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Tree
# The lane's tree is built here rather than by the tree builder, which put the 60 gates on a tree of their own and
# their flops on another below each gate, so gated flops came one to two buffer levels after free ones (218 to
# 339 ps at SS). Here every flop sits three cells below lane_clk: a root buffer at the pin, a tap buffer, and a
# clock gate or a free-branch buffer. The decoder gates each enable about 100 flops spread over the whole north
# half, so each gate is cloned, one copy for each compact group of flops, and placed in the middle of its group.
# The root stays at the pin because the top's trunk ends there.
set leaf_limit 20
set leaf_span 40.0
set tap_limit 20
set root_master BUFx24_ASAP7_75t_R
set tap_master BUFx12_ASAP7_75t_R
set gate_master ICGx5_ASAP7_75t_R
set free_master BUFx4_ASAP7_75t_R

# Input pins on a net, each as {iterm x y} at the centre of its cell
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}

# Groups of at most limit sinks and at most span (dbu, width plus height), each cut across its longer side
proc split_sinks {sinks limit {span 0}} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {int(ceil($count / double($limit)))}]
  if {$span > 0 && $count > 1 && $width + $height > $span && $parts < 2} {
    set parts 2
  }
  if {$parts <= 1} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set cut [expr {int(round($count * ($parts / 2) / double($parts)))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $cut end] $limit $span]]
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Cell centred on x y, kept inside the core; detailed placement legalizes it later
proc place_centre {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set left [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set bottom [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Buffer at the centre of the sinks that it takes over from input_net. Its net must not take the buffer's name,
# because a SPEF node such as clock_root:12 is then read as a pin of the cell and the net loses its parasitics.
proc add_clock_buffer {name master_name input_net sinks} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  move_sinks $sinks $output_net
  place_centre $inst {*}[centroid $sinks]
  return $inst
}

# Copy of a clock gate on the same clock, enable and test enable, for the given sinks
proc clone_clock_gate {gate name sinks} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set output_net [odb::dbNet_create $block ${name}_gclk]
  $output_net setSigType CLOCK
  [$clone findITerm GCLK] connect $output_net
  move_sinks $sinks $output_net
  place_centre $clone {*}[centroid $sinks]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {round($leaf_span * $dbu)}]
set root_net [[$block findBTerm $clock_port] getNet]

# Gates, cloned per group of flops
set gates {}
set free {}
foreach sink [net_sinks $root_net] {
  set inst [[lindex $sink 0] getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free $sink
  }
}
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [split_sinks [net_sinks $gated_net] $leaf_limit $span]
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  place_centre $gate {*}[centroid [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    clone_clock_gate $gate [$gate getName]_clone$index $group
    incr clone_count
  }
}

# Free flops, one buffer a group in place of a gate
set free_count 0
foreach group [split_sinks $free $leaf_limit $span] {
  add_clock_buffer clock_free_$free_count $free_master $root_net $group
  incr free_count
}

# Taps and root
set tap_count 0
foreach group [split_sinks [net_sinks $root_net] $tap_limit] {
  add_clock_buffer clock_tap_$tap_count $tap_master $root_net $group
  incr tap_count
}
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root [add_clock_buffer clock_root $root_master $root_net [net_sinks $root_net]]
place_centre $root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2 * $dbu}]
puts "tree: [llength $gates] gates with $clone_count clones, $free_count free-branch buffers, $tap_count taps, one root"

connect_supplies
detailed_placement
set_propagated_clock [all_clocks]

# Balance
# The taps near the pin see the root's wire as a short stub, so their flops come 50 to 60 ps before those of the
# northern taps. A tap is made one size smaller when all its flops arrive more than 40 ps before the latest, or when
# its earliest flop is more than 46 ps before the latest and it holds no flop within 15 ps of it. A tap holding a
# flop within 10 ps of the latest is made one size larger. These are late arrivals with the SDC's derates, while
# the clock report takes skew from early to late arrival, which spreads them by another 10 to 20 ps. Rounds go on until none changes, and
# parasitics are estimated again after each, because a resized cell loses them on its nets. Gates are not resized,
# since a smaller gate is faster at these loads.
proc arrivals_below {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set early 1e9
  set late -1e9
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp {^(ICG|BUF)} [[$load getMaster] getName]]} {
      lassign [arrivals_below $load] low high
    } else {
      set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      set low [get_property $pin arrival_max_rise]
      set high $low
    }
    set early [expr {min($early, $low)}]
    set late [expr {max($late, $high)}]
  }
  return [list $early $late]
}

proc latest_flop {} {
  set latest -1e9
  foreach pin [all_registers -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set tap_sizes {BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
set taps {}
for {set index 0} {$index < $tap_count} {incr index} {
  lappend taps [$block findInst clock_tap_$index]
}
estimate_parasitics -placement
for {set round 0} {$round < 10} {incr round} {
  set latest [latest_flop]
  set steps {}
  foreach tap $taps {
    lassign [arrivals_below $tap] early late
    if {$late < $latest - 40 || ($early < $latest - 46 && $late < $latest - 15)} {
      lappend steps $tap -1
    } elseif {$late > $latest - 10} {
      lappend steps $tap 1
    }
  }
  set changed 0
  foreach {tap step} $steps {
    set index [lsearch -exact $tap_sizes [regsub {_ASAP7_75t_R$} [[$tap getMaster] getName] ""]]
    set next [expr {$index + $step}]
    if {$index >= 0 && $next >= 0 && $next < [llength $tap_sizes]} {
      $tap swapMaster [[ord::get_db] findMaster [lindex $tap_sizes $next]_ASAP7_75t_R]
      incr changed
    }
  }
  estimate_parasitics -placement
  puts [format "balance round %d: %d taps resized, latest flop %.1f ps" $round $changed [latest_flop]]
  if {!$changed} {
    break
  }
}
detailed_placement

# Port budgets move to the mean arrival once the tree exists
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks lane_clk -scenes ss > [report_file 4_clock_latency.rpt]
report_clock_skew -setup -scenes ss >> [report_file 4_clock_latency.rpt]

# Port buffers
# Every port that switches gets a buffer of its own between it and the logic, so that the top sees one known pin
# load and drive. Placement left 55 ports on bare logic.
proc buffer_port {bterm index} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_buffer_$index]
  set inner_net [odb::dbNet_create $block port_buffer_${index}_net]
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm getIoType] eq "OUTPUT"} {
      $iterm disconnect
      $iterm connect $inner_net
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner_net
  } else {
    [$inst findITerm A] connect $inner_net
    [$inst findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  place_centre $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] eq $clock_port || [$net isSpecial] || [llength [$net getITerms]] == 0} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    buffer_port $bterm $port_count
    incr port_count
  }
}
puts "ports: $port_count buffers added"
estimate_parasitics -placement

# Repair
# Hold is repaired 10 ps beyond the SDC's uncertainty, because the lane's hold reads 4 to 6 ps worse in flat timing
# of the whole block than here. The resizer leaves nets under case analysis alone, so test_mode, which now also
# reaches every gate clone, and scan_en are freed while it buffers them. Their placement estimate read 265 ps of
# slew at the gates' SE pins where extraction gave 570 against the 320 ps limit, so fanout is capped for repair.
unset_case_analysis [get_ports [list $scan_enable_port $test_enable_port]]
set_max_fanout 24 [current_design]
repair_design
set_case_analysis 0 [get_ports [list $scan_enable_port $test_enable_port]]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
connect_supplies
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_clock
report_design_area
check_flow_rules

save_stage 4_clock
