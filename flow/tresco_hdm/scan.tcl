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

