# Floorplan and scan targets of a placed level: openroad -exit scripts/check_floorplan.tcl, with LEVEL (and CHECK_ODB)
source $::env(ROOT)/flow/$::env(LEVEL)/setup.tcl
read_kit_liberty [expr {[info exists macros] ? $macros : {}}]
if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  open_stage 3_place
}
read_sdc $func_sdc

# Targets of the specification
set layer_limit [dict get {hdm_lane M6 tresco_hdm M7} $level]
set utilization_limits [dict get {hdm_lane {56.0 60.0} tresco_hdm {}} $level]
set chain_limit 1200
set channel_limit 12.0

# Macro orientations of the plan's floorplan: lanes upright, SRAMs upright or mirrored about the y axis (the first of
# each data pair and the west queue column face their pins into the gap), never rotated or flipped upside down
set macro_orientations [dict get {hdm_lane {} tresco_hdm {hdm_lane R0 fakeram7_64x256 {R0 MY} fakeram7_64x21 {R0 MY}
  fakeregfile_32x46 {R0 MY}}} $level]

set failures 0
proc result {item passed text} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
  if {!$passed} {
    incr failures
  }
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline fixed at RTL freeze
set frozen_die [dict get {hdm_lane {46.332 102.06} tresco_hdm {440.64 276.48}} $level]
set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
result outline [expr {abs([lindex $die_size 0] - [lindex $frozen_die 0]) < 0.001
    && abs([lindex $die_size 1] - [lindex $frozen_die 1]) < 0.001}] \
  [format "die %.3f x %.3f um (fixed %.3f x %.3f um)" {*}$die_size {*}$frozen_die]

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
if {[llength $utilization_limits]} {
  lassign $utilization_limits low high
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (target %.0f to %.0f%%)" $utilization $low $high]
} else {
  result utilization 1 [format "%.1f%% (no target at this level)" $utilization]
}

# Macros: orientation and a clear halo
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  result macros 1 "none at this level"
} elseif {![info exists macro_halo] || ![dict size $macro_orientations]} {
  result macros 0 "macro_halo or the macro orientations are not set for $level"
} else {
  set halo [expr {round($macro_halo * $dbu)}]
  set wrong {}
  set crowded {}
  foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $macro_orientations $master_name]
        || [$inst getOrient] ni [dict get $macro_orientations $master_name]} {
      lappend wrong "[$inst getName]:[$inst getOrient]"
    }
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $halo}]
    set y_low [expr {[$box yMin] - $halo}]
    set x_high [expr {[$box xMax] + $halo}]
    set y_high [expr {[$box yMax] + $halo}]
    foreach other [$block getInsts] {
      if {$other eq $inst || [[$other getMaster] isBlock]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < $x_high && [$other_box xMax] > $x_low
          && [$other_box yMin] < $y_high && [$other_box yMax] > $y_low} {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  result orientation [expr {![llength $wrong]}] "[llength $macros] macros, wrong: [lrange $wrong 0 9]"
  result halo [expr {![llength $crowded]}] "[format %.1f $macro_halo] um around each macro, cells inside: [lrange $crowded 0 9]"
}

# Channels between the lanes, side by side in the middle of the top
set lanes {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "hdm_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
  }
}
if {[llength $lanes] > 1} {
  set lanes [lsort -integer -index 0 $lanes]
  set widths {}
  set widest 0.0
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set width [expr {([lindex $lanes $index 0] - [lindex $lanes [expr {$index - 1}] 1]) / double($dbu)}]
    lappend widths [format %.1f $width]
    set widest [expr {max($widest, $width)}]
  }
  result channels [expr {$widest <= $channel_limit}] "between lanes: $widths um (at most $channel_limit)"
}

# Pin sides and layers
set sides {}
foreach side {north south east west} {
  if {[info exists ${side}_ports]} {
    foreach port [get_ports [set ${side}_ports]] {
      dict set sides [get_full_name $port] $side
    }
  }
}
if {[info exists clock_port]} {
  dict set sides $clock_port south
}
set misplaced {}
set high_pins {}
set unassigned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $sides $name]} {
    lappend unassigned $name
    continue
  }
  set box [$bterm getBBox]
  set on [dict create \
    north [expr {[$box yMax] == [$die yMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] \
    east [expr {[$box xMax] == [$die xMax]}] \
    west [expr {[$box xMin] == [$die xMin]}]]
  if {![dict get $on [dict get $sides $name]]} {
    lappend misplaced $name
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $layer_limit] getRoutingLevel]} {
        lappend high_pins $name
      }
    }
  }
}
result pin_sides [expr {![llength $misplaced] && ![llength $unassigned]}] \
  "[llength [$block getBTerms]] ports, off their side: [lrange $misplaced 0 9], on no side: [lrange $unassigned 0 9]"
