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
proc restitch_by_leaf {chain_file} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set chains {}
  set channel [open $chain_file]
  while {[gets $channel line] >= 0} {
    if {[string match "chain *" $line]} {
      lassign $line - input output clock
      set flops {}
    } elseif {$line eq "end"} {
      lappend chains [list $input $output $clock $flops]
    } elseif {![string match "#*" $line]} {
      lappend flops [$block findInst $line]
    }
  }
  close $channel

  set links 0
  set abandoned {}
  foreach chain $chains {
    lassign $chain input output clock flops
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
  foreach chain $chains {
    lappend ports {*}[lrange $chain 0 2]
  }
  write_scan_chains $chain_file $ports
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
