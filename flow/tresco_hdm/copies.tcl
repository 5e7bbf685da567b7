# Register copies beside their loads: gate enables at each gate copy, lane updates at each lane

# A copy takes every input net of its original, the scan input among them, so that it shifts and captures the same
# value and the chains keep their length. Only its clock pin moves, to the nearest register leaf of the same clock.
proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

set copy_ties {}
proc place_copy_ties {x y} {
  foreach tie $::copy_ties {
    $tie setLocation {*}[row_point $x $y]
    $tie setPlacementStatus PLACED
  }
  set ::copy_ties {}
}

proc copy_instance {inst name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set outputs [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set driver [$net getFirstOutput]
    if {[$iterm isOutputSignal]} {
      set output [odb::dbNet_create $block ${name}_$pin]
      [$copy findITerm $pin] connect $output
      dict set outputs [$net getName] $output
    } elseif {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      # A tie cell of its own, placed with the copy: sharing the original's tie put 2.3 ns of slew on the fifth
      # pass's SETN pins of far copies (634 pins over the limit at SS).
      set tie [odb::dbInst_create $block [[$driver getInst] getMaster] ${name}_${pin}_tie]
      set tie_net [odb::dbNet_create $block ${name}_${pin}_tie_net]
      [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
      [$copy findITerm $pin] connect $tie_net
      lappend ::copy_ties $tie
    } else {
      [$copy findITerm $pin] connect $net
    }
  }
  return [list $copy $outputs]
}

# A synchronizer's stages are never copied, since the crossing would then end in two flops: a copied cone reads
# them from the original. The last stage is found from its D pin, through the scan mux, inverters and buffers, back
# to a register named as a first stage (meta). In the sixth pass the check looked only at the D pin's driver and the
# mux's A2 input, which is the inverter after u_core_reset.meta's QN, so the synchronizer went unseen: the enable
# copies took 29 copies of core_rst_sync_n and one of u_config.u_req_sync's last stage, and sign-off's crossings
# check failed (stage 1 feeding 30 flops; core_rst_n reaching enable_copy9_r18 with no crossing entry).
proc is_synchronizer_stage {inst} {
  if {[string match {*.meta$*} [$inst getName]] || [string match {*.meta} [$inst getName]]} {
    return 1
  }
  set pending [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 4 && [llength $pending]} {incr level} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set name [$source getName]
      if {[string match {*.meta$*} $name] || [string match {*.meta} $name]} {
        return 1
      }
      if {[string match *_scan_mux $name] || [regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

# Synthesis recodes the state machines (u_config.state, three bits in the RTL, is six one-hot flops), so a copy of
# one of their flops has no partner in the RTL: in a trial of the sixth pass's fixes, sign-off's rtl check left
# enable_copy8_r0, a copy of u_config.state[3], unmatched, and with it 36 registers that its gate copy enables.
# State flops are therefore read from the original as well.
proc is_recoded_state {inst} {
  return [regexp {\.state\\?\[} [$inst getName]]
}

# Clock of a register leaf: the enable net that its gate had before any copy, or the free-running taps
set gate_keys [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_keys [$inst getName] "gate:[[[$inst findITerm ENA] getNet] getName]"
  }
}

proc clock_key {net} {
  global gate_keys
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "net:[$net getName]"
  }
  set inst [$driver getInst]
  if {[dict exists $gate_keys [$inst getName]]} {
    return [dict get $gate_keys [$inst getName]]
  }
  if {[string match clock_free_tap* [$inst getName]]} {
    return free
  }
  return "net:[$net getName]"
}

# Leaf nets that drive registers only, by clock, with the middle of their loads
proc register_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
    } elseif {[string match clock_free_tap* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    set count 0
    set sum_x 0
    set sum_y 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lassign [location $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      } else {
        set other 1
      }
    }
    if {$count && !$other} {
      dict lappend leaves [clock_key $net] [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  return $leaves
}

proc nearest_leaf {key x y} {
  global register_leaves
  set best ""
  set best_distance -1
  foreach leaf [dict get $register_leaves $key] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Clock leaf of a copy at x y: the nearest leaf of its clock within copy_leaf_reach, or else a new one beside it
# A copy hung on the nearest leaf of its clock however far that was: in the sixth pass the lane and enable copies
# took free tap 5 from across the die, whose 60 registers then spanned 419 um, and its tree drove five of them over
# 117 um of wire at 173.2 ps of slew at TT (lane_entry[1]/CLK, 44 register clock pins over 60 ps). A copy with no
# leaf of its clock within reach gets a tap of its own: a tap buffer for the free-running clock, or a copy of the
# regional gate with the original's enable and test enable, or, under a nested gate, a copy of that gate behind a
# regional copy of its own. The new tap takes a branch like any other, and later copies within reach share it.
set copy_leaf_reach [expr {50 * $dbu}]
set copy_taps 0
set regional_by_key [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $lane_gates
      && [[$inst findITerm CLK] getNet] eq $clock_net && ![dict exists $regional_by_key [dict get $gate_keys [$inst getName]]]} {
    dict set regional_by_key [dict get $gate_keys [$inst getName]] $inst
  }
}
proc copy_leaf {key x y} {
  global register_leaves copy_leaf_reach regional_by_key clock_net trunk_master gate_master taps copy_taps block db
  global gate_keys
  set best [nearest_leaf $key $x $y]
  foreach leaf [dict get $register_leaves $key] {
    lassign $leaf net leaf_x leaf_y
    if {$net eq $best && abs($leaf_x - $x) + abs($leaf_y - $y) <= $copy_leaf_reach} {
      return $best
    }
  }
  if {$key eq "free"} {
    set tap [new_buffer clock_free_tapc$copy_taps $trunk_master $x $y]
    set net [new_net clock_free_tapc$copy_taps]
    [$tap findITerm A] connect $clock_net
    [$tap findITerm Y] connect $net
    lappend taps [$tap findITerm A]
  } elseif {[dict exists $regional_by_key $key]} {
    set original [dict get $regional_by_key $key]
    set tap [odb::dbInst_create $block [$db findMaster $gate_master] [$original getName]_c$copy_taps]
    $tap setLocation {*}[row_point $x $y]
    $tap setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$tap findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    set net [new_net [$original getName]_c$copy_taps]
    [$tap findITerm GCLK] connect $net
    [$tap findITerm CLK] connect $clock_net
    lappend taps [$tap findITerm CLK]
    dict set gate_keys [$tap getName] $key
  } else {
    # A copy under a nested gate gets a pair beside it, as each cluster of a nested gate gets one in clock.tcl: a
    # copy of the nested gate, and a copy of its regional gate that the nested copy alone loads, which is the tap.
    # Hung on the nearest leaf, the lane copies under _73492_ took its net along the edges of all four lanes (331
    # registers over 220 um); behind u_control_gate.u_icg_8 its tree read 574 to 632 ps on the scratch clock stage
    # of the seventh pass's fixes, and sign-off read 122.9 ps of clock slew at TT on dec_wr_data[32]/CLK.
    set nested_driver [$best getFirstOutput]
    if {$nested_driver eq "NULL"} {
      return $best
    }
    set nested [$nested_driver getInst]
    set parent_driver [[[$nested findITerm CLK] getNet] getFirstOutput]
    if {![string match ICG* [[$nested getMaster] getName]] || $parent_driver eq "NULL"
        || ![string match ICG* [[[$parent_driver getInst] getMaster] getName]]} {
      return $best
    }
    set parent [$parent_driver getInst]
    lassign [row_point $x $y] row_x row_y
    set copy [odb::dbInst_create $block [$db findMaster $gate_master] [$nested getName]_c$copy_taps]
    set tap [odb::dbInst_create $block [$db findMaster $gate_master] [$parent getName]_c$copy_taps]
    foreach {gate original} [list $copy $nested $tap $parent] {
      $gate setLocation $row_x $row_y
      $gate setPlacementStatus PLACED
      foreach pin {ENA SE} {
        [$gate findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      dict set gate_keys [$gate getName] [dict get $gate_keys [$original getName]]
    }
    set pair_net [new_net [$parent getName]_c$copy_taps]
    [$tap findITerm CLK] connect $clock_net
    [$tap findITerm GCLK] connect $pair_net
    [$copy findITerm CLK] connect $pair_net
    set net [new_net [$nested getName]_c$copy_taps]
    [$copy findITerm GCLK] connect $net
    lappend taps [$tap findITerm CLK]
  }
  incr copy_taps
  dict lappend register_leaves $key [list $net $x $y]
  return $net
}

# The port that a register captures through its scan mux or a buffer or two, or none
proc port_read_by {inst} {
  set pending [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3 && [llength $pending]} {incr level} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        return $bterm
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|AO22)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set pending $next
  }
  return ""
}

# Place of a lane copy of a register that captures a port: on the line from the port to the copy's place at the
# lane pin, where the two sides' times are in the ratio of their wires. The port side has the period less the
# port's input budget (Tresco-HDM architecture, Ports), the lane side the lane's input budget of 350 ps
# (constraints/hdm_lane/func.sdc, budgets at the lane boundary): 600 to 350 ps from a link_ or xbar port (400 ps),
# 500 to 350 ps from a snp_ port (500 ps). A point in the lane row, in a lane or in a channel between two, goes 2 um
# north of the row, where the lanes' inputs are: in the fourteenth pass such points were left to the legalizer, which
# took copies out of the full channels to the row's south side, and u_lane3/trk_wr_line[20] was reached from its
# copy at 278.8, 79.7 um around the lane to its north edge, -132.4 ps at SS after the route (flow extraction).
set port_input_budgets {link_ 400 xbar 400 snp_ 500}
proc port_split_point {bterm x y} {
  global port_input_budgets dbu block
  set budget ""
  dict for {prefix value} $port_input_budgets {
    if {[string match ${prefix}* [$bterm getName]]} {
      set budget $value
    }
  }
  if {$budget eq ""} {
    error "copies: no input budget for port [$bterm getName]"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set port_side [expr {1000.0 - $budget}]
  set fraction [expr {$port_side / ($port_side + 350.0)}]
  set px [expr {round($port_x + $fraction * ($x - $port_x))}]
  set py [expr {round($port_y + $fraction * ($y - $port_y))}]
  set gap [expr {round(2 * $dbu)}]
  set row_boxes [lmap lane {u_lane0 u_lane1 u_lane2 u_lane3} {[$block findInst $lane] getBBox}]
  set row_x_min [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]]
  set row_x_max [tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]]
  set row_y_min [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]]
  set row_y_max [tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]]
  if {$px > $row_x_min - $gap && $px < $row_x_max + $gap && $py > $row_y_min - $gap && $py < $row_y_max + $gap} {
    set py [expr {$row_y_max + $gap}]
  }
  return [list $px $py]
}

# Logic from registers to a net: the cells in order from the registers, and the registers. Empty when the net
# is reached from a port, a macro or a clock gate, or when the cone is larger than a few gates. The enable logic of
# the control registers holds 19 registers, hence the register limit of 24. A copy of a register that reads a port
# far from that port misses setup at its D pin (fourth pass: link_ready, -146.7 ps after the tree); skipping every
# cone with such a register left 23 shared enables uncopied in a trial, so those copies are made and the ECO
# stage merges back each one whose D misses.
proc register_cone {net {cell_limit 24} {register_limit 24}} {
  set cells {}
  set registers {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
      if {$inst ni $registers && ![is_synchronizer_stage $inst] && ![is_recoded_state $inst]} {
        lappend registers $inst
      }
      continue
    }
    if {[string match TIE* $master]} {
      continue
    }
    if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
      return {}
    }
    if {$inst ni $cells} {
      lappend cells $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    if {[llength $cells] > $cell_limit || [llength $registers] > $register_limit} {
      return {}
    }
  }
  return [list [lreverse $cells] $registers]
}

