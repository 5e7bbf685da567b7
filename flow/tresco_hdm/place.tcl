# Top placement: timing-driven global placement, lane gates at their lanes, repair and legal placement
source $::env(ROOT)/flow/tresco_hdm/setup.tcl

read_kit_liberty $macros
open_stage 2_floorplan
read_sdc $func_sdc
set_kit_dont_use
set_kit_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Output port registers beside their pins
# Left to the placer, the crossbar line registers sat between the two bands that feed their muxes, and the wire on
# to the east pins cost up to 184 ps of the 520 ps that the port budget leaves. Each register that drives an output
# through buffers and inverters alone is set in the rows next to its pin and held there during global placement, so
# that the logic in front of it is placed toward it. Legalization later moves it by a few sites at most.
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The gate in front of a port register goes beside it as well. Left free, the crossbar line muxes stayed with the
# read-line registers that feed them, and the mux output then crossed the die to the register: 380 ps of wire.
proc port_data_driver {register} {
  set net [[$register findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[regexp {^(SDFH|DFF|TIE)} [[$inst getMaster] getName]] || [llength [$inst getITerms]] > 8} {
    return ""
  }
  return $inst
}

# Each row keeps the spans already taken, and a register goes to the first free spot from its start point in the
# given direction.
proc free_spot {row_key start step width} {
  global taken_spans
  set x $start
  while {1} {
    set clear 1
    if {[dict exists $taken_spans $row_key]} {
      foreach span [dict get $taken_spans $row_key] {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      dict lappend taken_spans $row_key [list $x [expr {$x + $width}]]
      return $x
    }
    incr x $step
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set edge_clearance [expr {4 * $site_width}]
set taken_spans [dict create]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set register [port_register $bterm]
  if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [expr {[[$register getMaster] getWidth] + 2 * $place_pad * $site_width}]

  # Row next to the pin: on the east and west edges the row at the pin's height, on the south and north edges the
  # outermost row that reaches the pin's column
  set best ""
  set best_distance -1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$pin_box xMax] >= [$die xMax] || [$pin_box xMin] <= [$die xMin]} {
      if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
        continue
      }
      set distance [expr {min(abs($pin_x - [$box xMin]), abs($pin_x - [$box xMax]))}]
    } else {
      if {$pin_x < [$box xMin] || $pin_x >= [$box xMax]} {
        continue
      }
      set distance [expr {min(abs($pin_y - [$box yMin]), abs($pin_y - [$box yMax]))}]
    }
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  set box [$best getBBox]
  set row_key [$box yMin]
  if {[$pin_box xMax] >= [$die xMax]} {
    set start [expr {[$box xMax] - $edge_clearance - $width}]
    set step [expr {-$site_width}]
  } elseif {[$pin_box xMin] <= [$die xMin]} {
    set start [expr {[$box xMin] + $edge_clearance}]
    set step $site_width
  } else {
    set start [expr {[$box xMin] + (($pin_x - [$box xMin]) / $site_width) * $site_width}]
    set step $site_width
  }
  set cells [list $register]
  set data_driver [port_data_driver $register]
  if {$data_driver ne ""} {
    lappend cells $data_driver
  }
  foreach cell $cells {
    set width [expr {[[$cell getMaster] getWidth] + 2 * $place_pad * $site_width}]
    set x [free_spot $row_key $start $step $width]
    $cell setOrient [$best getOrient]
    $cell setLocation [expr {$x + $place_pad * $site_width}] [$box yMin]
    $cell setPlacementStatus FIRM
    lappend port_registers $cell
  }
}
puts "port registers: [llength $port_registers] registers and their data gates set beside their pins"

