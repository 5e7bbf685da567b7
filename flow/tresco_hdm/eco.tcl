# Top ECO round on the routed database and its extracted parasitics, one corner a session (ECO_PHASE balance, setup,
# hold, trim_ss or trim_ff)
source $::env(ROOT)/flow/tresco_hdm/setup.tcl
source $::env(ROOT)/flow/tresco_hdm/corner_timing.tcl
source $::env(ROOT)/flow/lib/route.tcl

# The third pass went to sign-off with hold repaired on placement estimates only: routing moved the tree, and hold
# read -71.3 ps at FF on 758 endpoints, most of them scan links between taps, with 24 pins over the slew limit at SS.
# Here the routed top is repaired on the route stage's extraction: slew, capacitance and setup at SS in one
# session, hold at FF in a second, since a session with both corners mixes the lane clocks' latency. Cells that
# exist stay where they are, and only the nets whose pins change are routed again, once, at the end of the second.
# In the sixth pass a third session repeated the hold repair at FF on the extraction of the second's routing; its
# route stopped on a pin without access point (DRT-1231) and went round every net again, and hold read -2.2 ps
# before it and -7.3 ps after it; that session is gone. Hold at SS, which read -10.8 ps at a port register
# (link_line_data[949]) with FF repaired alone, is repaired in the setup session as well.
#
# In the seventh pass the tree's branches were balanced at the start of the setup session, and the clock nets that
# the balance changed kept estimated parasitics through both repairs: hold at FF read +25.0 ps after the repair and
# -13.3 ps after the route, at port registers whose clocks the balance had moved (line_data[796]). The balance is
# therefore a session of its own (SS), whose changed nets are routed and extracted before either repair reads them.
# The same pass repaired hold at FF to a margin of 25 ps, which buffered 6,500 endpoints (8,654 buffers in func, 695
# in shift, against 1,423 in all at 10 ps in the sixth pass), among them 20 buffers in a row on
# u_lane2/out_valid to enable_copy12_r16, which then missed setup at SS by 394.5 ps; the margin is 10 ps again.
set phase $::env(ECO_PHASE)
if {$phase eq "balance"} {
  set corner ss
  set start 5_route
  set spef 5_route.spef
  set result 6_eco_balance
} elseif {$phase eq "setup"} {
  # The tree tuning session between the two (flow/tresco_hdm/eco_tune.tcl) swaps clock cells for their twins of
  # another threshold voltage and changes no net, so the balance session's extraction holds for its database.
  set corner ss
  set start 6_eco_tune
  set spef 6_eco_balance.spef
  set result 6_eco_setup
} elseif {$phase eq "hold"} {
  set corner ff
  set start 6_eco_setup
  set spef 6_eco_balance.spef
  set result 6_eco_route
} elseif {$phase eq "trim_ss"} {
  # A trim round starts from the hold session's database (round 1) or from the last round's (TRIM_START=6_eco)
  set corner ss
  set start [expr {[info exists ::env(TRIM_START)] ? $::env(TRIM_START) : "6_eco_route"}]
  set spef $start.spef
  set result 6_eco_trim
} elseif {$phase eq "trim_ff"} {
  set corner ff
  set start 6_eco_trim
  set spef [expr {[info exists ::env(TRIM_START)] ? $::env(TRIM_START) : "6_eco_route"}].spef
  set result 6_eco
} else {
  error "ECO_PHASE must be balance, setup, hold, trim_ss or trim_ff"
}

read_kit_liberty $macros $corner
open_stage $start
set ::clock_tree_built 1
read_spef $stage_dir/$spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_kit_dont_use
set_kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set block [ord::get_db_block]
report_corner_timing ${result}_before $corner

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
  }
  return [lsort $pins]
}

# Register clock pins over a slew limit (ps), with their nets
proc slow_clock_pins {limit} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $limit} {
      lappend found $pin
    }
  }
  return $found
}