# A register copy with an asynchronous clear has no scan twin, so it gets a scan mux of its own in front of D, as its
# original has (scan.tcl, insert_scan_muxes): the mux selects the original's functional input while scan_en is low,
# and the copy's chain link, which the restitch makes, while it is high. Until then the scan input is the copy's own
# output.
proc add_copy_scan_mux {copy original x y} {
  global block db
  set original_mux [$block findInst [$original getName]_scan_mux]
  if {$original_mux eq "NULL"} {
    return 0
  }
  set name [$copy getName]
  set enable [[$original_mux findITerm B1] getNet]
  set enable_n [odb::dbNet_create $block ${name}_scan_enable_n]
  set mux_out [odb::dbNet_create $block ${name}_scan_d]
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] ${name}_scan_inv]
  [$inverter findITerm A] connect $enable
  [$inverter findITerm Y] connect $enable_n
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] ${name}_scan_mux]
  [$mux findITerm A1] connect $enable_n
  [$mux findITerm A2] connect [[$original_mux findITerm A2] getNet]
  [$mux findITerm B1] connect $enable
  [$mux findITerm B2] connect [[$copy findITerm QN] getNet]
  [$mux findITerm Y] connect $mux_out
  set data [$copy findITerm D]
  $data disconnect
  $data connect $mux_out
  foreach cell [list $inverter $mux] {
    $cell setLocation {*}[row_point $x $y]
    $cell setPlacementStatus PLACED
  }
  return 1
}

