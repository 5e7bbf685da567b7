# Top scan: muxes for the asynchronous port flops and their place on the chains

# DFFASRHQN has no scan twin, so each one gets an AO22 in front of D that selects its scan input while scan_en is
# high, with an inverter of its own for the select. Until the chains are stitched the scan input is the flop's own
# QN. Flops matching keep_patterns (the reset synchronizers' first stages) get no mux and stay off the chains.
proc insert_scan_muxes {scan_enable_port keep_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
  set mux_master [$db findMaster AO22x1_ASAP7_75t_R]

  set muxed 0
  foreach inst [$block getInsts] {
    if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {$keep} {
      continue
    }

    set data_pin [$inst findITerm D]
    set data [$data_pin getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
      [$inst findITerm QN] connect $output
    }
    set enable_n [odb::dbNet_create $block ${name}_scan_enable_n]
    set mux_out [odb::dbNet_create $block ${name}_scan_d]

    set inverter [odb::dbInst_create $block $inverter_master ${name}_scan_inv]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $enable_n

    set mux [odb::dbInst_create $block $mux_master ${name}_scan_mux]
    [$mux findITerm A1] connect $enable_n
    [$mux findITerm A2] connect $data
    [$mux findITerm B1] connect $scan_enable
    [$mux findITerm B2] connect $output
    [$mux findITerm Y] connect $mux_out

    $data_pin disconnect
    $data_pin connect $mux_out
    incr muxed
  }
  puts "scan: $muxed asynchronous flops behind a scan mux"
  return $muxed
}