if {[info exists clock_port]} {
  set box [[$block findBTerm $clock_port] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
  result clock_pin [expr {$offset <= 2.0}] [format "%s %.2f um from the middle of the edge" $clock_port $offset]
}

# Routing layers: the flow's setting, pins, and any wire already drawn
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set limit_level [[$tech findLayer $layer_limit] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT]
        && [[$decoder getLayer] getRoutingLevel] > $limit_level} {
      incr high_wires
      break
    }
  }
}
result layers [expr {$max_level <= $limit_level && ![llength $high_pins] && $high_wires == 0}] \
  "flow top layer $max_layer, limit $layer_limit, pins above: [llength $high_pins], nets above: $high_wires"

# Scan chains, traced from each scan_in port through repair buffers to a scan_out port
proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc next_on_chain {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  # At the top, a lane chain's prefix of top flops ends at the lane's scan input
  foreach iterm [loads_of $net] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      return [list lane [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach iterm [loads_of $net] {
    if {[scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
    # A flop with an asynchronous reset has no scan twin: the chain enters it through a mux in front of its D pin
    # (input B2 of <flop>_scan_mux), and leaves it from QN like a scan flop.
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "B2" && [string match *_scan_mux [$inst getName]]} {
      set flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-[string length _scan_mux]]]
      if {$flop ne "NULL"} {
        return [list flop $flop]
      }
    }
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set step [next_on_chain [$out getNet]]
        if {[llength $step]} {
          return $step
        }
      }
    }
  }
  return {}
}

set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    lappend flops $inst
  } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}

set lengths {}
set problems {}
set on_chain 0

# The lane's own chains, by scan input, from its chain file: a top chain that enters a lane counts the lane chain's
# flops too, and goes on from the matching scan output
set lane_chain_lengths [dict create]
if {$level eq "tresco_hdm"} {
  set lane_chain_file [expr {[info exists ::env(SCAN_LANE_CHAINS)] ? $::env(SCAN_LANE_CHAINS)
    : "$::env(ROOT)/$::env(BUILD)/hdm_lane/scan_chains.txt"}]
  if {![file readable $lane_chain_file]} {
    result scan_chains 0 "no lane chain file $lane_chain_file"
  } else {
    set channel [open $lane_chain_file]
    while {[gets $channel line] >= 0} {
      if {[string match "chain *" $line]} {
        dict set lane_chain_lengths [lindex $line 1] [list [lindex $line 2] [lindex $line 4]]
      }
    }
    close $channel
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name]} {
    continue
  }
  set length 0
  set clocks {}
  set step {}
  if {[$bterm getNet] ne "NULL"} {
    set step [next_on_chain [$bterm getNet]]
  }
  set scan_length 0
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    incr length
    if {[scan_flop $inst]} {
      incr scan_length
    }
    if {$length > [llength $flops]} {
      lappend problems "$name loops"
      break
    }
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      if {[get_full_name $clock] ni $clocks} {
        lappend clocks [get_full_name $clock]
      }
    }
    if {[string match *.meta* [$inst getName]]} {
      lappend problems "$name holds synchronizer first stage [$inst getName]"
    }
    set step [next_on_chain [[$inst findITerm QN] getNet]]
    if {[lindex $step 0] eq "lane"} {
      lassign $step - lane input
      if {![dict exists $lane_chain_lengths $input]} {
        lappend problems "$name enters [$lane getName]/$input, which no lane chain starts at"
        set step {}
        break
      }
      lassign [dict get $lane_chain_lengths $input] output lane_length
      incr length $lane_length
      set lane_output [$lane findITerm $output]
      if {$lane_output eq "NULL" || [$lane_output getNet] eq "NULL"} {
        lappend problems "$name leaves [$lane getName] at $output, which drives nothing"
        set step {}
        break
      }
      set step [next_on_chain [$lane_output getNet]]
    }
  }
  incr on_chain $scan_length
  lappend lengths "$name:$length"
  if {$length == 0} {
    continue
  }
  if {$length > $chain_limit} {
    lappend problems "$name has $length flops"
  }
  if {[llength $clocks] != 1} {
    lappend problems "$name clocks: $clocks"
  }
  if {[lindex $step 0] ne "port"} {
    lappend problems "$name reaches no scan output"
  }
}
if {$on_chain == 0} {
  result scan_chains 0 "not stitched: none of [llength $flops] scan flops is on a chain"
} else {
  if {$on_chain != [llength $flops]} {
    lappend problems "[expr {[llength $flops] - $on_chain}] scan flops on no chain"
  }
  result scan_chains [expr {![llength $problems]}] "$lengths [lrange $problems 0 9]"
}
result scan_flops [expr {$plain_flops == 0 || $level ne "hdm_lane"}] \
  "[llength $flops] scan flops, $plain_flops flops without scan"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures items)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