# Register copies and where each joins the chains (restitch_by_leaf in scan.tcl): "lane K" for a lane copy, which
# joins one of lane K's chain prefixes, and "top" for an enable copy, which joins one of the top's own chains.
set register_copy_chains [dict create]

# Copy of a cone at x y, whose output takes over the given loads of net. With skip_buffers, the cone's buffers are
# left out and each copied cell reads the copy of the net ahead of them.
proc copy_cone {net cone name x y loads {chain_target ""} {skip_buffers 0}} {
  global register_leaves register_copy_chains
  lassign $cone cells registers
  set mapped [dict create]
  set index 0
  foreach register $registers {
    set key [clock_key [[$register findITerm CLK] getNet]]
    if {![dict exists $register_leaves $key]} {
      return 0
    }
  }
  foreach register $registers {
    lassign [copy_instance $register ${name}_r$index] copy outputs
    set mapped [dict merge $mapped $outputs]
    set clock [$copy findITerm CLK]
    $clock disconnect
    $clock connect [copy_leaf [clock_key [[$register findITerm CLK] getNet]] $x $y]
    $copy setLocation {*}[row_point $x $y]
    $copy setPlacementStatus PLACED
    place_copy_ties $x $y
    add_copy_scan_mux $copy $register $x $y
    dict set register_copy_chains [$copy getName] \
      [expr {$chain_target eq "" ? "top" : $chain_target}]
    incr index
  }
  # Nets behind a left-out buffer stand for the net at its input
  set through [dict create]
  if {$skip_buffers} {
    set kept {}
    foreach cell $cells {
      if {[string match BUF* [[$cell getMaster] getName]]} {
        dict set through [[[$cell findITerm Y] getNet] getName] [[$cell findITerm A] getNet]
      } else {
        lappend kept $cell
      }
    }
    set cells $kept
  }
  foreach cell $cells {
    lassign [copy_instance $cell ${name}_c$index] copy outputs
    foreach iterm [$copy getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set input [$iterm getNet]
      while {[dict exists $through [$input getName]]} {
        set input [dict get $through [$input getName]]
      }
      if {[dict exists $mapped [$input getName]]} {
        set source [dict get $mapped [$input getName]]
        $iterm disconnect
        $iterm connect $source
      }
    }
    set mapped [dict merge $mapped $outputs]
    $copy setLocation {*}[row_point $x $y]
    $copy setPlacementStatus PLACED
    place_copy_ties $x $y
    incr index
  }
  set output [dict get $mapped [$net getName]]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $index
}

