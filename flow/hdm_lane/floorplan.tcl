# Decode lane floorplan: scan flops, a tall strip at 58%, pins, taps and grid
source $::env(ROOT)/flow/hdm_lane/setup.tcl

read_kit
read_verilog $netlist
link_design $level
set_kit_dont_use

# Scan flops before sizing, so that their area is counted
insert_scan_flops $scan_enable_port $test_enable_port
free_scan_outputs scan_out*
read_sdc $func_sdc

# Strip size
# The strip keeps the height set up for it unless its pin rows need more width, in which case it gets shorter.
# Pins take every second M5 track (0.096 um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area * $placement_growth / $target_utilization}]

set pin_pitch 0.096
set pin_clearance 1.0
set row_height 0.27
set site_width 0.054
set north_count [llength [get_ports $north_ports]]
set south_count [expr {[llength [get_ports $south_ports]] + 1}]
set pin_width [expr {[tcl::mathfunc::max $north_count $south_count] * $pin_pitch + 2 * $pin_clearance}]

set core_width [expr {$core_area / $core_height}]
if {$core_width + 2 * $core_margin < $pin_width} {
  set core_width [expr {$pin_width - 2 * $core_margin}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

puts [format "floorplan: derived core %.3f x %.3f um" $core_width $core_height]

# Outline fixed at RTL freeze
# The top is built on this outline and its pins, so the strip keeps it. A netlist that no longer fits it at the
# target utilization stops the run.
set frozen_core {44.172 99.9}
if {$core_width * $core_height > 1.02 * [lindex $frozen_core 0] * [lindex $frozen_core 1]} {
  error "floorplan: the cells need a core of [format %.1f [expr {$core_width * $core_height}]] um2, more than the frozen outline"
}
lassign $frozen_core core_width core_height

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_kit_tracks
puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# Pins
# Each edge takes its ports in the order of the query, bus bits in order, centred on the edge and on M5 tracks, at
# the widest whole number of tracks that fits. A pin is one track wide and long enough for the layer's minimum area.
proc place_edge_pins {ports edge} {
  global die_width die_height pin_layer pin_pitch pin_clearance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $pin_layer]
  set count [llength $ports]
  set step [expr {0.048 * floor(($die_width - 2 * $pin_clearance) / $count / 0.048)}]
  if {$step < $pin_pitch} {
    error "$count pins do not fit on the $edge edge"
  }
  set first [expr {$die_width / 2.0 - $step * ($count - 1) / 2.0}]
  set first [expr {0.012 + 0.048 * round(($first - 0.012) / 0.048)}]
  set y_low [expr {$edge eq "north" ? $die_height - 0.096 : 0.0}]
  set index 0
  foreach port $ports {
    set x [expr {$first + $index * $step}]
    set bterm [$block findBTerm [get_full_name $port]]
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer \
      [expr {round(($x - 0.012) * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round(($x + 0.012) * $dbu)}] [expr {round(($y_low + 0.096) * $dbu)}]
    $bpin setPlacementStatus FIRM
    incr index
  }
}

proc ordered_ports {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit 0
      }
      lappend bits [list $base $bit $port]
    }
    foreach item [lsort -index 1 -integer [lsort -index 0 $bits]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

place_edge_pins [ordered_ports $north_ports] north

# lane_clk goes to the middle of the south edge, with the results split to either side of it.
set south [ordered_ports $south_ports]
set half [expr {[llength $south] / 2}]
place_edge_pins [concat [lrange $south 0 [expr {$half - 1}]] [get_ports $clock_port] [lrange $south $half end]] south

# Taps
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps for the top
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

save_stage 2_floorplan
