# Branch balance on the routed database, sourced by the ECO's first session (SS, the route stage's extraction)
#
# The clock stage balances every branch chain on placement estimates. Routed, the chains moved apart: in the sixth
# pass the register leaves came out 28.8 ps later on average (standard deviation 21.5 ps), the chains' means moved by
# -23.8 to +84.4 ps, and the flat tree read 469.9 to 669.8 ps (skew 199.9 ps) where the estimate read 472.0 to
# 591.4 ps. Their branch nets were routed on M4 (14.0 mm), M5 (16.3 mm) and M6 (4.3 mm), where the estimate takes
# M5 for all. Here each branch is measured once more on the routed parasitics, without derates, as the clock stage
# measures it, and moved toward the clock stage's target by whole delay buffers at its tap: one adds about 32 ps at
# SS, a chain within 16 ps of its target is left alone, and only delay buffers, never repeaters, are taken off. The
# nets whose pins change lose their wires and are routed again with the rest of the ECO.
set balance_leaf_target 550.0
# The targets are the clock stage's (flow/tresco_hdm/clock.tcl).
set balance_sram_target 550.0
set balance_step 32.0
set balance_tolerance 16.0
set balance_add_limit 4
set balance_delay_master BUFx4_ASAP7_75t_R

proc balance_leaf_pins {net} {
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
        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" [string match fake* $master]]
      }
    }
  }
  return $pins
}

proc balance_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "balance: no arrival at $pin_name"
  }
  return $value
}

# The H arms
# The H is symmetric as built, but routed it was not: in the sixth pass the lane clock pins read 311.5, 313.1, 330.9
# and 326.4 ps (flow extraction, SS; sign-off read them 29.0 ps apart against 25), the east arm's output 11.0 ps
# after the west's. On that database, the west arm as BUFx12f RVT read 323.0, 324.5, 330.9 and 326.4 ps (11.5 ps
# later), and as BUFx6f RVT 330.3, 331.8, 330.4 and 325.9 ps (18.8 ps later), each in a session of its own. The
# earlier side's arm takes the RVT cell whose delay comes nearest the difference of the two sides' means, if that
# is over 6 ps. An arm's swap is not measured again in the same session, since the timer kept the old arrivals.
set balance_arm_steps {{0.0 BUFx12f_ASAP7_75t_L} {11.5 BUFx12f_ASAP7_75t_R} {18.8 BUFx6f_ASAP7_75t_R}}
set balance_arm_tolerance 6.0

proc balance_arms {channel} {
  global balance_arm_steps balance_arm_tolerance
  set block [ord::get_db_block]
  set pins {}
  foreach lane {0 1 2 3} {
    lappend pins [balance_arrival "u_lane$lane/lane_clk"]
  }
  set west [expr {([lindex $pins 0] + [lindex $pins 1]) / 2.0}]
  set east [expr {([lindex $pins 2] + [lindex $pins 3]) / 2.0}]
  set difference [expr {abs($east - $west)}]
  set arm [expr {$west < $east ? "clock_h_west" : "clock_h_east"}]
  set choice [lindex $balance_arm_steps 0]
  foreach step $balance_arm_steps {
    if {abs([lindex $step 0] - $difference) < abs([lindex $choice 0] - $difference)} {
      set choice $step
    }
  }
  puts $channel [format "lane clock pins %s ps; west mean %.1f, east mean %.1f" \
    [join [lmap value $pins {format %.1f $value}] ", "] $west $east]
  if {$difference <= $balance_arm_tolerance || [lindex $choice 0] == 0.0} {
    puts $channel "arms left as built"
    return
  }
  set inst [$block findInst $arm]
  if {$inst eq "NULL"} {
    error "balance: no $arm"
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
  puts $channel [format "%s becomes %s (about %.1f ps later)" $arm [lindex $choice 1] [lindex $choice 0]]
  puts "balance: $arm becomes [lindex $choice 1]"
}

proc balance_branches {report} {
  global balance_leaf_target balance_sram_target balance_step balance_tolerance balance_add_limit
  global balance_delay_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chains [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clock_branch(\d+)_(d?)(\d+)$} [$inst getName] -> number added index]} {
      dict lappend chains $number [list [expr {$added eq "d" ? 1000 + $index : $index}] $inst]
    }
  }
  unset_timing_derate
  set channel [open $report w]
  balance_arms $channel
  puts $channel [format "%-18s %7s %7s %9s %7s %6s  %s" branch buffers delays leaves_ps target steps tap]
  set plan {}
  set empty 0
  dict for {number members} $chains {
    set buffers [lmap item [lsort -integer -index 0 $members] {lindex $item 1}]
    set last [lindex $buffers end]
    set tap_net [[$last findITerm Y] getNet]
    set leaves [balance_leaf_pins $tap_net]
    # A tap whose copies were all merged back in the tree's repair session drives no leaf any more (seventh pass:
    # u_ingress_gate.u_icg_c21 on clock_branch166); its branch is listed and left alone.
    if {![llength $leaves]} {
      puts $channel [format "%-18s %7d %7s %9s %7s %6s  %s" clock_branch$number [llength $buffers] - - - - \
        "no register or SRAM clock pin behind it"]
      incr empty
      continue
    }
    set sum 0.0
    set srams 0
    foreach leaf $leaves {
      lassign $leaf pin sram
      set sum [expr {$sum + [balance_arrival $pin]}]
      incr srams $sram
    }
    set mean [expr {$sum / [llength $leaves]}]
    set target [expr {$srams * 2 > [llength $leaves] ? $balance_sram_target : $balance_leaf_target}]
    set delays 0
    foreach buffer [lreverse $buffers] {
      if {[[$buffer getMaster] getName] ne $balance_delay_master} {
        break
      }
      incr delays
    }
    set error [expr {$target - $mean}]
    set steps 0
    if {abs($error) > $balance_tolerance} {
      set steps [expr {round($error / $balance_step)}]
      if {$steps == 0} {
        set steps [expr {$error > 0 ? 1 : -1}]
      }
      set steps [expr {min($balance_add_limit, max(-$delays, $steps))}]
    }
    set tap [lindex [lmap iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    puts $channel [format "%-18s %7d %7d %9.1f %7.1f %6d  %s" clock_branch$number [llength $buffers] $delays $mean \
      $target $steps "[[$tap getInst] getName]/[[$tap getMTerm] getName]"]
    if {$steps} {
      lappend plan [list $number $buffers $steps]
    }
  }
  close $channel

  set added 0
  set removed 0
  foreach item $plan {
    lassign $item number buffers steps
    set last [lindex $buffers end]
    if {$steps > 0} {
      lassign [$last getLocation] x y
      for {set step 0} {$step < $steps} {incr step} {
        set net [[$last findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set iterm
        }]
        set name clock_branch${number}_d$step
        set buffer [odb::dbInst_create $block [$db findMaster $balance_delay_master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        foreach load $loads {
          $load disconnect
          $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set last $buffer
        incr added
      }
    } else {
      for {set step 0} {$step < -$steps} {incr step} {
        set buffer [lindex $buffers end-$step]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        set loads [lmap iterm [$output getITerms] {
          if {[$iterm isOutputSignal]} continue
          set iterm
        }]
        foreach load $loads {
          $load disconnect
          $load connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
      }
    }
  }
  puts "balance: [dict size $chains] branches, $empty without leaves, [llength $plan] moved, $added delay buffers added,\
    $removed taken off"
}