# A session that reads only the extraction gives the nets that it changes no wire at all: OpenROAD warns
# "EST-0027 no estimated parasitics. Using wire load models", the kit's Liberty defines none, and the resizer
# timed every new net of the ninth pass's trim sessions on its pin loads alone (wire45074, a BUFx2 for a lane
# input, drove 33.4 fF at 224.9 ps once routed). The trim sessions therefore estimate every net from the placement
# and then read the extraction over it again, so that the nets that they change take placement estimates and the
# others keep the extraction (the session's starting figure stays the extraction's).
proc estimate_under_extraction {spef} {
  set_kit_rc
  estimate_parasitics -placement
  read_spef $spef
}

# Routed extraction against the estimate (a probe on the eighth pass's second trim round, 7,426 nets driven by
# repair cells): the routed wire delay of a net of 16 ps and more was 1.2 to 1.3 times its placement estimate in
# the median, 2.1 times at the 90th percentile and up to 3.7 times (net44368, 26 ps estimated and 96 ps routed),
# while the capacitance read within 3% at the median. The long nets that an ECO adds are routed where tracks are
# left, mostly on M2 and M3 (net44421: 36 um on M2 and 108 um on M3 for a 100 um span). While the trim session
# repairs slew and setup, the kit's signal resistance is therefore doubled and its capacitance raised by a fifth;
# hold, which a slow estimate would hide, is repaired on the kit's values. On the ninth pass's 6_eco, one round
# so estimated read setup -96.6 ps at SS on its estimates and -11.0 ps after its route, from -51.0 ps; three
# rounds from the hold session at the median factors (1.2 and 1.05) ended at -40.0 ps with 6 slew misses and hold
# -4.3 ps at FF, where the ninth pass's rounds without estimates ended at -51.0 ps, none and +1.0 ps
# (runs/top_ninth_pass.rst).
proc set_trim_wire_rc {} {
  global kit_dir
  set channel [open $kit_dir/setRC.tcl r]
  set text [read $channel]
  close $channel
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    error "eco: no signal wire values in the kit's RC settings"
  }
  set_wire_rc -signal -resistance [expr {2.0 * $resistance}] -capacitance [expr {1.2 * $capacitance}]
}

# Clock gates whose output is over a slew limit (ps) take the strongest gate with the same pins. On the eighth
# pass the write-buffer SRAM gates u_north_gate.u_icg_4 and u_south_gate.u_icg_4 (ICGx4, three SRAM clock pins,
# 84.4 fF) read 326.9 and 335.4 ps at SS, against the 320 ps limit of every pin.
proc strengthen_clock_gates {limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach pin [get_pins -hierarchical */GCLK] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [[$inst getMaster] getName]
    if {![regexp {^ICGx(\d+)_(ASAP7_75t_\w+)$} $master -> size flavor] || $size >= 5} {
      puts "eco: clock gate [$inst getName] ($master) at [format %.1f $slew] ps has no stronger gate"
      continue
    }
    set stronger [$db findMaster ICGx5_$flavor]
    $inst swapMaster $stronger
    puts "eco: clock gate [$inst getName] at [format %.1f $slew] ps from $master to [$stronger getName]"
  }
}

