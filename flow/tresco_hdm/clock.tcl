# Top clock tree: core_clk trunks, H branch to the lane gates, regional gates at their taps, register trees below
source $::env(ROOT)/flow/tresco_hdm/setup.tcl

# The tree is built and balanced with the slow corner alone. With both corners loaded, the lane clocks, which are
# generated at the lane gates, took a latency that mixed the corners: the first tree read its lane clock pins at
# 321 ps in this way and 294 to 308 ps at SS alone. Repair against the built tree, at both corners, follows in
# clock_repair.tcl, a session of its own.
read_kit_liberty $macros ss
open_stage 3_place
read_sdc $func_sdc
set_kit_dont_use
set_kit_rc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Insertion targets at SS, in ps
# The leaf target sits high in the window, because the taps at the east edge's far corners are about 470 um of
# wire from the clock pin and come out near its top whatever the chain. The nearer taps are held back to them.
# The second pass aimed at 580 ps and its routed leaves came out 546 to 617 ps under the plain taps (flat, flow
# extraction), the east side 30 to 90 ps later than estimated. The third aimed at 570 and read 485.7 to 705.0 ps on
# sign-off's parasitics. With the far taps on the region trunk, the fourth aims at 550.
set leaf_target 550.0

# The lane's own tree takes about 235 ps on average at SS without derates (the rebuilt lane read 197.3 to 258.4 ps on
# sign-off's parasitics; flat timing of the third pass read its older tree about 15 ps later than the lane alone), so
# its clock pins are set that much ahead of the leaf target.
set lane_pin_target 315.0

# SRAM clock pins take the registers' target. The macros need 50 ps of hold at their inputs, which the hold repair
# gives them. Up to the seventeenth pass they were set 25 ps ahead; with the early derate on the SRAM clock and the
# late one on the launch, the clock of the north write buffer's bank 0 then arrived 78.6 ps before the row header
# register's, and that pass's setup at SS stopped at -68.9 ps on the bank's address, while no read path out of its
# SRAMs that was read had less than 425 ps of setup slack (runs/top_seventeenth_pass.rst). At 40 ps ahead,
# sign-off's parasitics put the seventh pass's earliest SRAM pin at 474.6 ps, under the window.
set sram_target 550.0

# Trunks, branch repeaters and the register trees use LVT buffers. With RVT ones, 100 of the 145 branches came out
# over 562 ps at their shortest chain (median 577.4 ps against the 550 ps target) and could not be balanced; the
# scratch tree of the sixth pass with LVT buffers read every chain's leaves at 495.6 to 581.1 ps (median 549.8) and
# the register and SRAM pins at 472.0 to 591.4 ps, skew 119.5 ps, where RVT read 460.1 to 675.6 ps, skew 215.6 ps
# (placement estimates at SS, scripts/clock_report.tcl). The delay buffers stay RVT.
set trunk_master BUFx12f_ASAP7_75t_L
set gate_master ICGx4_ASAP7_75t_R
set cluster_size 150

# SRAM clock pins per tap. With four, one gate copy drove three pins at 331 ps of slew against the 320 ps limit.
set srams_per_tap 2

set lane_gates {}
foreach lane {0 1 2 3} {
  lappend lane_gates [$block findInst u_lane_gate$lane.u_icg]
}
set regional_gates {}
foreach name {ingress north south core control} {
  lappend regional_gates [$block findInst u_${name}_gate.u_icg]
}
set clock_net [[$block findBTerm $clock_port] getNet]
set cfg_net [[$block findBTerm cfg_clk] getNet]

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# A macro's place is that of its pin, a cell's its own middle
proc load_point {load} {
  if {[[[$load getInst] getMaster] isBlock]} {
    lassign [$load getAvgXY] found x y
    return [list [expr {int($x)}] [expr {int($y)}]]
  }
  return [location [$load getInst]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Nearest point on a row, so that a buffer set on a path over a macro or a lane lands where it can be placed
proc row_point {x y} {
  global block
  set best_distance -1
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y]
    }
  }
  return $best
}

