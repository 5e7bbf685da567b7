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
    # Each load behind the copy's output, through the buffers of the electrical repair and the copy's own chain link
    # buffer (copies.tcl), takes the link if it carries the chain on and the original's output if not; the buffers
    # go, so that neither signal runs by the copy's place. On the seventeenth pass's third clock stage the repair's
    # buffers behind a merged copy at the head of scan_in[25] took the chain to the original's output, and the
    # scan flush of that database failed the chain.
    set output [[$copy findITerm QN] getNet]
    set target [[$original findITerm QN] getNet]
    lassign [fanout_through_buffers $output] leaves buffers
    foreach iterm $leaves {
      set chain [is_chain_load $iterm]
      $iterm disconnect
      $iterm connect [expr {$chain ? $link : $target}]
    }
    foreach buffer $buffers {
      set buffer_output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$buffer_output ne "NULL" && ![llength [$buffer_output getITerms]] && ![llength [$buffer_output getBTerms]]} {
        odb::dbNet_destroy $buffer_output
      }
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

# The loads behind a net through buffers, and the buffers: a buffer whose output reaches a port stays a load
proc fanout_through_buffers {net} {
  set leaves {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
          && ![llength [[$output getNet] getBTerms]]} {
        lappend buffers $inst
        lappend pending [$output getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return [list $leaves $buffers]
}

# A load that carries a chain on: a scan input, a lane's scan input, or the buffer in front of a scan output
proc is_chain_load {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [$inst getMaster]
  if {($pin eq "SI" && [string match SDFH* [$master getName]]) || ($pin eq "B2" && [string match *_scan_mux [$inst getName]])
      || ([$master isBlock] && [string match scan_in* $pin])} {
    return 1
  }
  if {[string match BUF* [$master getName]]} {
    foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Every chain of the chain file, followed in the netlist from its scan input through buffers: each link must reach
# exactly the next listed flop's scan input, and the last flop the scan output's buffer or the lane's scan input.
# The clock stage ends with it, so that a chain broken by its edits stops the stage.
proc check_chains {path} {
  set block [ord::get_db_block]
  set chains {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[string match "chain *" $line]} {
      set words [split $line " "]
      set flops {}
    } elseif {$line eq "end"} {
      lappend chains [list [lindex $words 1] [lindex $words 2] [lindex $words 5] $flops]
    } elseif {![string match "#*" $line]} {
      lappend flops $line
    }
  }
  close $channel
  set broken {}
  set links 0
  foreach chain $chains {
    lassign $chain input output lane_pin flops
    set net [[$block findBTerm $input] getNet]
    set position 0
    foreach name [concat $flops [list END]] {
      lassign [fanout_through_buffers $net] leaves
      set reached {}
      foreach iterm $leaves {
        if {![is_chain_load $iterm]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          lappend reached "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[string match *_scan_mux [$inst getName]]} {
          lappend reached [string range [$inst getName] 0 end-9]
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
          lappend reached [$inst getName]
        } else {
          lappend reached {*}[lmap bterm [[[$inst findITerm Y] getNet] getBTerms] {$bterm getName}]
        }
      }
      set expected [expr {$name ne "END" ? $name : ($lane_pin ne "" ? $lane_pin : $output)}]
      if {$reached ne [list $expected]} {
        lappend broken "$input at link $position to $expected reaches [list $reached]"
        break
      }
      if {$name eq "END"} {
        break
      }
      set net [[[$block findInst $name] findITerm QN] getNet]
      incr position
      incr links
    }
  }
  if {[llength $broken]} {
    error "scan: [llength $broken] chains broken: [lrange $broken 0 4]"
  }
  puts "scan: [llength $chains] chains of $path followed, $links flops"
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