# A register clock net whose far sinks are over the clock slew limit is split: the leaf buffer that drives it is
# copied beside the sinks on the far side of the longer axis, fed from the same net, so that their depth stays
# the same. On the eighth pass clknet_2_2__leaf__39170__1_net (12 sinks in 25 by 14 um) was routed over 164 um,
# 128 um of it on M3, and five u_config.decoder flops read 150 ps at SS and 152 ps at TT against 60: the router
# gives a leaf clock net the signal layers, since the clock layers hold only for nets that drive buffers.
proc split_slow_clock_leaves {limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [slow_clock_pins $limit] {
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set count 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
      puts "eco: clock net $name cannot be split"
      continue
    }
    set driver_inst [$driver getInst]
    set driver_input [$driver_inst findITerm A]
    set input [expr {$driver_input eq "NULL" ? "NULL" : [$driver_input getNet]}]
    if {$input eq "NULL"} {
      puts "eco: clock net $name has no buffer to copy"
      continue
    }
    lassign [$driver_inst getLocation] dx dy
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set driver_coord [expr {$axis == 0 ? $dx : $dy}]
    # Sinks sorted by their distance from the driver along the longer axis; the far half moves
    set order [lsort -real -index 1 [lmap iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      list $iterm [expr {abs(($axis == 0 ? $x : $y) - $driver_coord)}]
    }]]
    set far [lrange $order [expr {[llength $order] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach item $far {
      lassign [[[lindex $item 0] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    # Names go on from the last round's splits: a name taken already gives no instance
    incr count
    while {[$block findInst clock_split_$count] ne "NULL"} {
      incr count
    }
    set copy [odb::dbInst_create $block [$driver_inst getMaster] clock_split_$count]
    if {$copy eq "NULL"} {
      error "eco: no instance clock_split_$count for $name"
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block clock_split_${count}_net]
    if {$copy_net eq "NULL"} {
      error "eco: no net clock_split_${count}_net for $name"
    }
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach item $far {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts "eco: clock net $name split, [llength $far] of [llength $sinks] sinks to clock_split_$count"
  }
}

# Trim rounds: make runs trim_ss, trim_ff and eco_route again on the last round's routed and extracted database
# until a round starts clean. A round is clean when setup at SS is met, no pin is over the slew or capacitance limit
# at SS with the test controls free, no register clock pin is over the clock slew limit, hold at FF was met after
# the last route (the route's own report, since this session has SS alone), and the round's tune swapped nothing.
set clock_pin_slew_limit 60
if {$phase eq "trim_ss"} {
  unset_case_analysis [get_ports $held_inputs]
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports $held_inputs]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set clock_misses [llength [slow_clock_pins $clock_pin_slew_limit]]
  set hold_summary [report_file ${start}_rerouted_ff_summary.txt]
  if {![file exists $hold_summary]} {
    error "eco trim_ss: no hold figure of the last route ($hold_summary)"
  }
  set channel [open $hold_summary r]
  set hold_line [gets $channel]
  close $channel
  if {![regexp {hold_wns_ff (\S+)} $hold_line -> hold_wns]} {
    error "eco trim_ss: no hold figure in $hold_summary"
  }
  set tune_swaps [expr {[info exists ::env(TRIM_TUNE_SWAPS)] ? $::env(TRIM_TUNE_SWAPS) : 0}]
  puts [format "eco trim_ss: %s starts at setup %.1f ps (SS), %d slew, %d capacitance and %d clock slew misses (SS), hold %.1f ps (FF), %d tune swaps" \
    $start $setup_wns $slew_misses $cap_misses $clock_misses $hold_wns $tune_swaps]
  if {$setup_wns >= 0 && $slew_misses == 0 && $cap_misses == 0 && $clock_misses == 0 && $hold_wns >= 0
      && $tune_swaps == 0} {
    puts "eco trim_ss: converged"
    exit
  }
}

# Signatures of the routed nets: the balance session routes what it changed, and the setup session keeps the
# signatures of the balanced database, so that the hold session routes what either repair changed
set signature_file $stage_dir/6_eco_nets.txt
if {$phase in {balance setup trim_ss}} {
  set channel [open $signature_file w]
  foreach net [$block getNets] {
    puts $channel [list [$net getName] [net_signature $net]]
  }
  close $channel
}
set routed [dict create]
set channel [open $signature_file r]
while {[gets $channel line] >= 0} {
  dict set routed {*}$line
}
close $channel


set unchanged {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged [$inst getName]
    $inst setPlacementStatus LOCKED
  }
}
set_ocv_derates
global_route -start_incremental

# Branch balance on the routed parasitics, before any repair reads the tree. The clock gates that the trim rounds
# would strengthen for their output slew are strengthened first, so that the balance reads their delay: in the
# eleventh pass the trims took the write-buffer SRAM gates u_north_gate.u_icg_4 and u_south_gate.u_icg_4 to ICGx5
# after the balance, and sign-off read their SRAM clock pins at 467.2 to 511.4 ps, the early end of the tree, where
# the balance had read the north gate's branch at 513.9 ps against its 525 ps target.
if {$phase eq "balance"} {
  strengthen_clock_gates 256
  source $::env(ROOT)/flow/tresco_hdm/balance.tcl
  balance_branches [report_file 6_eco_balance.txt]
  set_ocv_derates
}

# Clock fixes of the trim rounds, ahead of the repairs that read their latency
if {$phase eq "trim_ss"} {
  strengthen_clock_gates 256
  split_slow_clock_leaves $clock_pin_slew_limit
}
if {$phase in {trim_ss trim_ff}} {
  estimate_under_extraction $stage_dir/$spef
}

# The tree stays as the balance and the clock fixes above leave it: every buffer and inverter on a clock path from
# core_clk or cfg_clk is kept from the repairs of the session. In the twelfth pass the trim rounds' repairs took 20
# BUFx12f trunk and branch buffers, 10 BUFx4 branch delays and 3 ICGx4 gates to their SLVT twins, and sign-off read
# the top's leaves at 422.9 to 566.5 ps, where the balanced database had read 482.8 to 588.4 ps (flow extraction).
# The clock gates are left to the repairs: a gate kept from them keeps its enable from them too, and the setup
# repair stopped at once on the first enable that it buffered (RSZ-3006, on the twelfth pass's balanced database).
# The flag is cleared again before the database is written.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set pending {}
  foreach name {core_clk cfg_clk} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco: no clock port $name"
    }
    lappend pending [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set output [$inst findITerm GCLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
      } else {
        continue
      }
      lappend cells $inst
      lappend pending [$output getNet]
    }
  }
  return $cells
}
set kept_clock_cells [lmap inst [clock_tree_cells] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set inst
}]
foreach inst $kept_clock_cells {
  $inst setDoNotTouch 1
}
puts "eco $phase: [llength $kept_clock_cells] clock buffers and inverters kept from the repairs"