proc new_buffer {name master x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lassign [row_point $x $y] x y
  $inst setLocation [expr {int(round($x))}] [expr {int(round($y))}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets end in _net, so that no net shares a name with an instance: the SPEF reader takes "name:n" for a pin of
# an instance of that name, and left such nets without parasitics (STA-1652).
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

# Chains
# A chain is a row of buffers from a source net to a set of loads along a path. Repeaters stand every 60 um of the
# path, the last at its end, and any further buffers are the planned delay, stacked at the end. The balancing below
# changes that delay a buffer at a time, which keeps each step near one buffer's delay. The delay buffers drive only
# the next cell, so they are small: in the third pass they were BUFx12f, and their stacks at the east taps were part
# of the 2.7% drop there.
set chains [dict create]
set repeater_distance 60.0
set delay_master BUFx4_ASAP7_75t_R

proc path_length {path} {
  set total 0.0
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  return $total
}

# A branch chain also starts with a lead buffer near its node, so that the node drives short stubs only. The leads
# stand 12 to 54 um out along their paths, not at the node: in the third pass about a hundred of them stood at the
# H centre with the nodes, which was the worst point of the IR drop (3.49%).
proc repeater_count {path {lead 0}} {
  global dbu repeater_distance
  set length [expr {[path_length $path] / $dbu}]
  return [expr {$length < 20.0 ? 0 : int(ceil($length / $repeater_distance)) + ($lead > 0)}]
}

proc build_chain {name source loads count path master {lead 0}} {
  global chains dbu delay_master
  foreach load $loads {
    $load disconnect
  }
  set net $source
  set repeaters [repeater_count $path $lead]
  set count [expr {max($count, $repeaters)}]
  set length [path_length $path]
  set start [expr {$lead > 0 && $length > 0 ? min(0.5, $lead * $dbu / $length) : 0.0}]
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set cell $master
    if {$index >= $repeaters} {
      set fraction 1.0
      set cell $delay_master
    } elseif {$lead > 0} {
      set fraction [expr {$repeaters == 1 ? 1.0 : $start + (1.0 - $start) * $index / ($repeaters - 1)}]
    } else {
      set fraction [expr {double($index + 1) / $repeaters}]
    }
    lassign [path_point $path $fraction] x y
    set buffer [new_buffer ${name}_$index $cell $x $y]
    [$buffer findITerm A] connect $net
    set net [new_net ${name}_$index]
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
  }
  foreach load $loads {
    $load connect $net
  }
  dict set chains $name [dict create source $source loads $loads path $path master $master buffers $buffers \
    lead $lead]
}

proc resize_chain {name count} {
  global chains block
  set chain [dict get $chains $name]
  foreach buffer [dict get $chain buffers] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  build_chain $name [dict get $chain source] [dict get $chain loads] $count [dict get $chain path] \
    [dict get $chain master] [dict get $chain lead]
}

proc chain_length {name} {
  global chains
  return [llength [dict get [dict get $chains $name] buffers]]
}

proc chain_minimum {name} {
  global chains
  set chain [dict get $chains $name]
  return [repeater_count [dict get $chain path] [dict get $chain lead]]
}

# Point at a fraction of a path of straight segments
proc path_point {path fraction} {
  set total [path_length $path]
  set left [expr {$fraction * $total}]
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    if {$left <= $length || $length == 0} {
      set part [expr {$length == 0 ? 0.0 : $left / $length}]
      return [list [expr {[lindex $start 0] + $part * ([lindex $end 0] - [lindex $start 0])}] \
        [expr {[lindex $start 1] + $part * ([lindex $end 1] - [lindex $start 1])}]]
    }
    set left [expr {$left - $length}]
  }
  return [lindex $path end]
}