# Memory input logic beside its macros
# Left to the placer, logic whose only loads are SRAM pins sits where its inputs pull it, which can be across the die
# from the macros: the seventeenth pass put the address gates of the north write buffer's bank 0 beside the drivers
# of their other inputs, 280 um from the bank, and the wire from gate to macro pin took 338 ps of a 923 ps path
# (runs/top_seventeenth_pass.rst). The memory input cone is every cell within four logic levels (buffers and
# inverters not counted) of an SRAM address, enable or write-enable input whose loads are all SRAM input pins or
# cells of the cone. Write data pins start no cone: their bits come from registers through an inverter, a repeater of
# the register's wire, and the parity trees of the check macros take their 32 inputs from those registers, so moving
# them would move the long wires in front of them and shorten none. Each cell of the cone is set in the free row spot
# nearest the centre of the SRAM pins that it reaches and held there during global placement, as the port registers
# are, so that the logic in front of the cone is placed toward the macros. A trial that moved the cone after global
# placement and ran it again from there found nothing to do (the placement had already converged), and the address
# path still crossed the die twice. The report lists each cell of the cone and its distance from its pins.
set macro_input_reach 30.0
set macro_input_levels 4
set sram_masters [list $data_master $check_master $queue_master]

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# Write data pins of the SRAMs, which start no cone
set sram_data_pins {^(wd_in|wdata_in|wmask_in)}

proc is_sram {inst} {
  global sram_masters
  return [expr {[[$inst getMaster] getName] in $sram_masters}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The signal outputs of a cell
proc signal_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Candidates: every cell that reaches an SRAM address or enable input within the given logic levels, buffers and
# inverters not counted
proc memory_input_candidates {levels} {
  global block sram_data_pins
  set candidates [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    if {![is_sram $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
          && ![regexp $sram_data_pins [[$iterm getMTerm] getName]]} {
        lappend frontier [list [$iterm getNet] 0]
      }
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net level
      if {[llength [$net getBTerms]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $candidates $name] || [is_sram $inst] || [regexp {^TIE} [[$inst getMaster] getName]]} {
        continue
      }
      set repeater [expr {[is_buffer $inst] || [is_inverter $inst]}]
      if {!$repeater && $level >= $levels} {
        continue
      }
      dict set candidates $name $inst
      set input_level [expr {$repeater ? $level : $level + 1}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lappend next [list [$iterm getNet] $input_level]
        }
      }
    }
    set frontier $next
  }
  return $candidates
}

# The cone: candidates whose loads are all SRAM input pins or cone cells, found by dropping the others until none
# drops
proc memory_input_cone {candidates} {
  set cone $candidates
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      set outputs [signal_outputs $inst]
      set keep [expr {[llength $outputs] > 0}]
      foreach output $outputs {
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
          set keep 0
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {!([is_sram $load] && [$iterm isInputSignal]) && ![dict exists $cone [$load getName]]} {
            set keep 0
          }
        }
      }
      if {!$keep} {
        dict unset cone $name
        set changed 1
      }
    }
  }
  return $cone
}

# The SRAM input pins that a cone cell reaches through the cone
proc cone_sram_pins {inst cone} {
  set pins {}
  set seen [dict create [$inst getName] 1]
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach output [signal_outputs $cell] {
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[is_sram $load]} {
            lappend pins $iterm
          } elseif {[dict exists $cone [$load getName]] && ![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend next $load
          }
        }
      }
    }
    set frontier $next
  }
  return $pins
}

