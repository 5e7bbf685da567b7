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
  set merged_names {}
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
  # The port delays take a register's clock pin as their reference (at_mean_arrival, which the constraints source),
  # and a copy may be that register: in a trial clock stage of the sixteenth pass's fixes the constraints named
  # enable_copy5_r1/CLK, and the first timing update after that copy was destroyed stopped in the input delays'
  # arrivals (signal 11), with the port delays taken off by unset_input_delay and unset_output_delay beforehand as
  # well. A merged copy is therefore only disconnected here, with its scan mux, and the constraints are read again,
  # so that they name a register that stays; the next session takes the disconnected cells off before it reads
  # them (remove_merged_copies).
  foreach {copy slack} $failing {
    set name [$copy getName]
    # The original shares the copy's D source, behind any repair buffers; a copy with a scan mux of its own shares
    # its mux's functional input with its original's mux. That input is A2 and the chain's B2, as the copy and
    # scan.tcl made them, since the merge runs before any timing repair, which can swap an AO22's inputs.
    set own_mux [$block findInst ${name}_scan_mux]
    set net [expr {$own_mux ne "NULL" ? [[$own_mux findITerm A2] getNet] : [[$copy findITerm D] getNet]}]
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
        } elseif {$own_mux ne "NULL" && $pin eq "A2" && [string match *_scan_mux [$inst getName]] && $inst ne $own_mux} {
          set flop [muxed_flop $inst]
          if {$flop ne "NULL" && [register_family $flop] eq [register_family $copy]
              && ![regexp {^(enable_copy|lane_copy_)} [$flop getName]]} {
            set original $flop
          }
        }
      }
    }
    if {$original eq ""} {
      continue
    }
    # The copy stands on a chain (scan.tcl, restitch_by_leaf): the link into it now goes on to its chain loads,
    # and its own scan mux, where it has one, goes with it.
    set mux [$block findInst ${name}_scan_mux]
    set scan_input [expr {$mux ne "NULL" ? [$mux findITerm B2] : [$copy findITerm SI]}]
    set link [$scan_input getNet]
    if {$link eq "NULL"} {
      error "eco: register copy $name has no chain link"
    }
    # The copy's own chain link buffer (copies.tcl) goes with it, so that the link does not run by the copy's place
    set output [[$copy findITerm QN] getNet]
    set target [[$original findITerm QN] getNet]
    set link_buffer [$block findInst ${name}_chain]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$link_buffer ne "NULL" && [$iterm getInst] eq $link_buffer} {
        set buffer_output [[$link_buffer findITerm Y] getNet]
        foreach load [$buffer_output getITerms] {
          if {[$load isInputSignal]} {
            $load disconnect
            $load connect $link
          }
        }
        $iterm disconnect
        [$link_buffer findITerm Y] disconnect
        odb::dbNet_destroy $buffer_output
        continue
      }
      $iterm disconnect
      $iterm connect [expr {[is_chain_load $iterm] ? $link : $target}]
    }
    foreach cell [list $copy $mux [$block findInst ${name}_scan_inv]] {
      if {$cell eq "NULL"} {
        continue
      }
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        $iterm disconnect
        # The copy's own tie cells go with it (copies.tcl, copy_instance)
        set rest [$net getITerms]
        if {[llength $rest] == 1 && [string match TIE* [[[[lindex $rest 0] getInst] getMaster] getName]]
            && [string match ${name}_*_tie [[[lindex $rest 0] getInst] getName]]} {
          [lindex $rest 0] disconnect
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    lappend merged_names $name
    lappend merged [format "%s (%.1f ps) into %s" $name $slack [$original getName]]
  }
  drop_from_chain_file $::stage_dir/scan_chains.txt $merged_names
  if {[llength $merged_names]} {
    read_sdc $::func_sdc
    set_propagated_clock [all_clocks]
  }
  puts "eco: [llength $merged] register copies merged back: $merged"
}

# The cells of merged copies, disconnected by merge_failing_copies, taken off at the start of the next session,
# before it reads the constraints
proc remove_merged_copies {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(enable_copy|lane_copy_).*_r\d+(_scan_mux|_scan_inv|_\w+_tie|_chain)?$} [$inst getName]]} {
      continue
    }
    set connected 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set connected 1
        break
      }
    }
    if {!$connected} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "clock: $removed cells of merged register copies taken off"
}

# A load of a copy's output that carries its chain on: a scan input, a lane's scan input, the buffer in front of a
# scan output, or the chain link buffer that the clock stage put beside the copy (copies.tcl)
proc is_chain_load {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [$inst getMaster]
  if {($pin eq "SI" && [string match SDFH* [$master getName]]) || ($pin eq "B2" && [string match *_scan_mux [$inst getName]])
      || ([$master isBlock] && [string match scan_in* $pin])} {
    return 1
  }
  if {[string match BUF* [$master getName]]} {
    if {[string match *_chain [$inst getName]]} {
      return 1
    }
    foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

# The chain file without the flops that are gone, so that the scan flush reads the chains as they stand
proc drop_from_chain_file {path names} {
  if {![llength $names]} {
    return
  }
  set gone [dict create]
  foreach name $names {
    dict set gone $name 1
  }
  set channel [open $path r]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set out {}
  set header -1
  set count 0
  set dropped 0
  foreach line $lines {
    if {[string match "chain *" $line]} {
      set header [llength $out]
      set count 0
      lappend out $line
    } elseif {$line eq "end"} {
      lset out $header [join [lreplace [split [lindex $out $header] " "] 4 4 $count] " "]
      lappend out $line
    } elseif {[string match "#*" $line]} {
      lappend out $line
    } elseif {[dict exists $gone $line]} {
      incr dropped
    } else {
      incr count
      lappend out $line
    }
  }
  if {$dropped != [llength $names]} {
    error "scan: [llength $names] flops to take off the chains, $dropped found in $path"
  }
  set channel [open $path w]
  puts $channel [join $out "\n"]
  close $channel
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
