# Chip-side check of the hand-off views: openroad -exit scripts/handoff_check.tcl with CORNER and HANDOFF_VIEWS
set check_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set handoff_dir [file join $::env(ROOT) $::env(HANDOFF_VIEWS)]
source $::env(ROOT)/flow/lib/kit.tcl

proc give_up {text} {
  puts "FAIL handoff_check: $text"
  exit 1
}

set failures 0
proc result {passed item text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
}

if {$check_corner ni {ss tt ff}} {
  give_up "CORNER must be ss, tt or ff"
}
puts "corner $check_corner, views in $handoff_dir"

# Views of both levels
set missing {}
foreach level {hdm_lane tresco_hdm} {
  set views [list $level.gds $level.lef $level.v $level.pg.v ${level}_func.sdc ${level}_shift.sdc]
  foreach corner {ss tt ff} {
    lappend views ${level}_$corner.lib ${level}_$corner.spef ${level}_${corner}_clocks.txt
  }
  foreach view $views {
    set path $handoff_dir/$level/$view
    if {![file readable $path] || [file size $path] == 0} {
      lappend missing $level/$view
    }
  }
}
result [expr {![llength $missing]}] "views" \
  [expr {[llength $missing] ? "missing or empty: $missing" : "all 30 views of both levels present"}]
if {[llength $missing]} {
  give_up "cannot go on without the views"
}
set top_dir $handoff_dir/tresco_hdm

# Ports that no arc may reach
# test_mode and scan_en are held by case analysis in every mode. The register port's data bits above the widest
# field are constant on reads and unread on writes (Tresco-HDM interface, Register map).
set constant_ports {test_mode scan_en}
foreach bit {24 25 26 28 29 31} {
  lappend constant_ports "reg_rdata\[$bit\]"
}
for {set bit 24} {$bit < 32} {incr bit} {
  lappend constant_ports "reg_wdata\[$bit\]"
}

# Budgets of the specification in func, ps, counted from the mean clock arrival at the port registers. The scan
# ports carry nothing in func, where the constraints hold the inputs by case analysis and give the outputs a nominal
# 100 ps; the check times both at that 100 ps.
set budgets {
  {scan_in\[29\]}  cfg  100
  {scan_out\[29\]} cfg  100
  scan_in*       core 100
  scan_out*      core 100
  link_*         core {400 450}
  xbar*          core {400 450}
  snp_*          core {500 450}
  reg_*          cfg  {5000 5000}
}
set uncertainty {core {30 10} cfg {300 10}}
set periods {core 1000 cfg 10000}

# Abstract
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $top_dir/tresco_hdm.lef
set master [[ord::get_db] findMaster tresco_hdm]
if {$master eq "NULL"} {
  give_up "no macro tresco_hdm in $top_dir/tresco_hdm.lef"
}
set width [$master getWidth]
set height [$master getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins {}
set supplies {}
set bare {}
set sides [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    lappend bare $name
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$mterm getSigType] [llength $boxes] [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]]
    continue
  }
  dict set lef_pins $name [$mterm getIoType]
  foreach box $boxes {
    set side [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" :
      [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : "inside"}]
    dict incr sides "$side [[$box getTechLayer] getName]"
  }
}
result [expr {![llength $bare]}] "pin shapes" \
  [expr {[llength $bare] ? "[llength $bare] pins without a shape, e.g. [lrange $bare 0 4]" : "[dict size $lef_pins] signal pins"}]