set register_leaves [register_leaves]

# Lane update copies
# The tracker and decoder updates and advance reach all four lanes from one register, and each row's header reaches
# its lane from the ingress register at the west edge. Flat timing of the third pass
# read -173.5 ps at u_lane0 on trk_wr_line[11], whose register sat between the lanes and crossed 250 um of wire,
# where the lane's input budget leaves 350 ps from the mean clock edge for clock-to-output and wire. Each lane
# therefore gets its own copy of each such register, with the inverter behind it, in the channel at its pins.
set lane_copies 0
set port_copies 0
set port_originals [dict create]
set lane_skipped {}
set logic_copies 0
set freed_nets {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane_inst [$block findInst $lane]
  foreach iterm [$lane_inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    # Every input that a register drives across the top gets a copy: the broadcasts, the rows' headers and valids,
    # and the lane reset, which synthesis merges into one register for all four lanes (lane_rst_n[0] reached u_lane0
    # through 8 buffers over 226 um in the sixteenth pass's clock stage).
    if {![$iterm isInputSignal] || ![regexp {^(trk_wr_|dec_wr_|advance|in_hdr|in_valid|lane_rst_n)} $pin]} {
      continue
    }
    set net [$iterm getNet]
    # The placement's repair buffers the far lane's broadcasts hardest: in the fifteenth pass advance and
    # dec_wr_data[15] and [25] reached u_lane0 through 9 buffers and an inverter, and a limit of 8 cells left exactly
    # those without a copy (advance into u_lane0 at -104.9 ps after the ECO's setup session).
    set cone [register_cone $net 16 4]
    if {![llength $cone]} {
      lappend lane_skipped "$lane/$pin"
      continue
    }
    set copy_name [string map {[ _ ] _ . _} "lane_copy_${lane}_$pin"]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$lane_inst getBBox] yMax] + round(3 * $dbu)}]
    # The copy is the register, with one inverter where the path inverts. Until the thirteenth pass that inverter
    # had to be the register's own load, and a path with a repair buffer ahead of it went without a copy
    # (row_hdr[252] to u_lane3/in_hdr[12] among them); any inverter of the path now serves, with its input taken
    # from the copied register.
    lassign $cone cells registers
    set inverters {}
    set other 0
    foreach cell $cells {
      set master [[$cell getMaster] getName]
      if {[string match INV* $master]} {
        lappend inverters $cell
      } elseif {![string match BUF* $master]} {
        set other 1
      }
    }
    # An input that logic drives from several registers (trk_wr_valid, the AND of the snoop's update and ready
    # registers, which every lane read through one gate in the sixteenth pass) gets a copy of that logic and its
    # registers without the buffers, beside the lane pin, or, where a register captures a port, at the split point
    # on the way from that port (port_split_point).
    if {$other || [llength $registers] != 1} {
      set source $net
      while {[set driver [$source getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set source [[[$driver getInst] findITerm A] getNet]
      }
      foreach register $registers {
        set port [port_read_by $register]
        if {$port ne ""} {
          lassign [port_split_point $port $x $y] x y
          break
        }
      }
      if {![copy_cone $source $cone $copy_name $x $y [list $iterm] [list lane [string index $lane end]] 1]} {
        lappend lane_skipped "$lane/$pin"
        continue
      }
      lappend freed_nets $net
      incr lane_copies
      incr logic_copies
      continue
    }
    set cells [expr {[llength $inverters] % 2 ? [list [lindex $inverters 0]] : {}}]
    if {[llength $registers] != 1 || [[lindex $registers 0] findITerm QN] eq "NULL"} {
      lappend lane_skipped "$lane/$pin"
      continue
    }
    if {[llength $cells]} {
      set source [[[lindex $cells 0] findITerm Y] getNet]
    } else {
      set source [[[lindex $registers 0] findITerm QN] getNet]
    }
    # A copy of a register that captures a port goes between the port and the lane. Until the thirteenth pass such
    # registers were not copied, since the fifth pass's lane copies of trk_wr_line at the lane pins, which take
    # snp_line straight from its pins, missed setup by 98.0 ps at TT; each register then stood at its port and
    # crossed the die to every lane, and in the thirteenth pass's ECO the lane inputs missed their budgets by up
    # to 138.6 ps at SS (row_hdr[252] at the west edge to u_lane3/in_hdr[12], 355 um; trk_wr_line[21] at the
    # south edge to all four lanes).
    set port [port_read_by [lindex $registers 0]]
    if {$port ne ""} {
      lassign [port_split_point $port $x $y] x y
    }
    if {![copy_cone $source [list $cells $registers] $copy_name $x $y [list $iterm] [list lane [string index $lane end]]]} {
      lappend lane_skipped "$lane/$pin"
      continue
    }
    if {[llength $cells]} {
      set input [[$block findInst ${copy_name}_c1] findITerm A]
      $input disconnect
      $input connect [[[$block findInst ${copy_name}_r0] findITerm QN] getNet]
    }
    if {$port ne ""} {
      dict lappend port_originals [[lindex $registers 0] getName] ${copy_name}_r0
      incr port_copies
    }
    lappend freed_nets $net
    incr lane_copies
  }
}
set removed [remove_unloaded_buffers $freed_nets]