# Repairs
# The test controls are freed from case analysis while the resizer buffers them, as at placement. Shift times the
# scan links against its own constraints, so hold is repaired in shift and then in func.
# Copies that miss at D are merged back only in the tree's repair session, on placement estimates. Merged here, a
# net whose pins changed lost its extracted parasitics, and the electrical repair saw its pin loads alone: in the
# sixth pass u_write_buffer.u_north.read_pending took three merged enable cones across the die at 89.6 fF and
# 1,455 ps of slew at SS, unrepaired. In a trial on the same database, giving each of the 52 merged nets its pins'
# half perimeter of wire while repaired (0.173 fF/um, lumped) raised the repair's slew misses from 280 to 285 only.
# A copy that misses here is left to the timing repair.
#
# Under the shift constraints, test_mode held at 1 holds every clock gate's SE at 1, and OpenSTA then passes no
# rising edge through the gate: the generated lane clocks lost their source latency (u_lane2/lane_clk at 0.6 ps
# at FF, against 169.9 ps in func, on the seventh pass's ECO database), hold from the lanes' outputs looked 170 ps
# short and hold into them as much too easy. The seventh pass buffered those outputs for shift, and sign-off,
# which passes the edge, then read setup at SS -394.5 ps in func through the buffers. These sessions therefore
# free test_mode after reading the shift constraints: it has no input delay and so launches nothing, every clock
# gate passes the edge, and scan_en stays at 1. Sign-off keeps the case.
#
# The trim sessions (trim_ss, trim_ff) repair what the full route of the hold session moved: in a trial on the
# seventh pass's route, that route took hold at FF from +10 ps to -20.0 ps on 10 endpoints and left 338 pins over
# the slew limit at SS. They start from the routed and extracted database, repair at a margin of 10 ps, and route
# only the nets that they change (in that trial a margin of 5 ps read -2.0 ps at FF after the route).
if {$phase eq "trim_ss"} {
  set_trim_wire_rc
}
if {$phase in {setup trim_ss}} {
  unset_case_analysis [get_ports $held_inputs]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports $held_inputs]
}
# Setup is repaired at SS again in trim_ss, since the hold session's guard reads FF delays scaled: on the seventh
# pass's final database four hold buffers on head_valid[0] put the gate enable _73466_/ENA at -130.8 ps at SS.
# From the fifth trim round on, setup is repaired to a margin of 15 ps (TRIM_SETUP_MARGIN, set by trim_rounds.sh):
# the fourth round of the tenth pass's scratch build repaired to 5 ps (+5.3 ps on its estimates), and its route
# left -15.4 ps at u_lane0/trk_wr_alloc, 20.7 ps below what the repair had read.
set setup_margin [expr {$phase eq "trim_ss" && [info exists ::env(TRIM_SETUP_MARGIN)] ? $::env(TRIM_SETUP_MARGIN) : 5}]
if {$phase in {setup trim_ss}} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {$phase eq "trim_ss"} {
  set_kit_rc
}
# Scan input buffers
# The clock stage's restitch joins each chain's new first flop to its port's own net, and the port buffer, left
# without loads, goes with the other unloaded buffers. Where the repair put no wire buffer in, the port met the
# flop's scan input directly (fifteenth pass: scan_in[22], [23] and [29], which sign-off's port check failed), so
# the hold session puts a buffer back beside that flop.
if {$phase eq "hold"} {
  set dbu [$block getDbUnitsPerMicron]
  foreach port [get_ports scan_in*] {
    set name [get_name $port]
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set iterm
    }]
    if {![llength $loads]} {
      continue
    }
    set location [[[lindex $loads 0] getInst] getLocation]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name [string map {[ _ ] _} $name]_eco_buffer
    puts "eco hold: buffer on $name, [llength $loads] loads met the port directly"
  }
}