# Chains again by clock leaf, once the taps exist
# Stitched at placement, a chain walks its column row by row and meets each tap several times, and the shift paths
# between taps missed hold by up to 71 ps after routing in the third pass. Each chain keeps its flops, but they are
# taken tap by tap, the taps from north to south, so that neighbours share a leaf except at one link per tap.
#
# The register copies of the clock stage (copies.tcl) join the chains here, so that every copy shifts on a chain of
# its own clock: until the sixteenth pass a copy took its original's scan input and shifted beside it off the chains
# (888 copies in the fifteenth pass's final netlist). copies maps each copy's name to "lane K" for a lane copy, which
# joins the shortest of lane K's prefixes, beside the lane where it stands, or to "top" for an enable copy, which
# joins the shortest of the top's own chains of its clock. The copies on one clock leaf go to one chain together, so
# that the chain enters and leaves that leaf once.
# The chains are read from the placement's file (placed_file) and written to chain_file.
proc restitch_by_leaf {placed_file chain_file {copies {}}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set chains {}
  set channel [open $placed_file]
  while {[gets $channel line] >= 0} {
    if {[string match "chain *" $line]} {
      lassign $line - input output clock count lane_pin
      set flops {}
    } elseif {$line eq "end"} {
      lappend chains [list $input $output $clock $flops $lane_pin]
    } elseif {![string match "#*" $line]} {
      set flop [$block findInst $line]
      if {$flop eq "NULL"} {
        error "scan: no flop $line of $placed_file"
      }
      lappend flops $flop
    }
  }
  close $channel

  set counts [lmap chain $chains {llength [lindex $chain 3]}]
  set leaf_chains [dict create]
  set joined 0
  foreach name [lsort [dict keys $copies]] {
    set copy [$block findInst $name]
    if {$copy eq "NULL"} {
      error "scan: no register copy $name"
    }
    lassign [dict get $copies $name] kind lane
    set clock [clock_source $copy]
    set group "$kind $lane [[[$copy findITerm CLK] getNet] getName]"
    if {[dict exists $leaf_chains $group]} {
      set target [dict get $leaf_chains $group]
    } else {
      set target -1
      for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] - - chain_clock - lane_pin
        if {$kind eq "lane"} {
          set fits [expr {[string match "u_lane$lane/*" $lane_pin] && $chain_clock eq $clock}]
        } else {
          set fits [expr {$lane_pin eq "" && $chain_clock eq $clock}]
        }
        if {$fits && ($target < 0 || [lindex $counts $index] < [lindex $counts $target])} {
          set target $index
        }
      }
      if {$target < 0} {
        error "scan: no chain for register copy $name ($kind $lane, clock $clock)"
      }
      dict set leaf_chains $group $target
    }
    set chain [lindex $chains $target]
    lset chain 3 [concat [lindex $chain 3] [list $copy]]
    lset chains $target $chain
    lset counts $target [expr {[lindex $counts $target] + 1}]
    incr joined
  }
  if {$joined} {
    puts "scan: $joined register copies join the chains"
  }

  set links 0
  set abandoned {}
  foreach chain $chains {
    lassign $chain input output clock flops lane_pin
    set members [dict create]
    foreach flop $flops {
      dict lappend members [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set leaves {}
    dict for {leaf items} $members {
      set total 0
      foreach flop $items {
        incr total [lindex [$flop getLocation] 1]
      }
      lappend leaves [list $leaf [expr {$total / [llength $items]}]]
    }
    set net [[$block findBTerm $input] getNet]
    foreach leaf [lsort -integer -decreasing -index 1 $leaves] {
      set rows {}
      foreach flop [dict get $members [lindex $leaf 0]] {
        lassign [$flop getLocation] x y
        set row [expr {$y / $row_height}]
        lappend rows [list $flop [expr {$row % 2 ? $x : -$x}] $row]
      }
      foreach item [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $rows]] {
        set flop [lindex $item 0]
        set pin [scan_input $flop]
        lappend abandoned [$pin getNet]
        $pin disconnect
        $pin connect $net
        set net [[$flop findITerm QN] getNet]
      }
    }
    # A lane chain's prefix ends at its lane input, which reads the new last flop.
    if {$lane_pin ne ""} {
      set iterm [lane_pin_iterm $lane_pin]
      lappend abandoned [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      incr links [llength $leaves]
      continue
    }
    # The port keeps its own net, named after it, and the buffer in front of the port reads the chain's new last
    # flop. Moving the port onto that flop's net, as first written, left the old net with the port's name and its
    # driver: the written netlist then tied both drivers to the port, and the clock stage's netlist failed sign-off's
    # equivalence (loops through scan_out[20] and 16 more, 1,677 registers) and every gate-level test.
    set out [$block findBTerm $output]
    set port_net [$out getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan: $output is not driven by a port buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    lappend abandoned [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    incr links [llength $leaves]
  }
  set ports {}
  set prefixes {}
  foreach chain $chains {
    if {[lindex $chain 4] eq ""} {
      lappend ports {*}[lrange $chain 0 2]
    } else {
      lappend prefixes [list [lindex $chain 0] [lindex $chain 1] [lindex $chain 4]]
      set prefix_clock [lindex $chain 2]
    }
  }
  write_scan_chains $chain_file $ports
  if {[llength $prefixes]} {
    write_prefix_chains $chain_file $prefixes $prefix_clock
  }
  set removed [remove_unloaded_buffers $abandoned]
  puts "scan: [llength $chains] chains stitched again leaf by leaf, $links leaf groups, $removed link buffers removed"
}

# Buffers and inverters left driving nothing
proc remove_unloaded_buffers {nets} {
  set block [ord::get_db_block]
  set pending [lsort -unique [lmap net $nets {$net getName}]]
  set removed 0
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      lappend pending [$input getName]
    }
    incr removed
  }
  return $removed
}

# Lane chain prefixes
# The top has 10,805 core_clk flops and nine core chain ports (bits 20 to 28), so chains of its own hold 1,201 flops
# at the most, over the 1,200 of the specification (Tresco-HDM architecture, Scan; the placed top of the fourth to
# thirteenth passes). Each of the twenty lane chains (878 to 882 flops) therefore starts in the top: its port bit
# first takes the top's core_clk flops nearest the lane's scan input, and the last of them drives that input. With
# lane_chain_prefix flops (100) ahead of each lane chain, the nine core chains hold 979 flops at the most and the
# lane chains 982. The lanes' flops are clocked from core_clk through the lane gates, as the top's are through the
# regional gates, so no chain mixes clocks.

# Port bit, scan output and lane scan input of each lane chain: lane k takes bits 5k to 5k+4 (hdm_pkg,
# LANE_SCAN_CHAINS)
proc lane_chain_entries {} {
  set entries {}
  for {set lane 0} {$lane < 4} {incr lane} {
    for {set chain 0} {$chain < 5} {incr chain} {
      set bit [expr {5 * $lane + $chain}]
      lappend entries [list "scan_in\[$bit\]" "scan_out\[$bit\]" "u_lane$lane/scan_in\[$chain\]"]
    }
  }
  return $entries
}

proc lane_pin_iterm {name} {
  if {![regexp {^(u_lane[0-9])/(.+)$} $name - lane pin]} {
    error "scan: $name names no lane pin"
  }
  set inst [[ord::get_db_block] findInst $lane]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
    error "scan: no lane pin $name"
  }
  return $iterm
}