# SRAM clock pins off the macro tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops around them.
# Hung afterwards on the nearest register leaf, a pin at the band's outer edge was 100 um of wire away and came
# 220 ps late. Their pins are therefore taken off here and grouped by place below, each group with a copy of its
# region's gate, or a tap buffer, beside it.
set sram_masters [list $data_master $check_master $queue_master]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Clusters by place, k-means seeded along x
proc cluster_registers {loads count} {
  set points {}
  foreach load $loads {
    lappend points [concat [load_point $load] [list $load]]
  }
  set points [lsort -integer -index 0 $points]
  set centres {}
  for {set cluster 0} {$cluster < $count} {incr cluster} {
    set item [lindex $points [expr {int(($cluster + 0.5) * [llength $points] / $count)}]]
    lappend centres [lrange $item 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [dict create]
    foreach item $points {
      lassign $item x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      dict lappend members $best $item
    }
    set centres {}
    set clusters {}
    dict for {index items} $members {
      set sum_x 0
      set sum_y 0
      foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set centre [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
      lappend centres $centre
      lappend clusters [list $centre [lmap item $items {lindex $item 2}]]
    }
  }
  return $clusters
}

# Taps
# The registers of a regional gate spread over much of the die, so one gate at the middle of its region left its
# farthest registers 500 ps behind its output. Each regional gate is therefore copied once for each cluster of
# about 150 of its registers, and once for each group of the gates that synthesis put behind it. Every copy shares
# the enable and test enable of the original, which serves the first cluster. SRAM clock pins are grouped two or
# to a copy in the same way. The free-running registers and queue SRAMs on
# core_clk itself (credit loop, free lists, queue pointers, synchronizers) are clustered the same way behind tap
# buffers. Until the trunk is built, every tap hangs on core_clk, so that the tree builder sees the clock.
# A cluster wider than 100 um, or so, is split in two until none is, because its tree would be slow.
proc split_wide {clusters} {
  global dbu
  set result {}
  set pending $clusters
  while {[llength $pending]} {
    set cluster [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set members [lindex $cluster 1]
    set xs {}
    set ys {}
    foreach load $members {
      lassign [location [$load getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set count [llength $members]
    set low [expr {int($count * 0.05)}]
    set high [expr {int($count * 0.95)}]
    set width [expr {([lindex $xs $high] - [lindex $xs $low] + [lindex $ys $high] - [lindex $ys $low]) / double($dbu)}]
    set halves {}
    if {$width > 100.0 && $count > 20} {
      set halves [cluster_registers $members 2]
    }
    if {[llength $halves] == 2} {
      lappend pending {*}$halves
    } else {
      lappend result $cluster
    }
  }
  return $result
}

# A register far from the middle of its cluster goes to the nearest cluster within tap_reach of it, or gets a cluster
# of its own. split_wide reads a cluster's width between its 5th and 95th percentiles, so a lone register far from
# the rest stays in: in the fourteenth pass link_ready, a port register at 2.4, 5.9 um, fell in a cluster of 23
# free-running registers around 207.6, 66.8 um. The tree builder reached it by a clone of the tap buffer, which it
# hung on the tap's input, core_clk, before the trunk was built, and there it stayed: its clock came at 172.3 ps,
# and its D missed setup by 225.7 ps after the clock stage.
set tap_reach [expr {100 * $dbu}]
proc gather_outliers {clusters} {
  global tap_reach
  set kept {}
  set outliers {}
  foreach cluster $clusters {
    lassign $cluster centre members
    set near {}
    foreach load $members {
      lassign [location [$load getInst]] x y
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) > $tap_reach} {
        lappend outliers $load
      } else {
        lappend near $load
      }
    }
    if {[llength $near]} {
      lappend kept [list $centre $near]
    }
  }
  foreach load $outliers {
    lassign [location [$load getInst]] x y
    set best -1
    set best_distance -1
    set index 0
    foreach cluster $kept {
      lassign [lindex $cluster 0] centre_x centre_y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance <= $tap_reach && ($best_distance < 0 || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      lappend kept [list [list $x $y] [list $load]]
    } else {
      lset kept $best 1 [concat [lindex $kept $best 1] [list $load]]
    }
  }
  # Each cluster's middle again, from the members it kept
  set result {}
  foreach cluster $kept {
    set members [lindex $cluster 1]
    set sum_x 0
    set sum_y 0
    foreach load $members {
      lassign [location [$load getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend result [list [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] $members]
  }
  return $result
}

set taps {}
set sram_taps {}
foreach source [concat [list $clock_net] $regional_gates] {
  if {$source eq $clock_net} {
    set net $clock_net
  } else {
    set net [[$source findITerm GCLK] getNet]
  }
  set registers {}
  set gates {}
  foreach load [clock_loads $net] {
    set inst [$load getInst]
    if {$inst in $lane_gates || $inst in $regional_gates} {
      continue
    }
    if {[is_gate $inst]} {
      lappend gates $load
    } else {
      lappend registers $load
    }
  }
  set groups {}
  if {[llength $registers]} {
    set count [expr {max(1, round([llength $registers] / double($cluster_size)))}]
    set groups [gather_outliers [split_wide [cluster_registers $registers $count]]]
  }
  set srams {}
  foreach {iterm sram_net} $sram_clock_pins {
    if {$sram_net eq $net} {
      lappend srams $iterm
    }
  }
  if {[llength $srams]} {
    set sram_groups [cluster_registers $srams [expr {int(ceil([llength $srams] / double($srams_per_tap)))}]]
    set first_sram_group [llength $groups]
    lappend groups {*}$sram_groups
  } else {
    set first_sram_group [llength $groups]
  }

  set index 0
  foreach group $groups {
    lassign $group centre members
    if {$source eq $clock_net} {
      set tap [new_buffer clock_free_tap$index $trunk_master {*}$centre]
      set tap_net [new_net clock_free_tap$index]
      [$tap findITerm Y] connect $tap_net
      [$tap findITerm A] connect $clock_net
      set input [$tap findITerm A]
    } elseif {$index == 0} {
      set tap $source
      $tap swapMaster [$db findMaster $gate_master]
      $tap setLocation {*}[row_point {*}$centre]
      set tap_net $net
      set input [$tap findITerm CLK]
    } else {
      set tap [odb::dbInst_create $block [$db findMaster $gate_master] [$source getName]_$index]
      $tap setLocation {*}[row_point {*}$centre]
      $tap setPlacementStatus PLACED
      foreach pin {ENA SE} {
        [$tap findITerm $pin] connect [[$source findITerm $pin] getNet]
      }
      set tap_net [new_net [$net getName]_$index]
      [$tap findITerm GCLK] connect $tap_net
      set input [$tap findITerm CLK]
    }
    foreach load $members {
      if {[$load getNet] ne $tap_net} {
        $load disconnect
        $load connect $tap_net
      }
    }
    if {$input ne [$tap findITerm CLK] || $tap ne $source} {
      $input disconnect
      $input connect $clock_net
    }
    lappend taps $input
    if {$index >= $first_sram_group} {
      lappend sram_taps $input
    }
    puts [format "tap %s: %d loads around %.1f %.1f" [$tap getName] [llength $members] \
      [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
    incr index
  }

  # Gates behind the regional gate
  # Synthesis put clock gates of its own behind some regional gates, up to 396 registers on one ICGx1. In the second
  # pass a regional copy fed six of them at 270 ps of slew, and their leaves came 150 to 200 ps after the others
  # (745 ps against about 580, flat, routed). Each such gate is now copied once for each cluster of its registers,
  # like the regional gates, and each copy gets a regional copy of its own right beside it, which the copy alone
  # loads. The pair is a tap with its own branch.
  if {$source eq $clock_net} {
    continue
  }
  foreach gate_load $gates {
    set nested [$gate_load getInst]
    set nested_net [[$nested findITerm GCLK] getNet]
    set nested_registers [clock_loads $nested_net]
    set count [expr {max(1, round([llength $nested_registers] / double($cluster_size)))}]
    set nested_groups [gather_outliers [split_wide [cluster_registers $nested_registers $count]]]
    set nested_index 0
    set nested_net_name [$nested_net getName]
    foreach group $nested_groups {
      lassign $group centre members
      lassign [row_point {*}$centre] x y
      if {$nested_index == 0} {
        set copy $nested
        $copy swapMaster [$db findMaster $gate_master]
        $copy setLocation $x $y
        set copy_net $nested_net
      } else {
        set copy [odb::dbInst_create $block [$db findMaster $gate_master] [$nested getName]_$nested_index]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$nested findITerm $pin] getNet]
        }
        set copy_net [new_net ${nested_net_name}_$nested_index]
        [$copy findITerm GCLK] connect $copy_net
        foreach load $members {
          $load disconnect
          $load connect $copy_net
        }
      }
      # A regional gate that feeds only gates serves as the first pair's regional copy
      if {$index == 0} {
        set region_copy $source
        $region_copy swapMaster [$db findMaster $gate_master]
        $region_copy setLocation $x $y
        set pair_net $net
      } else {
        set region_copy [odb::dbInst_create $block [$db findMaster $gate_master] [$source getName]_$index]
        $region_copy setLocation $x $y
        $region_copy setPlacementStatus PLACED
        foreach pin {ENA SE} {
          [$region_copy findITerm $pin] connect [[$source findITerm $pin] getNet]
        }
        set pair_net [new_net [$net getName]_$index]
        [$region_copy findITerm GCLK] connect $pair_net
        [$region_copy findITerm CLK] connect $clock_net
      }
      set clock_input [$copy findITerm CLK]
      $clock_input disconnect
      $clock_input connect $pair_net
      lappend taps [$region_copy findITerm CLK]
      puts [format "tap %s: gate %s with %d registers around %.1f %.1f" [$region_copy getName] [$copy getName] \
        [llength $members] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr nested_index
      incr index
    }
  }
}
foreach load [clock_loads $clock_net] {
  if {[is_gate [$load getInst]] && [$load getInst] ni $lane_gates && $load ni $taps} {
    lappend taps $load
  }
}

source $::env(ROOT)/flow/tresco_hdm/copies.tcl

# The copies of one group stand on one point until legalized, and the tree builder kept one clock sink of each such
# stack and left the others unconnected (197 copied registers in the fourth pass), so they are legalized first.
detailed_placement

# The chains are stitched again leaf by leaf with the register copies on them, once the copies stand on their leaves
# and places, and each copy's chain link leaves it through a buffer of its own (copies.tcl).
restitch_by_leaf $stage_dir/scan_chains_placed.txt $stage_dir/scan_chains.txt $register_copy_chains
buffer_copy_chain_links [concat [dict keys $register_copy_chains] $replaced_copies]
detailed_placement

# Register trees
# Only the nets that drive registers get a tree. The trunks, the H branch, the chains and the gates' own clock
# inputs are built by this script. A tap that feeds gates or SRAM clock pins gets no tree, since those sit close
# together and take its output directly.
set tree_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && $inst ni $lane_gates} {
    set net [[$inst findITerm GCLK] getNet]
  } elseif {[string match clock_free_tap* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
  } else {
    continue
  }
  set feeds_gates 0
  foreach load [clock_loads $net] {
    if {[is_gate [$load getInst]] || [[[$load getInst] getMaster] isBlock]} {
      set feeds_gates 1
    }
  }
  if {!$feeds_gates} {
    lappend tree_nets $net
  }
}
lappend tree_nets $cfg_net
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
puts "clock: register trees on [llength $tree_names] nets"
clock_tree_synthesis -clk_nets [join $tree_names " "] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -apply_ndr none

# Trunk and H branch
# core_clk enters at the middle of the south edge. The lane trunk runs north to the H centre in the result channel,
# in line with the middle lane channel, with as many buffers as put the lane clock pins on their target. The H splits
# 57.2 um each way and then 28.6 um to the four lane gates, which place.tcl put below each lane's clock pin.
lassign [location [lindex $lane_gates 0]] gate_x gate_y
set lane_xs {}
foreach gate $lane_gates {
  lappend lane_xs [lindex [location $gate] 0]
}
set centre_x [expr {([lindex $lane_xs 0] + [lindex $lane_xs 3] + [lindex $lane_xs 1] + [lindex $lane_xs 2]) / 4}]
set clock_box [[$block findBTerm $clock_port] getBBox]
set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set centre_y $gate_y
set north_y [expr {[[[$block findInst u_lane0] getBBox] yMax] + round(4.32 * $dbu)}]

set centre [new_buffer clock_h_centre $trunk_master $centre_x $centre_y]
set centre_net [new_net clock_h_centre]
[$centre findITerm Y] connect $centre_net
foreach side {west east} sign {-1 1} pair {{0 1} {2 3}} {
  set arm [new_buffer clock_h_$side $trunk_master [expr {$centre_x + $sign * round(57.2 * $dbu)}] $centre_y]
  [$arm findITerm A] connect $centre_net
  set arm_net [new_net clock_h_$side]
  [$arm findITerm Y] connect $arm_net
  foreach lane $pair {
    set pin [[lindex $lane_gates $lane] findITerm CLK]
    $pin disconnect
    $pin connect $arm_net
  }
}

# Region trunk and its nodes
# The taps need the clock well before the lane gates do, since each of them has its gate and a register tree still
# to come, so they get a trunk of their own beside the lane trunk, with as few buffers as its length needs. At the
# H centre it splits into four nodes, for the taps to the west, east, south and north. A node of its own out in its
# region cost the far taps three more buffers, about 100 ps, and the taps on the east edge are the farthest from
# the clock pin.
# The node buffers stand apart, in the channel south of the lane row: the fourth pass stacked the region node and its
# nineteen side nodes, each a BUFx12f driving up to ten branches, within 2 um of the H centre, and the third pass
# read its worst IR drop there (3.45% on VDD with the bump array of this pass). West and east nodes stand in a row
# along their branches' first leg, 5 um apart; north and south nodes in two columns below the centre.
set node_spacing [expr {5.0 * $dbu}]
proc node_point {side index} {
  global centre_x centre_y node_spacing dbu
  set step [expr {round($node_spacing * ($index + 1))}]
  set below [expr {round(1.5 * $dbu)}]
  switch $side {
    west {return [list [expr {$centre_x - $step}] [expr {$centre_y - $below}]]}
    east {return [list [expr {$centre_x + $step}] [expr {$centre_y - $below}]]}
    south {return [list [expr {$centre_x + round(3 * $dbu)}] [expr {$centre_y - $step}]]}
    north {return [list [expr {$centre_x - round(3 * $dbu)}] [expr {$centre_y - $step}]]}
  }
}
set region_node [new_buffer clock_region_node $trunk_master $centre_x $centre_y]
set region_net [new_net clock_region_node]
[$region_node findITerm Y] connect $region_net
set lane_row_left [[[$block findInst u_lane0] getBBox] xMin]
set lane_row_right [[[$block findInst u_lane3] getBBox] xMax]
set nodes {}
foreach {side x y} [list west [expr {$lane_row_left - round(20 * $dbu)}] $centre_y \
    east [expr {$lane_row_right + round(20 * $dbu)}] $centre_y \
    south $centre_x [expr {([$core yMin] + $centre_y) / 2}] north $centre_x $north_y] {
  set node [new_buffer clock_${side}_node $trunk_master {*}[node_point $side 0]]
  set net [new_net clock_${side}_node]
  [$node findITerm Y] connect $net
  [$node findITerm A] connect $region_net
  lappend nodes [list $side $x $y $net]
}

$clock_net setSigType CLOCK
build_chain clock_trunk $clock_net [list [$centre findITerm A]] 7 \
  [list [list $pin_x [$core yMin]] [list $centre_x $centre_y]] $trunk_master
build_chain clock_region_trunk $clock_net [list [$region_node findITerm A]] 0 \
  [list [list $pin_x [$core yMin]] [list $centre_x $centre_y]] $trunk_master

# A node drives at most node_fanout branches. In the second pass the east node drove 40 at 91 fF and 135 ps of
# slew, which cost its branches about 70 ps over the others; further buffers for a side stand beside the first.
set node_fanout 10
set node_nets [dict create]
proc node_net {side first_net} {
  global node_nets node_fanout region_net trunk_master
  if {![dict exists $node_nets $side]} {
    dict set node_nets $side [list [list $first_net 0]]
  }
  set entries [dict get $node_nets $side]
  set index 0
  foreach entry $entries {
    lassign $entry net count
    if {$count < $node_fanout} {
      lset entries $index [list $net [expr {$count + 1}]]
      dict set node_nets $side $entries
      return $net
    }
    incr index
  }
  set number [llength $entries]
  set node [new_buffer clock_${side}_node$number $trunk_master {*}[node_point $side $number]]
  set net [new_net clock_${side}_node$number]
  [$node findITerm Y] connect $net
  [$node findITerm A] connect $region_net
  lappend entries [list $net 1]
  dict set node_nets $side $entries
  return $net
}

# Branches
# Every tap hangs on the nearest node by a chain of its own. Northern taps take the north node, and the others the
# nearest of the remaining three. The farthest taps (north-west ingress and SRAM taps, the east edge) came out near
# 640 ps at the shortest chain in the third pass, so up to ten of those over 170 um of path from the H centre hang on
# the region trunk itself, two buffers earlier than the nodes.
set express_net [[$region_node findITerm A] getNet]
set express_distance [expr {170 * $dbu}]
set express_limit 10
set far_taps {}
foreach pin $taps {
  lassign [location [$pin getInst]] x y
  set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$length > $express_distance} {
    lappend far_taps [list $pin $length]
  }
}
set express_taps [lmap item [lrange [lsort -real -decreasing -index 1 $far_taps] 0 [expr {$express_limit - 1}]] {
  lindex $item 0
}]
# A northern branch climbs past the lane row in the channel between lanes 0 and 1 or 2 and 3, or beyond either end of
# the row, whichever is nearest its tap, and never in the middle channel. The lane channels have no rows, so buffers
# on a climb stand at its foot: in the sixth pass every northern branch climbed the middle channel, and 28 lead
# buffers stood within 4 um of the H centre, where sign-off read its worst IR drop (2.94% on VDD at
# clock_branch42_0). The leads of each side stand 12 to 54 um out along their first leg, by a count of their own
# side: counted over all branches, every east lead came out at 12 um.
set lane_boxes [lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} {[$block findInst $lane] getBBox}]
set north_legs [list [expr {$lane_row_left - round(10 * $dbu)}] \
  [expr {([[lindex $lane_boxes 0] xMax] + [[lindex $lane_boxes 1] xMin]) / 2}] \
  [expr {([[lindex $lane_boxes 2] xMax] + [[lindex $lane_boxes 3] xMin]) / 2}] \
  [expr {$lane_row_right + round(10 * $dbu)}]]
set lead_counts [dict create]
set branches {}
foreach pin $taps {
  lassign [location [$pin getInst]] x y
  set best ""
  set best_distance -1
  foreach node $nodes {
    lassign $node side node_x node_y net
    if {($y > $north_y - round(10 * $dbu)) != ($side eq "north")} {
      continue
    }
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  lassign $best side node_x node_y net
  if {$pin in $express_taps} {
    set net $express_net
  } else {
    set net [node_net $side $net]
  }
  set name clock_branch[expr {[llength $branches] / 2}]
  if {$side eq "north"} {
    set leg [lindex $north_legs 0]
    foreach candidate $north_legs {
      if {abs($candidate - $x) < abs($leg - $x)} {
        set leg $candidate
      }
    }
    set path [list [list $centre_x $centre_y] [list $leg $centre_y] [list $leg $north_y] [list $x $north_y] \
      [list $x $y]]
  } else {
    set path [list [list $centre_x $centre_y] [list $x $centre_y] [list $x $y]]
  }
  dict incr lead_counts $side
  build_chain $name $net [list $pin] 1 $path $trunk_master [expr {12.0 + 6.0 * ([dict get $lead_counts $side] % 8)}]
  lappend branches $name $pin
}

# Balancing
# Arrivals are read at SS without derates. Leaves below each chain are the register and SRAM clock pins it feeds.
proc leaf_pins {net} {
  set pins {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        lappend pending [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      } elseif {[regexp {^(SDFH|DFF)} $master] || [string match fake* $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Mean arrival at the leaves behind a chain's loads
proc chain_mean {name} {
  global chains
  set sum 0.0
  set count 0
  foreach load [dict get [dict get $chains $name] loads] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      set pins [leaf_pins [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]]
    } else {
      set pins [list "[$inst getName]/[[$load getMTerm] getName]"]
    }
    foreach pin $pins {
      set value [arrival $pin]
      if {$value ne ""} {
        set sum [expr {$sum + $value}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc pin_arrival {iterm} {
  return [arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc measure {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  unset_timing_derate
}

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# One delay buffer of a chain adds about 32 ps at SS (the lane trunk read 286.3, 318.0 and 381.3 ps with four, five
# and seven buffers), and a chain is left alone within half of that of its target. Taken as 20 ps with a tolerance
# of 12, an error between 12 and 16 ps moved a chain by one buffer past its target and back, and 20 to 27 branches
# changed in every round up to the last. The lane trunk is settled first, from the lane clock pins, and then every
# branch against the leaf target.
set delay_step 32.0
set tolerance 16.0

proc steps_for {error} {
  global delay_step tolerance
  if {abs($error) <= $tolerance} {
    return 0
  }
  set steps [expr {round($error / $delay_step)}]
  return [expr {$steps == 0 ? ($error > 0 ? 1 : -1) : $steps}]
}

proc lengthen {name steps} {
  set length [expr {max([chain_minimum $name], [chain_length $name] + $steps)}]
  if {$length == [chain_length $name]} {
    return 0
  }
  resize_chain $name $length
  return 1
}

proc lane_pin_mean {} {
  global block
  set sum 0.0
  foreach lane {0 1 2 3} {
    set sum [expr {$sum + [pin_arrival [[$block findInst u_lane$lane] findITerm lane_clk]]}]
  }
  return [expr {$sum / 4}]
}

for {set round 0} {$round < 6} {incr round} {
  measure
  set lane_mean [lane_pin_mean]
  puts [format "trunk %d: lane clock pins %.1f ps with %d buffers" $round $lane_mean [chain_length clock_trunk]]
  if {![lengthen clock_trunk [steps_for [expr {$lane_pin_target - $lane_mean}]]]} {
    break
  }
}

# A branch that is still late at its shortest chain moves to the region trunk, as the far taps do. In the fourth pass
# the gates with over 100 registers behind a nested gate (u_control_gate.u_icg_8: 109) read up to 718 ps at the
# shortest chain, since their own tree is two gates and two buffer levels deep.
set express_total_limit 20
proc express_count {} {
  global chains branches express_net
  set count 0
  foreach {name pin} $branches {
    if {[dict get [dict get $chains $name] source] eq $express_net} {
      incr count
    }
  }
  return $count
}

proc move_to_express {name} {
  global chains express_net express_total_limit
  set chain [dict get $chains $name]
  if {[dict get $chain source] eq $express_net || [express_count] >= $express_total_limit} {
    return 0
  }
  dict set chain source $express_net
  dict set chains $name $chain
  resize_chain $name [chain_minimum $name]
  puts "branch $name moves to the region trunk"
  return 1
}

for {set round 0} {$round < 8} {incr round} {
  measure
  set changed 0
  foreach {name pin} $branches {
    set target [expr {$pin in $sram_taps ? $sram_target : $leaf_target}]
    set steps [steps_for [expr {$target - [chain_mean $name]}]]
    if {$steps < -1 && [chain_length $name] == [chain_minimum $name] && [move_to_express $name]} {
      incr changed
      continue
    }
    incr changed [lengthen $name $steps]
  }
  puts "branches $round: $changed changed"
  if {!$changed} {
    break
  }
}

# Legal placement of the new buffers and the moved gates
detailed_placement

# Balancing on legal places
# In the first tree, legalization and the repair after it moved the arrivals by up to 40 ps from those balanced
# here. The trunk and branches are therefore measured again on legal places, and changed chains legalized again.
for {set round 0} {$round < 3} {incr round} {
  measure
  set changed [lengthen clock_trunk [steps_for [expr {$lane_pin_target - [lane_pin_mean]}]]]
  foreach {name pin} $branches {
    set target [expr {$pin in $sram_taps ? $sram_target : $leaf_target}]
    incr changed [lengthen $name [steps_for [expr {$target - [chain_mean $name]}]]]
  }
  puts "legal balancing $round: $changed changed"
  if {!$changed} {
    break
  }
  detailed_placement
}
check_placement -verbose
connect_supplies

measure
set channel [open [report_file 4_clock_taps.txt] w]
puts $channel [format "%-24s %8s %9s %9s  %s" chain buffers input_ps leaves_ps load]
dict for {name chain} $chains {
  set load [lindex [dict get $chain loads] 0]
  puts $channel [format "%-24s %8d %9.1f %9.1f  %s" $name [chain_length $name] [pin_arrival $load] \
    [chain_mean $name] "[[$load getInst] getName]/[[$load getMTerm] getName]"]
}
foreach gate [concat $lane_gates [lmap pin $taps {$pin getInst}]] {
  if {![is_gate $gate]} {
    continue
  }
  puts $channel [format "%-24s %8s %9.1f %9.1f  output" [$gate getName] - [pin_arrival [$gate findITerm CLK]] \
    [pin_arrival [$gate findITerm GCLK]]]
}
close $channel

# The tree builder may clone a tap's buffer or gate for a far register and hang the clone on the tap's input as it
# stood then, core_clk, where the trunk leaves it unbalanced (fourteenth pass, above). None may be left there.
set stray {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && [string match clone* [[$iterm getInst] getName]]} {
    lappend stray [[$iterm getInst] getName]
  }
}
if {[llength $stray]} {
  error "clock: tree-builder clones left on [$clock_net getName]: $stray"
}

save_stage 4_clock_tree
