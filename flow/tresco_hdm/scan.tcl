# Top scan: muxes for the asynchronous port flops, their place on the chains, and the chain file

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
  if {[llength $loads] != 1} {
    error "scan: net [$net getName] drives [llength $loads] chain inputs"
  }
  return [lindex $loads 0]
}

proc muxed_flop {mux} {
  return [[ord::get_db_block] findInst [string range [$mux getName] 0 end-[string length _scan_mux]]]
}

# Each muxed flop joins a stitched chain right after the nearest scan flop of its own clock port.
proc join_muxed_flops {} {
  set block [ord::get_db_block]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend scan_flops [clock_source $inst] [list $inst $x $y]
    }
  }

  foreach mux [$block getInsts] {
    if {![string match *_scan_mux [$mux getName]]} {
      continue
    }
    set flop [muxed_flop $mux]
    set source [clock_source $flop]
    lassign [$flop getLocation] x y
    set nearest ""
    set best -1
    foreach item [dict get $scan_flops $source] {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest [lindex $item 0]
      }
    }

    set link [[$nearest findITerm QN] getNet]
    set next [chain_load $link]
    set output [[$flop findITerm QN] getNet]
    $next disconnect
    $next connect $output
    set scan_input [$mux findITerm B2]
    $scan_input disconnect
    $scan_input connect $link
    puts "scan: [$flop getName] ($source) after [$nearest getName]"
  }
}

# Chain file for the scan flush: each chain from its scan_in bit to its scan_out bit, flops in shift order. It is
# written right after stitching, before repair can put buffers on the links.
proc write_scan_chains {path chains} {
  set block [ord::get_db_block]
  set channel [open $path w]
  puts $channel "# tresco_hdm own chains, written by flow/tresco_hdm/place.tcl"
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
