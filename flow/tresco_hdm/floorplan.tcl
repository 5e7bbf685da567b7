# Top floorplan: die from the lane and macro sizes, macros, pins, taps and power grid
source $::env(ROOT)/flow/tresco_hdm/setup.tcl

read_kit $macros
read_verilog $netlist
link_design $level
set_kit_dont_use

# Scan flops and muxes
insert_scan_flops $scan_enable_port $test_enable_port $sync_first_stages
insert_scan_muxes $scan_enable_port $sync_first_stages
free_scan_outputs {scan_out*}
read_sdc $func_sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_size {name} {
  set master [$::db findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Signal inputs of a master, clocks left out
proc input_count {name} {
  set count 0
  foreach mterm [[$::db findMaster $name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc pin_count {master_name pattern} {
  set count 0
  foreach mterm [[$::db findMaster $master_name] getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      incr count
    }
  }
  return $count
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

lassign [master_size $data_master] data_width data_height
lassign [master_size $check_master] check_width check_height
lassign [master_size $queue_master] queue_width queue_height
lassign [master_size $lane_master] lane_width lane_height
lassign [master_size BUFx2_ASAP7_75t_R] buffer_width buffer_height
set buffer_area [expr {$buffer_width * $buffer_height}]

# Bank width
# The gap between a bank's two data macros holds its 64x21, a pin-access strip on each data macro's pin face, and
# room for the hold buffers of every macro input at the placement density.
set pin_access 4.32
set hold_buffers_per_input 5
set bank_inputs [expr {2 * [input_count $data_master] + [input_count $check_master]}]
set hold_room [expr {$bank_inputs * $hold_buffers_per_input * $buffer_area / $place_density / $data_height}]
set bank_gap [expr {$check_width + 2 * ($pin_access + $macro_halo) + $hold_room}]
set bank_width [expr {2 * $data_width + $bank_gap}]
set band_width [expr {2 * $bank_width + 2 * $macro_halo}]
set band_height [expr {$data_height + $macro_halo}]

# Channel heights
# Wires that run east-west above and below the lanes get the horizontal signal layers M2, M4 and M6 at half their
# track count. Next to each band run its write and read lines (two band buses), of which M6 over the band's own
# macros takes a share. The header channel also carries every net on a lane's north edge, the result channel every
# net on a lane's south edge. A net shared by the lanes counts once.
set route_usage 0.5
set tracks_per_um 0.0
foreach layer_name {M2 M4 M6} {
  set tracks_per_um [expr {$tracks_per_um + $dbu / double([[[$db getTech] findLayer $layer_name] getPitch])}]
}
set band_bus [expr {2 * [pin_count $data_master wd_in*] + [pin_count $check_master wd_in*]}]
set band_m6 [expr {$data_height * $dbu / double([[[$db getTech] findLayer M6] getPitch]) * $route_usage}]
set band_wires [expr {2 * $band_bus - $band_m6}]

set north_nets {}
set south_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    if {[$pin_box yMin] > [[$inst getMaster] getHeight] / 2} {
      dict set north_nets [$net getName] 1
    } else {
      dict set south_nets [$net getName] 1
    }
  }
}
set header_wires [expr {[dict size $north_nets] + $band_wires}]
set result_wires [expr {[dict size $south_nets] + $band_wires}]
set header_channel [expr {$header_wires / ($tracks_per_um * $route_usage)}]
set result_channel [expr {$result_wires / ($tracks_per_um * $route_usage)}]

# Die
# The height is the stack of north band, header channel, lanes, result channel and south band. The width follows
# from the aspect ratio, unless the lane row with the ingress strip and the east region needs more.
set lane_row_width [expr {4 * $lane_width + 3 * $lane_channel}]
set ingress_width 10.8
set grant_gap 21.6
set egress_width 10.8
set east_width [expr {$lane_channel + 2 * $queue_width + $grant_gap + $egress_width + 2 * $macro_halo}]
set core_height [expr {2 * $band_height + $header_channel + $lane_height + $result_channel}]
set core_width [expr {$die_aspect * ($core_height + 2 * $core_margin) - 2 * $core_margin}]
set content_width [expr {$ingress_width + $lane_row_width + $east_width + 2 * $lane_channel}]
if {$core_width < $content_width} {
  set core_width $content_width
  set core_height [expr {($core_width + 2 * $core_margin) / $die_aspect - 2 * $core_margin}]
}
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# The bands end a halo short of the middle of the die, so that the south band stays in the west half and clear of
# the clock entry. The ingress strip west of them gives way if needed.
set ingress_width [expr {min($ingress_width, $die_width / 2 - $macro_halo - $band_width - $core_margin)}]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_kit_tracks

set channel [open [report_file floorplan_derivation.txt] w]
foreach name {lane_width lane_height bank_inputs hold_room bank_gap bank_width band_width band_wires header_wires header_channel
    result_wires result_channel lane_row_width east_width content_width core_width core_height die_width die_height
    ingress_width} {
  puts $channel [format "%-16s %10.2f" $name [set $name]]
}
close $channel
puts [format "floorplan: die %.2f x %.2f um, lanes %.2f x %.2f um, channels %.2f (header) %.2f (result)" \
  $die_width $die_height $lane_width $lane_height $header_channel $result_channel]

# Macro placement
# Origins are snapped so that macro pins land on M4 tracks and rows stay whole: x to 0.432 um, y to 2.16 um.
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

proc place_at {inst x y orientation} {
  set x [snap $x 0.432]
  set y [snap $y 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc instances_of {master_name {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc parent_name {inst} {
  return [join [lrange [split [$inst getName] .] 0 end-1] .]
}

# The macros of one wrapper instance, keyed by its hierarchical name
proc group_by_parent {insts} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [parent_name $inst] $inst
  }
  return [lsort -dictionary -stride 2 -index 0 $groups]
}

# Banks
# In every bank the first data macro is mirrored (MY) so that both pin faces look into the gap between them.
# The 64x21 stands in the middle of the gap with its pins toward the mirrored macro.
proc place_band {pattern y} {
  global data_master check_master data_width data_height check_width check_height bank_width bank_gap macro_halo
  global core_left ingress_width
  set banks [group_by_parent [instances_of $data_master $pattern]]
  set checks [group_by_parent [instances_of $check_master $pattern]]
  set x [expr {$core_left + $ingress_width}]
  foreach {bank datas} $banks {
    lassign [lsort -dictionary -command compare_names $datas] first second
    place_at $first $x $y MY
    place_at $second [expr {$x + $data_width + $bank_gap}] $y R0
    place_at [dict get $checks $bank] [expr {$x + $data_width + ($bank_gap - $check_width) / 2}] \
      [expr {$y + ($data_height - $check_height) / 2}] R0
    set x [expr {$x + $bank_width + 2 * $macro_halo}]
  }
}
place_band $north_band_pattern [expr {$core_top - $data_height}]
place_band $south_band_pattern $core_bottom

# Lanes
# Four strips in the middle of the die, their inputs toward the header channel and results toward the result channel.
# A lane's bottom edge goes on the M6 pitch above the result channel, so that its M6 pins stay on the top's tracks.
set lane_left [expr {($die_width - $lane_row_width) / 2}]
set lane_bottom [expr {$core_bottom + $band_height + $result_channel}]
set index 0
foreach lane [instances_of $lane_master] {
  set x [snap [expr {$lane_left + $index * ($lane_width + $lane_channel)}] 0.432]
  place_macro -macro_name [$lane getName] -location [list $x [expr {ceil($lane_bottom / 0.064) * 0.064}]] \
    -orientation R0
  $lane setPlacementStatus FIRM
  incr index
}

# Queues
# Two columns face each other across the grant gap, with one half of every queue mirrored (MY) in the west column
# and the other half beside it in the east column.
set queue_pitch [expr {$queue_height + $macro_halo}]
set queues [group_by_parent [instances_of $queue_master]]
set column_height [expr {[dict size $queues] * $queue_pitch - $macro_halo}]
set west_column [expr {$core_right - $egress_width - 2 * $queue_width - $grant_gap}]
set east_column [expr {$west_column + $queue_width + $grant_gap}]
set y [expr {$core_bottom + ($core_height - $column_height) / 2}]
foreach {queue halves} $queues {
  lassign [lsort -dictionary -command compare_names $halves] first second
  place_at $first $west_column $y MY
  place_at $second $east_column $y R0
  set y [expr {$y + $queue_pitch}]
}

# Rows, keep-outs and taps
# Rows stop a halo short of every macro, so the strip between two back-to-back banks keeps no rows at all. The
# lane channels lose their rows too: a cell placed there pulls its nets east-west across the lanes, where the top
# has no horizontal layer.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set lanes [instances_of $lane_master]
set lane_box [[lindex $lanes 0] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$lane_box yMin] || [$box yMax] > [$lane_box yMax]} {
    continue
  }
  foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
    if {[$box xMin] >= [[$left getBBox] xMax] && [$box xMax] <= [[$right getBBox] xMin]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# Pins
# Each edge takes its ports in bus order, spread evenly over its span and centred on tracks of the pin layer (M4 on
# the west and east edges, M5 on the south edge). Link pins take the whole west edge and the crossbar pins the
# east edge. The snoop, register, scan and clock pins take the south edge from its middle, where core_clk enters
# under the middle lane channel, to the east region.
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
      lappend bits [list $base $bit $name]
    }
    foreach item [lsort -index 1 -integer [lsort -index 0 $bits]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc place_edge_pins {names edge from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    switch $edge {
      west {
        set location [list 0 $along]
        set layer $pin_layer_horizontal
        set size {0.084 0.024}
      }
      east {
        set location [list $die_width $along]
        set layer $pin_layer_horizontal
        set size {0.084 0.024}
      }
      south {
        set location [list $along 0]
        set layer $pin_layer_vertical
        set size {0.024 0.084}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set pin_corner 5.0
place_edge_pins [ordered_ports $west_ports] west $pin_corner [expr {$die_height - $pin_corner}]
place_edge_pins [ordered_ports $east_ports] east $pin_corner [expr {$die_height - $pin_corner}]

# core_clk sits at the middle of the south edge, just east of the south band. The other south ports follow it
# eastward, the core_clk ones first, with 2 um kept clear beside the clock pin.
set middle [expr {$die_width / 2}]
set south_right [expr {$west_column - $macro_halo}]
place_edge_pins [list $clock_port] south [expr {$middle - 0.024}] [expr {$middle + 0.024}]
place_edge_pins [ordered_ports $south_ports] south [expr {$middle + 2.0}] $south_right

# Power grid
# M1 and M2 rails and M5 and M6 straps over the top's cells and the SRAMs, M7, M8 and M9 straps over everything,
# each strap layer joined to the next. The second pass joined M5 to M8 and the lanes' M6 pins to M9 through stacked
# vias; sign-off's deck then found the stacks' landing pads too wide (M6.W.2 and M7.W.2, 640 nm at most, pads of
# 1.536 um under the 1.6 um straps), V7 short of enclosure (V7.M7.EN.1) and V8 cuts 0.078 um apart against 0.057 um
# of spacing (V8.S.1-2). M7 straps are 0.544 um, an odd multiple of the layer's minimum width as M7.W.3 asks. The
# V6 and V8 cut pitches keep the via arrays inside the deck's spacing rules.
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 5.706 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -macro -cells [list $data_master $check_master $queue_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name lane -macro -cells $lane_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage 2_floorplan