set supply_text {}
dict for {name entry} $supplies {
  lassign $entry type shapes layers
  lappend supply_text "$name $type $shapes shapes on $layers"
}
result [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}] "supply pins" [join $supply_text ", "]
puts [format "INFO %-24s %.2f x %.2f um" "outline" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
foreach key [lsort [dict keys $sides]] {
  puts [format "INFO %-24s %d" "pins $key" [dict get $sides $key]]
}
result [expr {![dict exists $sides inside]}] "pins on the edges" \
  [expr {[dict exists $sides inside] ? "[dict get $sides inside] shapes away from the outline" : "every pin shape touches the outline"}]

# Timing model and the kit's buffer that drives the inputs
read_liberty [lsearch -inline [kit_liberty_files $check_corner] *INVBUF_RVT*]
read_liberty $top_dir/tresco_hdm_$check_corner.lib
set lib_cell [get_lib_cells -quiet tresco_hdm_$check_corner/tresco_hdm]
if {[llength $lib_cell] != 1} {
  give_up "no cell tresco_hdm in $top_dir/tresco_hdm_$check_corner.lib"
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
  if {![$pin is_bus] && ![$pin is_bundle] && ![dict exists $supplies [get_name $pin]]} {
    lappend lib_pins [get_name $pin]
  }
}
set only_lef {}
foreach name [dict keys $lef_pins] {
  if {$name ni $lib_pins} {
    lappend only_lef $name
  }
}
set only_lib {}
foreach name $lib_pins {
  if {![dict exists $lef_pins $name]} {
    lappend only_lib $name
  }
}
result [expr {![llength $only_lef] && ![llength $only_lib]}] "abstract and model" \
  "[llength $lib_pins] model pins; only in the abstract: [llength $only_lef] [lrange $only_lef 0 4]; only in the model: [llength $only_lib] [lrange $only_lib 0 4]"

# Arcs of each pin
set arcs [dict create]
# The clock tree path arcs have no from pin.
foreach arc_set [$lib_cell timing_arc_sets] {
  set role [$arc_set role]
  set ends {}
  foreach end [list [$arc_set from] [$arc_set to]] {
    if {$end ne "NULL"} {
      lappend ends [get_name $end]
    }
  }
  foreach name [lsort -unique $ends] {
    dict lappend arcs $name $role
  }
}
set without {}
set unexpected {}
foreach name $lib_pins {
  if {$name in $constant_ports} {
    if {[dict exists $arcs $name]} {
      lappend unexpected $name
    }
  } elseif {![dict exists $arcs $name]} {
    lappend without $name
  }
}
result [expr {![llength $without]}] "port arcs" \
  [expr {[llength $without] ? "[llength $without] ports without an arc: [lrange $without 0 9]" : "every port but the [llength $constant_ports] constant ones has an arc"}]
if {[llength $unexpected]} {
  puts "INFO constant ports with arcs: $unexpected"
}
foreach clock {core_clk cfg_clk} {
  set roles [expr {[dict exists $arcs $clock] ? [dict get $arcs $clock] : {}}]
  set tree [lsearch -all -inline -glob $roles "* clock tree path"]
  result [expr {[llength $tree] == 2}] "$clock insertion" "[llength $tree] clock tree path arcs (min and max expected)"
}

# Block in a chip-side harness
# Every port of the abstract goes to a chip port of the same name.
set buses [dict create]
set scalars {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    lappend scalars $name
  }
}
set declarations {}
set connections {}
foreach name [lsort $scalars] {
  lappend declarations "  [string tolower [dict get $lef_pins $name]] $name;"
  lappend connections ".$name\($name\)"
}
foreach base [lsort [dict keys $buses]] {
  set bits [lsort -integer [dict get $buses $base]]
  lappend declarations "  [string tolower [dict get $bus_direction $base]] \[[lindex $bits end]:[lindex $bits 0]\] $base;"
  lappend connections ".$base\($base\)"
}
set ports [concat [lsort $scalars] [lsort [dict keys $buses]]]
set scratch [file join $::env(ROOT) $::env(BUILD) checks]
file mkdir $scratch
set harness $scratch/handoff_harness_$check_corner.v
set channel [open $harness w]
puts $channel "module handoff_harness ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  tresco_hdm u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $harness
if {[catch {link_design handoff_harness} message]} {
  give_up "cannot link the block into the harness: $message"
}