# A load that carries only the chain on: a scan input, a lane's scan input, or a buffer that the placement's repair
# put on a chain link, or the one in front of a scan output, whose loads carry only the chain
proc carries_chain_only {iterm {depth 0}} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [$inst getMaster]
  if {($pin eq "SI" && [string match SDFH* [$master getName]]) || ($pin eq "B2" && [string match *_scan_mux [$inst getName]])
      || ([$master isBlock] && [string match scan_in* $pin])} {
    return 1
  }
  if {$depth >= 8 || $pin ne "A" || ![string match BUF* [$master getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
    incr loads
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    if {![carries_chain_only $load [expr {$depth + 1}]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# A register that captures a port and loads nothing but its chain once its lanes have copies (a row's header bit
# reaches one lane) gives its place to its first copy: the copy takes the original's chain load and name, and the
# original goes, so that no register stands at the port for its chain alone.
set replaced 0
set replaced_copies {}
set chain_buffer_master BUFx2_ASAP7_75t_R
dict for {name copies} $port_originals {
  set original [$block findInst $name]
  set copy [$block findInst [lindex $copies 0]]
  if {$original eq "NULL" || $copy eq "NULL"} {
    continue
  }
  set output [[$original findITerm QN] getNet]
  if {[llength [$output getBTerms]]} {
    continue
  }
  set chain_loads {}
  set functional 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[carries_chain_only $iterm]} {
      lappend chain_loads $iterm
    } else {
      set functional 1
    }
  }
  if {$functional} {
    continue
  }
  # The chain loads move to the copy until the restitch links the chains again
  set copy_output [[$copy findITerm QN] getNet]
  foreach iterm $chain_loads {
    $iterm disconnect
    $iterm connect $copy_output
  }
  foreach iterm [$original getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $original
  if {![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
  # The copy stands in its original's place on the chain
  dict unset register_copy_chains [$copy getName]
  $copy rename $name
  lappend replaced_copies $name
  incr replaced
}
puts "copies: $lane_copies lane update copies ($port_copies of registers that capture a port, $replaced of which took their original's place, $logic_copies of logic from several registers), $removed buffers left driving nothing removed; not copied: $lane_skipped"


# Enable copies
# They follow the lane copies, whose gated registers may bring gate copies of their own.
# Copies of one gate share its enable net, whose wire crossed the die to the far copies: the third pass missed
# setup by 115 ps at u_south_gate.u_icg_4/ENA, with four repeaters after the enable logic. The enable logic and its
# registers are therefore copied beside each group of gate copies within 40 um of each other, and the group nearest
# the original logic keeps it. Each enable is still registered at the edge before the gate opens.
set enable_groups 0
set enable_cells 0
set enable_skipped {}
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $lane_gates} {
    dict lappend enable_nets [[[$inst findITerm ENA] getNet] getName] [$inst findITerm ENA]
  }
}
dict for {name pins} $enable_nets {
  if {[llength $pins] < 2} {
    continue
  }
  set net [$block findNet $name]
  set cone [register_cone $net]
  if {![llength $cone]} {
    lappend enable_skipped $name
    continue
  }
  set groups {}
  foreach pin $pins {
    lassign [location [$pin getInst]] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($group_x - $x) + abs($group_y - $y) < 40 * $dbu} {
        lappend members $pin
        set count [llength $members]
        lset groups $index [list [expr {($group_x * ($count - 1) + $x) / $count}] \
          [expr {($group_y * ($count - 1) + $y) / $count}] $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  lassign [location [[$net getFirstOutput] getInst]] logic_x logic_y
  set keep 0
  set best_distance -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] x y
    set distance [expr {abs($x - $logic_x) + abs($y - $logic_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set keep $index
      set best_distance $distance
    }
  }
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $keep} {
      continue
    }
    lassign [lindex $groups $index] x y members
    set cells [copy_cone $net $cone enable_copy${enable_groups} $x $y $members]
    if {!$cells} {
      lappend enable_skipped $name
      break
    }
    incr enable_cells $cells
    incr enable_groups
  }
}
puts "copies: $enable_groups enable copies of $enable_cells cells in all; not copied: $enable_skipped"
puts "copies: $copy_taps taps added for copies out of reach of their clock's leaves"

# A tap whose registers all gave their places to copies hung elsewhere drives nothing: in the fourteenth pass's
# first clock stage the balance aimed u_ingress_gate.u_icg_7, whose tree read 0.0 ps once the copies were made,
# at leaves that it did not have, by 193 delay buffers (6.7 ns), and its enable took hundreds of hold buffers. Such a tap, a copy of its gate or a tap buffer, is taken off with any gate behind it before the trees and
# branches are built; a gate of the RTL stays.
proc tap_leaf_count {net} {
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
set emptied {}
foreach tap $taps {
  set inst [$tap getInst]
  if {![regexp {\.u_icg_\d+$|_c\d+$|^clock_free_tap} [$inst getName]]} {
    continue
  }
  set output [expr {[is_gate $inst] ? "GCLK" : "Y"}]
  if {[tap_leaf_count [[$inst findITerm $output] getNet]] == 0} {
    lappend emptied $tap
  }
}
set emptied_names {}
foreach tap $emptied {
  set inst [$tap getInst]
  lappend emptied_names [$inst getName]
  set cells [list $inst]
  set pending [list [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|ICG)} [[$cell getMaster] getName]]} {
        lappend cells $cell
        lappend pending [[$cell findITerm [expr {[is_gate $cell] ? "GCLK" : "Y"}]] getNet]
      }
    }
  }
  set taps [lsearch -all -inline -not -exact $taps $tap]
  foreach cell [lreverse $cells] {
    set output [[$cell findITerm [expr {[is_gate $cell] ? "GCLK" : "Y"}]] getNet]
    odb::dbInst_destroy $cell
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
}
puts "copies: [llength $emptied] taps left without registers taken off: $emptied_names"

# Chain links of the copies
# A copy stands beside the loads that it serves, and its chain link, once the restitch has made it, may cross to
# another leaf. Such a link (more than chain_buffer_reach from the copy) leaves the copy through a buffer beside it,
# so that the copy's output does not carry that wire: in a trial clock stage of the thirteenth pass without it, a
# port register's copy drove the wire back to the chain's next flop from an SDFHx1 at 149 ps of slew (row_hdr[10]
# to u_lane0/in_hdr[10], -50.4 ps). A link to a neighbour on the same leaf stays a plain wire.
set chain_buffer_reach [expr {30 * $dbu}]
proc buffer_copy_chain_links {names} {
  global block chain_buffer_master chain_buffer_reach
  set buffered 0
  foreach name $names {
    set copy [$block findInst $name]
    if {$copy eq "NULL"} {
      error "copies: no register copy $name"
    }
    set output [[$copy findITerm QN] getNet]
    lassign [location $copy] x y
    set chain_loads {}
    set far 0
    set functional 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[carries_chain_only $iterm]} {
        lappend chain_loads $iterm
        lassign [$iterm getAvgXY] found load_x load_y
        if {!$found} {
          lassign [location [$iterm getInst]] load_x load_y
        }
        if {abs($load_x - $x) + abs($load_y - $y) > $chain_buffer_reach} {
          set far 1
        }
      } else {
        set functional 1
      }
    }
    if {!$far || !$functional} {
      continue
    }
    set buffer [new_buffer ${name}_chain $chain_buffer_master $x $y]
    set net [odb::dbNet_create $block ${name}_chain_net]
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    foreach iterm $chain_loads {
      $iterm disconnect
      $iterm connect $net
    }
    incr buffered
  }
  puts "copies: $buffered chain links of register copies behind a buffer"
}