proc pins_center {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [center [$pin getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc cell_distance {inst point} {
  lassign [center [$inst getBBox]] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# The free row spot nearest a point for a cell of the given width (padding included), taken at once
proc nearest_free_spot {x y width} {
  global block taken_spans
  set best ""
  set best_distance -1
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance_y [expr {abs([$box yMin] - $y)}]
    if {$best_distance >= 0 && $distance_y >= $best_distance} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set row_key [$box yMin]
    set spans [expr {[dict exists $taken_spans $row_key] ? [dict get $taken_spans $row_key] : {}}]
    set candidates [list [expr {$x - $width / 2}]]
    foreach span $spans {
      lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    foreach candidate $candidates {
      set candidate [expr {min(max($candidate, [$box xMin]), [$box xMax] - $width)}]
      set candidate [expr {[$box xMin] + (($candidate - [$box xMin]) / $site_width) * $site_width}]
      if {$candidate < [$box xMin]} {
        continue
      }
      set clear 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
          set clear 0
          break
        }
      }
      set distance [expr {abs($candidate + $width / 2 - $x) + $distance_y}]
      if {$clear && ($best_distance < 0 || $distance < $best_distance)} {
        set best [list $row $candidate]
        set best_distance $distance
      }
    }
  }
  if {$best ne ""} {
    lassign $best row candidate
    dict lappend taken_spans [[$row getBBox] yMin] [list $candidate [expr {$candidate + $width}]]
  }
  return $best
}

set cone [memory_input_cone [memory_input_candidates $macro_input_levels]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set targets [dict create]
set order {}
dict for {name inst} $cone {
  set pins [cone_sram_pins $inst $cone]
  if {![llength $pins]} {
    continue
  }
  dict set targets $name [pins_center $pins]
  lappend order [list $name [llength $pins]]
}
# Cells with the fewest pins, the ones nearest the macros, take the spots nearest the pins first
set cone_names {}
foreach item [lsort -integer -index 1 $order] {
  set name [lindex $item 0]
  set inst [dict get $cone $name]
  lassign [dict get $targets $name] x y
  set width [expr {[[$inst getMaster] getWidth] + 2 * $place_pad * $site_width}]
  set spot [nearest_free_spot $x $y $width]
  if {$spot eq ""} {
    error "macro inputs: no free row spot for $name"
  }
  lassign $spot row candidate
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$candidate + $place_pad * $site_width}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend cone_names $name
}
set macro_input_count [llength $cone_names]

# Global placement
# Buses from the west to the east edge pull some registers over the lanes, which have no rows, so legalization
# gets a window of 80 by 40 um to bring them back to the channels.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
global_placement -timing_driven -density $place_density -pad_left $place_pad -pad_right $place_pad

# The memory input cone after global placement
set worst_cone 0.0
set far_cone 0
set channel [open [report_file 3_place_macro_inputs.txt] w]
puts $channel "# cells of the memory input cone, held beside their SRAM pins during global placement"
puts $channel [format "%-70s %-24s %5s %12s" cell master pins distance_um]
set cone_gone 0
foreach name $cone_names {
  # The timing-driven placement's repair can take out a buffer of the cone
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr cone_gone
    continue
  }
  set distance [expr {[cell_distance $inst [dict get $targets $name]] / double($dbu)}]
  set worst_cone [expr {max($worst_cone, $distance)}]
  if {$distance > $macro_input_reach} {
    incr far_cone
  }
  puts $channel [format "%-70s %-24s %5d %12.1f" $name [[$inst getMaster] getName] \
    [llength [cone_sram_pins $inst $cone]] $distance]
  $inst setPlacementStatus PLACED
}
close $channel
puts [format "macro inputs: a cone of %d cells held beside their SRAM pins, %d taken out by the placement's repair,\
  %d farther than %.0f um (worst %.1f um)" $macro_input_count $cone_gone $far_cone $macro_input_reach $worst_cone]

foreach register $port_registers {
  $register setPlacementStatus PLACED
}

# Scan chains by location
# Nine core_clk chains, one cfg_clk chain and a prefix of core_clk flops ahead of each lane chain, so that no chain
# mixes clocks. The scan-muxed asynchronous flops are counted with the scan flops, since they were added to the
# nearest chain afterwards before and left three chains at 1,201 and 1,202 flops. The 10,805 core_clk flops cannot
# fit nine chains of 1,200 (eight held 1,201 up to the thirteenth pass), so the lane chains take 2,000 of them first
# (scan.tcl, lane chain prefixes). The library's stitcher takes every flop of the clock, so the prefixes' flops are
# held off it by their clock pins, which are connected again once the columns are stitched.
set lane_entries [lane_chain_entries]
set prefix_flops [stitch_lane_prefixes $lane_entries $lane_chain_prefix $clock_port]
set held_clock_pins {}
foreach flop $prefix_flops {
  set pin [$flop findITerm CLK]
  lappend held_clock_pins $pin [$pin getNet]
  $pin disconnect
}
stitch_scan_chains $core_chain_inputs $core_chain_outputs $clock_port
foreach {pin net} $held_clock_pins {
  $pin connect $net
}
stitch_scan_chains [list $cfg_chain_input] [list $cfg_chain_output] cfg_clk
set chains {}
foreach input $core_chain_inputs output $core_chain_outputs {
  lappend chains $input $output $clock_port
}
lappend chains $cfg_chain_input $cfg_chain_output cfg_clk
set chained [write_scan_chains $stage_dir/scan_chains.txt $chains]
incr chained [write_prefix_chains $stage_dir/scan_chains.txt $lane_entries $clock_port]
# The clock stage stitches the chains again from this copy, and writes scan_chains.txt anew, so that it can run again
file copy -force $stage_dir/scan_chains.txt $stage_dir/scan_chains_placed.txt

set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match *_scan_mux [$inst getName]]} {
    incr scan_flop_count
  }
}
if {$chained != $scan_flop_count} {
  error "scan: $chained flops on the chains, $scan_flop_count scan flops and muxed flops in the design"
}
connect_supplies
estimate_parasitics -placement
report_stage_timing 3_global_place

