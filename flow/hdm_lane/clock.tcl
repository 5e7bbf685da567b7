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
# their flops on another below each gate, so gated flops came one to two buffer levels after free ones. Every flop
# sits four cells below lane_clk: a root buffer at the pin, a branch buffer for each quarter of the lane, a tap, and
# a clock gate or a free-branch buffer. The decoder gates each enable about 100 flops spread over the whole north
# half, so each gate is cloned, one copy for each compact group of flops, and placed in the middle of its group.
# Leaf groups are cut to a bounded load, and quarters and taps take equal counts of leaf drivers, so that the
# buffers of one level see about the same load. A buffer level costs 45 to 70 ps at SS, so the quarters hang from
# the root itself: a buffer at the lane's centre ahead of them balanced the quarters 12 ps better at placement but
# added 50 ps of insertion. The root stays at the pin because the top's trunk ends there.
set leaf_load 8.0
set tap_leaves 8
set root_master BUFx24_ASAP7_75t_R
set branch_master BUFx16f_ASAP7_75t_R
set tap_master BUFx12_ASAP7_75t_R
set gate_master ICGx5_ASAP7_75t_R
set free_master BUFx8_ASAP7_75t_R

# Input pins on a net, each as {iterm x y} at the centre of its cell
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lappend sinks [sink_of $iterm]
  }
  return $sinks
}

proc sink_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc extent {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Groups whose estimated load stays under limit (fF): 0.45 fF a flop clock pin and 0.2 fF for each um of width
# plus height, which is how the gates' delay followed their groups at placement. Each cut is across the longer side
# and halves the count.
proc split_load {sinks limit} {
  global dbu
  set count [llength $sinks]
  lassign [extent $sinks] width height
  if {$count < 2 || 0.45 * $count + 0.2 * ($width + $height) / $dbu <= $limit} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set cut [expr {$count / 2}]
  return [concat [split_load [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_load [lrange $sorted $cut end] $limit]]
}

# Exactly parts groups of equal count, each cut across the longer side
proc split_count {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set count [llength $sinks]
  lassign [extent $sinks] width height
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set first [expr {$parts / 2}]
  set cut [expr {int(round($count * $first / double($parts)))}]
  return [concat [split_count [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_count [lrange $sorted $cut end] [expr {$parts - $first}]]]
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

# Quarters of equal count, cut north-south and then east-west
proc quarter {sinks} {
  set sorted [lsort -integer -index 2 $sinks]
  set cut [expr {[llength $sorted] / 2}]
  set quarters {}
  foreach half [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
    set sorted [lsort -integer -index 1 $half]
    set cut [expr {[llength $sorted] / 2}]
    lappend quarters [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }
  return $quarters
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
  set groups [split_load [net_sinks $gated_net] $leaf_load]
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
foreach group [split_load $free $leaf_load] {
  add_clock_buffer clock_free_$free_count $free_master $root_net $group
  incr free_count
}

# Quarters, and taps over equal shares of each quarter's leaf drivers
set taps {}
set branches {}
foreach part [quarter [net_sinks $root_net]] {
  set part_taps {}
  foreach group [split_count $part [expr {max(1, int(round([llength $part] / double($tap_leaves))))}]] {
    lappend part_taps [sink_of [[add_clock_buffer clock_tap_[llength $taps] $tap_master $root_net $group] findITerm A]]
    lappend taps [lindex $part_taps end]
  }
  set branch [add_clock_buffer clock_branch_[llength $branches] $branch_master $root_net $part_taps]
  lappend branches [sink_of [$branch findITerm A]]
}
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root [add_clock_buffer clock_root $root_master $root_net $branches]
place_centre $root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2 * $dbu}]
puts "tree: [llength $gates] gates with $clone_count clones, $free_count free-branch buffers, [llength $taps] taps,\
  [llength $branches] branches, one root"

connect_supplies
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals by level, late at SS, from the clock pins of the flops back up to the root
proc tree_levels {} {
  set block [ord::get_db_block]
  set net [[[ord::get_db_block] findBTerm $::clock_port] getNet]
  set level 0
  set nets [list $net]
  while {[llength $nets]} {
    set low 1e9
    set high -1e9
    set next {}
    set count 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        incr count
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
          lappend next [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        }
      }
    }
    if {$count} {
      puts [format "tree level %d: %d inputs, late arrival %.1f to %.1f ps at SS" $level $count $low $high]
    }
    set nets $next
    incr level
  }
}
tree_levels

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
