# Top clock tree: core_clk trunk, lane gates at equal distance, SRAM clock pins on the register tree
source $::env(ROOT)/flow/tresco_hdm/setup.tcl

read_kit_liberty $macros
open_stage 3_place
read_sdc $func_sdc
set_kit_dont_use
set_kit_rc

set block [ord::get_db_block]

# Tree structure
# core_clk enters at the middle of the south edge. Its trunk runs north up the middle lane channel to an H branch
# whose four ends are the lane gates, placed in the result channel below each lane's clock pin. The same trunk
# feeds the regional gates of the ingress, both bands, the boundary, queue and egress region and the control
# region. Every flop and SRAM clock pin must see 480 to 595 ps of insertion at SS, and the lane's own tree takes
# 150 to 200 ps of that, so the branch to each lane gate is built to the remainder.
set sram_masters [list $data_master $check_master $queue_master]

# SRAM clock pins off the macro tree
# The tree builder would put the SRAMs on a separate macro tree, clocked well before the flops around them.
# Their clock pins are taken off the net here and hung on the nearest register leaf once the tree is built.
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

# Tree
# The stock builder balances the whole tree from core_clk. The trunk and H branch above are not placed by hand yet.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable -apply_ndr none

# SRAM clock pins back on the register tree
# Each pin joins the leaf net nearest to it among the nets that the tree grew from the pin's own clock net.
proc tree_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [$net getSigType] eq "CLOCK"} {
    dict lappend leaf_nets [[tree_source $net] getName] $net
  }
}

foreach {iterm net} $sram_clock_pins {
  set best_net $net
  set best_distance -1
  lassign [$iterm getAvgXY] found x y
  set candidates {}
  if {[dict exists $leaf_nets [$net getName]]} {
    set candidates [dict get $leaf_nets [$net getName]]
  }
  foreach candidate $candidates {
    lassign [[$candidate getFirstOutput] getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net $candidate
    }
  }
  $iterm connect $best_net
}

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_stage_timing 4_clock
report_clock_skew

save_stage 4_clock