# Lane gates
# Each lane gate goes to the result channel right below its lane's clock pin, at the same offset for all four, so
# that the trunk reaches them at equal distance. Legalization then moves them by a site or two at most.
set gate_offset 2.16
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $lane_master} {
    continue
  }
  set clock_pin [$lane findITerm lane_clk]
  set gate [[[$clock_pin getNet] getFirstOutput] getInst]
  set pin_box [$clock_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$gate getMaster] getWidth] / 2}]
  set y [expr {[[$lane getBBox] yMin] - round(($macro_halo + $gate_offset) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      $gate setOrient [$row getOrient]
      $gate setLocation $x [$box yMin]
      puts [format "lane gate %s at %.3f %.3f" [$gate getName] [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      break
    }
  }
}

# Port buffers
# buffer_ports skips the test controls and scan inputs, which are under case analysis, so they get theirs by
# insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port [get_ports $held_inputs] {
  set name [get_name $port]
  set net [get_nets [[[$block findBTerm $name] getNet] getName]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name [string map {[ _ ] _} $name]_buffer
}

# Tie cells
# Synthesis leaves one tie cell for each constant, which drives hundreds of pins (the asynchronous flops' unused
# sets, the queue write masks). Each load gets a tie cell of its own nearby.
foreach tie_pin {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  repair_tie_fanout [lindex [get_lib_pins */$tie_pin] 0] -separation 2
}

# Electrical repair
# The resizer leaves nets under case analysis alone, so scan_en (an SE pin on every flop), test_mode and the scan
# inputs are freed while it buffers them.
unset_case_analysis [get_ports $held_inputs]
repair_design
set_case_analysis 0 [get_ports $held_inputs]
connect_supplies

# Legal placement
detailed_placement -max_displacement {80 40}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Setup repair against ideal clocks
# Its new buffers can leave long nets behind, so the electrical repair runs once more after it.
repair_timing -setup -setup_margin 20
repair_design
detailed_placement -max_displacement {80 40}
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_stage_timing 3_place
report_design_area

# Top paths at SS
# The lanes' paths are timed by their own flow, so the list of worst paths leaves out any that starts or ends at a
# lane, and keeps the top's register, SRAM and port paths.
set_ocv_derates
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > [report_file 3_place_endpoints.rpt]
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
  > [report_file 3_place_paths.rpt]

set channel [open [report_file 3_place_top_paths.txt] w]
puts $channel [format "%-60s %-60s %8s" startpoint endpoint slack_ps]
set listed 0
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set lane_path 0
  foreach pin [list $start $end] {
    if {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] ref_name] eq $lane_master} {
      set lane_path 1
    }
  }
  if {$lane_path} {
    continue
  }
  puts $channel [format "%-60s %-60s %8.1f" [get_full_name $start] [get_full_name $end] [get_property $path_end slack]]
  incr listed
  if {$listed == 25} {
    break
  }
}
close $channel

save_stage 3_place

# Picture
# Supply nets are hidden so that the placed cells show, and the resolution is fine enough to draw every cell.
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $stage_dir/placed.png

# Flow rules last, so that a failing run still leaves its database and picture
check_flow_rules