# Clocks
# The chip is taken to clock the neighbours' registers at the block's mean arrival, which the hand-off gives for
# each corner. A virtual clock at that latency launches the inputs and captures the outputs.
set clock_file $top_dir/tresco_hdm_${check_corner}_clocks.txt
set channel [open $clock_file]
set means [dict create]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\w+)\s+(-?[\d.]+)$} $line -> name value]} {
    dict set means $name $value
  } elseif {![regexp {^\s*(#.*)?$} $line]} {
    give_up "unparsed line in $clock_file: $line"
  }
}
close $channel
foreach domain {core cfg} {
  if {![dict exists $means ${domain}_clk]} {
    give_up "no mean arrival of ${domain}_clk in $clock_file"
  }
  set period [dict get $periods $domain]
  create_clock -name ${domain}_clk -period $period [get_ports ${domain}_clk]
  set_propagated_clock [get_clocks ${domain}_clk]
  create_clock -name ${domain}_neighbour -period $period
  set_clock_latency [dict get $means ${domain}_clk] [get_clocks ${domain}_neighbour]
  lassign [dict get $uncertainty $domain] setup hold
  set_clock_uncertainty -setup $setup [get_clocks "${domain}_clk ${domain}_neighbour"]
  set_clock_uncertainty -hold $hold [get_clocks "${domain}_clk ${domain}_neighbour"]
  puts [format "INFO %-24s %s ps" "${domain}_clk mean arrival" [dict get $means ${domain}_clk]]
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Port budgets
set timed [dict create]
foreach name [dict keys $lef_pins] {
  if {$name in $constant_ports || $name in {core_clk cfg_clk core_rst_n cfg_rst_n}} {
    continue
  }
  set found 0
  foreach {pattern domain budget} $budgets {
    if {[string match $pattern $name]} {
      set found 1
      break
    }
  }
  if {!$found} {
    give_up "no budget for port $name"
  }
  set direction [expr {[dict get $lef_pins $name] eq "INPUT" ? "in" : "out"}]
  dict lappend timed [list [string map {\\ {}} $pattern] $direction $domain $budget] $name
}
dict for {group names} $timed {
  lassign $group pattern direction domain budget
  set port_list [get_ports $names]
  set clock [get_clocks ${domain}_neighbour]
  if {$direction eq "in"} {
    set_input_delay -clock $clock -max [lindex $budget 0] $port_list
    set_input_delay -clock $clock -min 0 $port_list
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $port_list
  } else {
    set_output_delay -clock $clock -max [lindex $budget end] $port_list
    set_output_delay -clock $clock -min 0 $port_list
    set_load 5 $port_list
  }
}

# Slack of each port against its budget
# The resets are asynchronous and have no budget. Their arcs are checked above.
set unconstrained {}
set worst_setup 1e30
set worst_hold 1e30
puts [format "%-18s %6s %6s %10s  %-22s %10s  %s" ports count budget setup_ps worst hold_ps worst]
foreach group [lsort [dict keys $timed]] {
  lassign $group pattern direction domain budget
  set setup 1e30
  set hold 1e30
  set setup_port ""
  set hold_port ""
  foreach name [dict get $timed $group] {
    set pin [get_pins "u_block/$name"]
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {![string is double -strict $max] || ![string is double -strict $min] || $max > 1e6 || $min > 1e6} {
      lappend unconstrained $name
      continue
    }
    if {$max < $setup} {
      set setup $max
      set setup_port $name
    }
    if {$min < $hold} {
      set hold $min
      set hold_port $name
    }
  }
  puts [format "%-18s %6d %6s %10.1f  %-22s %10.1f  %s" "$pattern $direction" [llength [dict get $timed $group]] \
    [expr {$direction eq "in" ? [lindex $budget 0] : [lindex $budget end]}] $setup $setup_port $hold $hold_port]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
result [expr {![llength $unconstrained]}] "timed ports" \
  [expr {[llength $unconstrained] ? "[llength $unconstrained] ports with no path against their budget: [lrange $unconstrained 0 9]" : "every budgeted port has a path at both ends"}]
result [expr {$worst_setup >= 0}] "port setup" [format "worst %.1f ps at %s" $worst_setup $check_corner]
result [expr {$worst_hold >= 0}] "port hold" [format "worst %.1f ps at %s" $worst_hold $check_corner]
puts [format "FIGURE handoff_port_setup_%s_ps %.1f" $check_corner $worst_setup]
puts [format "FIGURE handoff_port_hold_%s_ps %.1f" $check_corner $worst_hold]

exit [expr {$failures ? 1 : 0}]
