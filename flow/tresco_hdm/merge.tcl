# Register copies whose own input misses
# The clock stage copies enable and lane update registers beside their loads. A copy of a register whose next state
# is deep logic placed near its source gets that logic's wire as well: in the fourth pass the copies of link_ready,
# a port register, missed setup by up to 177 ps at their D pins. An enable copy that misses at D is merged back into
# its original, whose output then serves the copy's loads as before. A lane update copy is merged back only when it
# misses by more than the repair can win (100 ps), since its original misses the lane's input budget. The tree's
# repair session merges on placement estimates, and the ECO stage again on the route's extraction.

# Repair may have resized or swapped the Vt of either register since the copy was made
proc register_family {inst} {
  return [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
}

proc merge_failing_copies {} {
  set block [ord::get_db_block]
  set merged {}
  # Pin slack properties are read only from an updated timing graph.
  sta::worst_slack_cmd max
  set failing {}
  foreach copy [$block getInsts] {
    set name [$copy getName]
    if {![regexp {^(enable_copy|lane_copy_).*_r\d+$} $name]} {
      continue
    }
    set slack [get_property [get_pins $name/D] slack_max]
    set limit [expr {[string match enable_copy* $name] ? 0.0 : -100.0}]
    if {[string is double -strict $slack] && $slack < $limit} {
      lappend failing $copy $slack
    }
  }
  foreach {copy slack} $failing {
    set name [$copy getName]
    # The original shares the copy's D source, behind any repair buffers
    set net [[$copy findITerm D] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set original ""
    set pending [list $net]
    while {[llength $pending] && $original eq ""} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {$pin eq "D" && [register_family $inst] eq [register_family $copy]
            && ![regexp {^(enable_copy|lane_copy_)} [$inst getName]]} {
          set original $inst
        }
      }
    }
    if {$original eq ""} {
      continue
    }
    set output [[$copy findITerm QN] getNet]
    set target [[$original findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $target
      }
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $output
    lappend merged [format "%s (%.1f ps) into %s" $name $slack [$original getName]]
  }
  puts "eco: [llength $merged] register copies merged back: $merged"
}

# Taps left without leaves
# A tap made for copies out of reach of their clock's leaves serves only those copies, so when all of them are merged
# back it drives a tree with no register: in the seventh pass eight such taps kept their trees and branches
# (u_ingress_gate.u_icg_c21 on clock_branch166, for one). The tree under an empty tap, the tap and the buffers of its
# branch that feed nothing else are taken off.
proc clock_leaf_count {net} {
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        incr count
      }
    }
  }
  return $count
}

proc remove_clock_cell {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

proc remove_empty_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_free_tapc\d+$} $name] || [regexp {_c\d+$} $name]
        && [string match ICG* [[$inst getMaster] getName]]} {
      set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      if {[clock_leaf_count [[$inst findITerm $output] getNet]] == 0} {
        lappend taps $name
      }
    }
  }
  set removed 0
  foreach name $taps {
    # A tap may have gone already, behind another
    set tap [$block findInst $name]
    if {$tap eq "NULL"} {
      continue
    }
    # The tree below: every buffer and gate behind the tap's output
    set output [expr {[string match ICG* [[$tap getMaster] getName]] ? "GCLK" : "Y"}]
    set pending [list [[$tap findITerm $output] getNet]]
    set tree {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|ICG)} $master]} {
          lappend tree [$iterm getInst]
          lappend pending [[[$iterm getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        }
      }
    }
    set input [[$tap findITerm [expr {$output eq "GCLK" ? "CLK" : "A"}]] getNet]
    foreach inst [lreverse $tree] {
      remove_clock_cell $inst
      incr removed
    }
    remove_clock_cell $tap
    incr removed
    # The branch back to the first buffer that feeds anything else
    while {$input ne "NULL"} {
      set loads 0
      foreach iterm [$input getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      set driver [$input getFirstOutput]
      if {$loads > 0 || $driver eq "NULL"} {
        break
      }
      # A nested gate's copy hangs on a regional copy of its own, which goes with it.
      set inst [$driver getInst]
      if {[string match clock_branch* [$inst getName]]} {
        set input [[$inst findITerm A] getNet]
      } elseif {[regexp {_c\d+$} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm CLK] getNet]
      } else {
        break
      }
      remove_clock_cell $inst
      incr removed
    }
  }
  puts "clock: [llength $taps] taps without leaves taken off with their trees and branches ($removed cells)"
}