if {$phase in {setup hold trim_ss trim_ff}} {
  # The slow data derate stands in for SS where FF alone is loaded; a session at SS reads SS itself.
  # The functional constraints hold the scan inputs by case analysis, and reading the shift constraints on top of
  # them does not free them, so they are freed here with test_mode: in the fifteenth pass no session repaired
  # hold from a scan input, and sign-off read scan_in[29] to access_addr[2]/SI at -51.6 ps in shift at SS.
  set hold_margin 10
  read_sdc $::env(ROOT)/constraints/tresco_hdm/shift.sdc
  unset_case_analysis [get_ports $test_enable_port]
  unset_case_analysis [get_ports scan_in*]
  set_propagated_clock [all_clocks]
  set_ocv_derates
  if {$corner eq "ff"} {
    set_slow_data_derate
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  set_ocv_derates
  if {$corner eq "ff"} {
    set_slow_data_derate
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard
  set_ocv_derates
}

foreach inst $kept_clock_cells {
  $inst setDoNotTouch 0
}

# A cell that the repair resized grew where it stood, so it is freed to move off its neighbours.
set unchanged [lmap name $unchanged {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set inst
}]
# New cells keep a site clear on either side. Set against a locked cell, they left that cell's pins without
# access points, and the router stopped on them (DRT-1231) again and again in the fourth pass.
# Each name goes to get_cells alone, because a Tcl list of names loses the backslashes of escaped brackets.
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [[$inst getMaster] getName] ne [dict get $masters $name]} {
    $inst setPlacementStatus PLACED
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
      error "eco: no timing cell for $name"
    }
    lappend moving {*}$cell
  }
}
# The trim sessions route incrementally, with no full route to fall back on short of undoing their purpose, and
# keep two sites clear.
set padding [expr {$phase in {trim_ss trim_ff} ? 2 : 1}]
set_placement_padding -instances $moving -left $padding -right $padding
detailed_placement
set_placement_padding -instances $moving -left 0 -right 0
check_placement -verbose
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $routed $name] || [dict get $routed $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco $phase: $touched nets differ from the routed database"
connect_supplies
global_route -end_incremental
report_corner_timing ${result}_placed $corner

if {$phase in {setup trim_ss}} {
  save_stage $result
} else {
  # Detailed route of every net that either session changed
  # On the routed database the router stopped on a pin without access point (DRT-1231) at the start of its third
  # iteration, after the ECO of the fourth pass (3,864 hold buffers, 8,852 nets changed), at a flop whose cells and
  # nets were unchanged. Taking off the wires of every net within 3 um of that pin and routing again stopped at the
  # same pin each time; taking off every signal wire and keeping the incremental global routes left 1,683
  # violations on the third pass. An ECO that changes more than full_route_limit nets is therefore routed again
  # from a fresh global route, as the route stage does, where the router reached no violations; a smaller one is
  # routed incrementally, and routed again in full if the router stops. The trim sessions always route
  # incrementally first, since a full route would move what they repaired.
  set_thread_count 14
  set full_route_limit 2000
  set route_command [list detailed_route -output_drc [report_file ${result}_drc.rpt] -droute_end_iter 30 -verbose 1]
  # The clock nets that the ECO left alone keep their wires. In the fifth pass, hold at FF read +10.0 ps after
  # repair and -49.4 ps after a route of every net, on scan links between taps (u_window.entry[657] to
  # entry[1014]/SI); with the clock wires kept it read -28.8 ps, at port registers.
  proc route_everything_again {route_command {keep_clocks 1}} {
    global min_layer max_layer routed result
    set block [ord::get_db_block]
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$net getName]
      if {$keep_clocks && [$net getSigType] eq "CLOCK" && [dict exists $routed $name]
          && [dict get $routed $name] eq [net_signature $net]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco: every signal net but the unchanged clock nets routed again ($cleared wires taken off)"
    set_layer_adjustments [list $min_layer-$max_layer 0.25]
    global_route -congestion_iterations 50 -congestion_report_file [report_file ${result}_congestion.rpt] -verbose
    repair_antenna_violations "" 5
    {*}$route_command
  }
  if {$touched > $full_route_limit && $phase ne "trim_ff"} {
    if {[catch {route_everything_again $route_command} message]} {
      puts "eco: detailed route around the clock nets stopped ($message)"
      route_everything_again $route_command 0
    }
  } else {
    # A pin that the router reports without access point (DRT-1231) belongs to an unchanged net that a later
    # iteration ripped up. Its instance's nets lose their wires as well and the route runs again, up to three times.
    # The error carries only its number, so the pin is read from the session's log, which make writes to
    # eco_PHASE.log in the stage folder.
    proc failing_pin_instance {} {
      global stage_dir phase
      set log $stage_dir/eco_$phase.log
      if {![file exists $log]} {
        return ""
      }
      set channel [open $log r]
      set text [read $channel]
      close $channel
      set found ""
      foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $text] {
        set found $name
      }
      return $found
    }
    # A route that stops for another reason, or more than three times, is left to the route session as well, which
    # then routes every signal net again from a fresh global route (flow/tresco_hdm/eco_route.tcl).
    proc leave_to_route_session {message} {
      global result
      set channel [open [report_file ${result}_drc.rpt] w]
      puts $channel "route stopped: $message"
      close $channel
      puts "eco: detailed route left to the route session ($message)"
    }
    set attempts 0
    while {[catch {{*}$route_command} message]} {
      puts "eco: detailed route stopped ($message)"
      flush stdout
      incr attempts
      set pin_inst [failing_pin_instance]
      set inst [expr {$pin_inst eq "" ? "NULL" : [$block findInst $pin_inst]}]
      if {$attempts > 3 || $inst eq "NULL"} {
        leave_to_route_session $message
        break
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      puts "eco: the wires of [$inst getName] taken off, route again"
    }
    # An incremental route can stall with violations left: in a trial of trim_ff on the seventh pass's scratch ECO
    # database it held 467 from its 6th iteration to its 30th, and in the eighth pass 735. Routed again in the same
    # session after the wires of their signal nets were taken off, the 735 came back each time; in a session of its
    # own (flow/tresco_hdm/eco_route.tcl) the 467 went to none. A global route of every net in the same session
    # after the detailed route stopped in the global router in the sixteenth pass's balance session
    # (vector::_M_range_check, 72 violations left on 138 changed nets). Every phase that routes therefore leaves
    # what its incremental route left to that session, which make runs after it.
  }
  puts "eco: detailed route left [detailed_route_num_drvs] violations"

  # The database is written before extraction, which drops the router's patches.
  save_stage $result
  extract_corners $kit_dir/rcx_patterns.rules $stage_dir/$result.spef [list $corner]
  report_corner_timing $result $corner
}