# The prefixes are taken lane chain by lane chain, each from the free flops nearest its lane input, farthest first,
# so that the last flop stands beside the input. Returns the flops taken.
proc stitch_lane_prefixes {entries prefix clock_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    set flop $inst
    if {[string match *_scan_mux [$inst getName]]} {
      set flop [muxed_flop $inst]
    } elseif {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_source $flop] eq $clock_port} {
      lappend flops $flop
    }
  }
  set taken [dict create]
  set abandoned {}
  foreach entry $entries {
    lassign $entry input output lane_pin
    set iterm [lane_pin_iterm $lane_pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set candidates {}
    foreach flop $flops {
      if {[dict exists $taken $flop]} {
        continue
      }
      lassign [$flop getLocation] x y
      lappend candidates [list $flop [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    set chosen [lrange [lsort -integer -index 1 $candidates] 0 [expr {$prefix - 1}]]
    if {[llength $chosen] != $prefix} {
      error "scan: only [llength $chosen] free flops for the prefix of $input"
    }
    set bterm [$block findBTerm $input]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $input]
      $bterm connect $net
    }
    lappend abandoned [$iterm getNet]
    $iterm disconnect
    foreach item [lreverse $chosen] {
      set flop [lindex $item 0]
      dict set taken $flop 1
      set pin [scan_input $flop]
      $pin disconnect
      $pin connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $iterm connect $net
  }
  remove_unloaded_buffers $abandoned
  return [dict keys $taken]
}

# The flops of a lane chain's prefix, from its port bit to its lane input, in shift order. A link goes to the one scan
# input among a net's loads, or, where there is none, through a repair buffer to the next scan input or the lane.
proc prefix_chain_flops {input lane_pin} {
  set block [ord::get_db_block]
  set target [lane_pin_iterm $lane_pin]
  set target_inst [[$target getInst] getName]
  set target_pin [[$target getMTerm] getName]
  set net [[$block findBTerm $input] getNet]
  set flops {}
  while {1} {
    set next {}
    set buffers {}
    set ends 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$inst getName] eq $target_inst && $pin eq $target_pin} {
        set ends 1
      } elseif {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend next [list flop $inst]
      } elseif {$pin eq "B2" && [string match *_scan_mux [$inst getName]]} {
        lappend next [list flop [muxed_flop $inst]]
      } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    if {$ends && ![llength $next]} {
      break
    }
    if {![llength $next] && !$ends} {
      # Only a buffer on the link can carry the chain on: the one whose output drives a scan input or the lane
      foreach buffer $buffers {
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
          set pin [[$iterm getMTerm] getName]
          set inst [$iterm getInst]
          if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]])
              || ($pin eq "B2" && [string match *_scan_mux [$inst getName]])
              || ([$inst getName] eq $target_inst && $pin eq $target_pin)} {
            lappend next [list buffer $buffer]
            break
          }
        }
      }
    }
    if {[llength $next] != 1 || $ends} {
      error "scan: the chain from $input forks or ends at net [$net getName]"
    }
    lassign [lindex $next 0] kind inst
    if {$kind eq "buffer"} {
      set net [[$inst findITerm Y] getNet]
      continue
    }
    lappend flops $inst
    if {[llength $flops] > 100000} {
      error "scan: the chain from $input does not end"
    }
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# Lane chain prefixes appended to a chain file: each chain line names the lane input where the top's part ends
proc write_prefix_chains {path entries clock} {
  set channel [open $path a]
  set listed 0
  foreach entry $entries {
    lassign $entry input output lane_pin
    set flops [prefix_chain_flops $input $lane_pin]
    puts $channel "chain $input $output $clock [llength $flops] $lane_pin"
    foreach flop $flops {
      puts $channel [$flop getName]
    }
    puts $channel "end"
    incr listed [llength $flops]
    puts "scan: $input to $lane_pin ($clock), [llength $flops] flops ahead of the lane chain"
  }
  close $channel
  return $listed
}
