# Scan flops and clock-gate test enables, by odb on the linked netlist

# DFFHQNx1..x3 become SDFHx1..x3 of the same Vt, with SE on the scan enable. Until the chains are stitched after
# global placement, each SI is tied to its own QN. Flops whose names match keep_patterns (synchronizer first stages)
# stay plain and off the chains. scan_replace is not used because it crashes on ASAP7.
proc insert_scan_flops {scan_enable_port test_enable_port {keep_patterns {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set test_enable [[$block findBTerm $test_enable_port] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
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
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    foreach pin {CLK D QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }

  # Synthesis ties SE of the gates it inserts. Move them to the test enable so that shift clocks through every gate.
  set tie_nets {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && $net eq $test_enable} {
      continue
    }
    $pin disconnect
    $pin connect $test_enable
    if {$net ne "NULL" && $net ni $tie_nets} {
      lappend tie_nets $net
    }
    incr gates
  }
  remove_unloaded_ties $tie_nets

  puts "scan: $swapped flops swapped, $gates clock gates moved to $test_enable_port"
  return $swapped
}

# The RTL ties the scan outputs low. They are cut from their tie cells before placement and left undriven until the
# chains are stitched, because deleting cells after global placement breaks the resizer's view of the netlist.
proc free_scan_outputs {scan_out_pattern} {
  remove_tied_output_buffers $scan_out_pattern
  set block [ord::get_db_block]
  set tie_nets {}
  foreach bterm [$block getBTerms] {
    if {![string match $scan_out_pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {$driven} {
      lappend tie_nets $net
      $bterm disconnect
      $bterm connect [odb::dbNet_create $block "[$bterm getName]_unstitched"]
    }
  }
  remove_unloaded_ties [lsort -unique $tie_nets]
}

# Tie cells left driving nothing
proc remove_unloaded_ties {nets} {
  foreach net $nets {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
    }
  }
}

# The clock gate, or the net, that drives a flop's clock pin
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# The clock port that a flop's clock comes from, through buffers and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# Ports by name, in bit order
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Chains by location: the flops, the scan-muxed asynchronous ones among them, are cut into columns of equal count,
# one chain each, and every column is walked from the north edge (scan_in) to the south edge (scan_out). Inside a
# column the flops of one clock gate stay together, row by row in alternate directions, so that neighbours on a chain
# share a branch of the tree. Ordered by place alone, neighbours sat on different gates and the shift paths took
# several times the hold buffers.
# SDFH has only QN, so each chain inverts at every stage. One call stitches the chains of one clock, a chain for each
# pair of ports, and clock_port (when given) picks the flops whose clock comes from that port.
proc stitch_scan_chains {inputs outputs {clock_port ""}} {
  set block [ord::get_db_block]
  set chain_count [llength $inputs]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set flops {}
  foreach inst [$block getInsts] {
    set flop $inst
    if {[string match *_scan_mux [$inst getName]]} {
      set flop [muxed_flop $inst]
    } elseif {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {$clock_port eq "" || [clock_source $flop] eq $clock_port} {
      lassign [$flop getLocation] x y
      lappend flops [list $flop $x $y]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    set members [dict create]
    foreach item $column {
      dict lappend members [clock_group [lindex $item 0]] $item
    }
    set groups {}
    dict for {group items} $members {
      set total 0
      foreach item $items {
        incr total [lindex $item 2]
      }
      lappend groups [list $group [expr {$total / [llength $items]}]]
    }

    set ordered {}
    foreach group [lsort -integer -decreasing -index 1 $groups] {
      set rows {}
      foreach item [dict get $members [lindex $group 0]] {
        lassign $item inst x y
        set row [expr {$y / $row_height}]
        lappend rows [list $inst [expr {$row % 2 ? $x : -$x}] $row]
      }
      lappend ordered {*}[lsort -integer -decreasing -index 2 [lsort -integer -index 1 $rows]]
    }

    set input [$block findBTerm [lindex $inputs $chain]]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [lindex $inputs $chain]]
      $input connect $net
    }
    foreach item $ordered {
      set pin [scan_input [lindex $item 0]]
      $pin disconnect
      $pin connect $net
      set net [[[lindex $item 0] findITerm QN] getNet]
    }

    set out [$block findBTerm [lindex $outputs $chain]]
    set free_net [$out getNet]
    $out disconnect
    $out connect $net
    if {$free_net ne "NULL" && [llength [$free_net getITerms]] == 0} {
      odb::dbNet_destroy $free_net
    }
    puts "scan: chain $chain from [lindex $inputs $chain] to [lindex $outputs $chain], [llength $ordered] flops in [llength $groups] clock groups"
  }
}

# Synthesis puts a buffer between the tie cell and each tied output port. That buffer is removed here, with the
# port moved onto the tie net, so that free_scan_outputs finds the tie and cuts it. Left in place, the buffer kept a
# net of the port's name after stitching, and the written netlist drove the port twice.
proc remove_tied_output_buffers {port_pattern} {
  set block [ord::get_db_block]
  set removed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match $port_pattern [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    set tie [$tie_net getFirstOutput]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      continue
    }
    $bterm disconnect
    $bterm connect $tie_net
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan: $removed buffers taken off tied $port_pattern ports"
}

# The chain input that a net drives: an SDFH's SI, a scan mux's B2, or the chain's output port
proc chain_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]])
        || ($pin eq "B2" && [string match *_scan_mux [$inst getName]])} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }

  # Chains stitched again after placement end at the port's buffer
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend loads $bterm
        }
      }
    }
  }
  if {[llength $loads] != 1} {
    error "scan: net [$net getName] drives [llength $loads] chain inputs"
  }
  return [lindex $loads 0]
}

# The pin where a chain enters a flop: SI of a scan flop, or B2 of the mux in front of an asynchronous one
proc scan_input {flop} {
  set mux [[ord::get_db_block] findInst [$flop getName]_scan_mux]
  if {$mux ne "NULL"} {
    return [$mux findITerm B2]
  }
  return [$flop findITerm SI]
}

proc muxed_flop {mux} {
  return [[ord::get_db_block] findInst [string range [$mux getName] 0 end-[string length _scan_mux]]]
}

# Chain file for the scan flush: each chain from its scan_in bit to its scan_out bit, flops in shift order. It is
# written right after stitching, before repair can put buffers on the links.
proc write_scan_chains {path chains} {
  set block [ord::get_db_block]
  set channel [open $path w]
  puts $channel "# [$block getName] chains, written by the flow"
  set listed 0
  foreach {input output clock} $chains {
    set net [[$block findBTerm $input] getNet]
    set flops {}
    while {1} {
      set load [chain_load $net]
      if {[string match *dbBTerm $load]} {
        if {[$load getName] ne $output} {
          error "scan: chain from $input ends at [$load getName]"
        }
        break
      }
      set inst [$load getInst]
      if {[string match *_scan_mux [$inst getName]]} {
        set inst [muxed_flop $inst]
      }
      lappend flops [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
    puts $channel "chain $input $output $clock [llength $flops]"
    foreach name $flops {
      puts $channel $name
    }
    puts $channel "end"
    incr listed [llength $flops]
    puts "scan: $input to $output ($clock), [llength $flops] flops"
  }
  close $channel
  return $listed
}
