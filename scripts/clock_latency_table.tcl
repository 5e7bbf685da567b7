# Tap and leaf latency table of one corner: sta -exit scripts/clock_latency_table.tcl with CORNER and LATENCY_PART
# (the file that takes this corner's section), flat on both levels' netlists and sign-off's parasitics
set check_name clock_latency_table
source $::env(ROOT)/scripts/flat_design.tcl
set corner [setting CORNER ""]
set part [setting LATENCY_PART ""]
if {$corner ni {ss ff} || $part eq ""} {
  give_up "CORNER must be ss or ff, and LATENCY_PART name the output"
}
set lanes [load_flat_design $corner func]
if {!$::flat_annotated} {
  give_up "the table needs the parasitics"
}

# Latencies are read without the OCV derates, as the tree was balanced.
unset_timing_derate

# Early and late arrival of the rising edge at a pin
proc latency {pin} {
  set values {}
  foreach side {min max} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      give_up "no arrival at [get_full_name $pin]"
    }
    lappend values $value
  }
  return $values
}

# Earliest, latest and mean of a list of early and late arrivals. The mean is taken midway between early and late,
# as the constraints' mean clock arrival is.
proc spread {pairs} {
  set low 1e30
  set high -1e30
  set sum 0.0
  foreach pair $pairs {
    lassign $pair early late
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [list $low $high [expr {$sum / [llength $pairs]}]]
}

proc midpoint {pair} {
  return [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
}

# Tree walk
# From each clock port the walk passes buffers, inverters and clock gates. The first gate on a path is a tap, and
# so is a free-running tap buffer that clock.tcl set (clock_free_tap*). A gate whose output reaches a lane is that
# lane's gate. Every other pin on the way is a leaf: an SRAM clock pin or a flop's clock pin.
set sram_masters {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46}
set taps [dict create]
set leaves [dict create]
set lane_gates [dict create]
proc walk {root_net root_tap} {
  global sram_masters taps leaves lane_gates
  if {$root_tap ne ""} {
    dict set taps $root_tap ""
  }
  set pending [list [list $root_net $root_tap]]
  set visited [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net tap
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [get_full_name $net]]} {
      continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell in {"" NULL} || [get_property $pin direction] ne "input"} {
        continue
      }
      set master [get_property $cell ref_name]
      if {$master eq "hdm_lane"} {
        dict set lane_gates [get_full_name $cell] $tap
        continue
      }
      if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
        set next_tap $tap
        if {$tap eq "" && ([string match ICG* $master] || [string match clock_free_tap* [get_full_name $cell]])} {
          set next_tap [get_full_name $cell]
          dict set taps $next_tap $pin
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ni {"" NULL}} {
            lappend pending [list $output_net $next_tap]
          }
        }
        continue
      }
      if {$tap eq ""} {
        set tap "untapped on [get_full_name $root_net]"
        dict set taps $tap ""
      }
      set kind [expr {$master in $sram_masters ? "sram" : "flop"}]
      dict lappend leaves [list $tap $kind] [latency $pin]
    }
  }
}

proc tap_leaves {tap kind} {
  global leaves
  set key [list $tap $kind]
  return [expr {[dict exists $leaves $key] ? [dict get $leaves $key] : {}}]
}

set core_net [get_nets -quiet core_clk]
set cfg_net [get_nets -quiet cfg_clk]
if {[llength $core_net] != 1 || [llength $cfg_net] != 1} {
  give_up "no net on the core_clk or cfg_clk port"
}
walk $core_net ""
walk $cfg_net "cfg_clk"

# The constraints drive the clock pins with a BUFx4_ASAP7_75t_R like every input, whose delay reaches the pin's
# first loads. Their arrival is given, so that the figures can be read from the pin itself.
set port_loads {}
foreach pin [get_pins -quiet -of_objects $core_net] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ni {"" NULL} && [get_property $pin direction] eq "input"} {
    lappend port_loads [latency $pin]
  }
}
if {![llength $port_loads]} {
  give_up "no load on core_clk"
}
lassign [spread $port_loads] port_low port_high

# Lane sections: gate, lane clock pin and the lane's own flops
# The lane's clock port net inside the lane carries its first tree buffer, whose input stands for the pin.
set lane_rows {}
foreach lane [lsort $lanes] {
  if {![dict exists $lane_gates $lane]} {
    give_up "no gate found in front of $lane"
  }
  set gate [dict get $lane_gates $lane]
  set gate_input [dict get $taps $gate]
  set taps [dict remove $taps $gate]
  set pin_loads [get_pins -quiet -of_objects [get_nets -quiet $lane/lane_clk] -filter "direction == input"]
  if {![llength $pin_loads]} {
    give_up "no load on $lane/lane_clk"
  }
  set pin_latency [tcl::mathfunc::min {*}[lmap pin $pin_loads {midpoint [latency $pin]}]]
  set flops {}
  foreach pin [all_registers -clock_pins] {
    if {[string first "$lane/" [get_full_name $pin]] == 0} {
      lappend flops [latency $pin]
    }
  }
  if {![llength $flops]} {
    give_up "no flops found in $lane"
  }
  lappend lane_rows [list $lane $gate [midpoint [latency $gate_input]] $pin_latency {*}[spread $flops] \
    [llength $flops]]
}

# Tap rows, by input latency
set tap_rows {}
set untapped_rows {}
set all_leaves {}
set cfg_row {}
dict for {name input} $taps {
  set flops [tap_leaves $name flop]
  set srams [tap_leaves $name sram]
  if {![llength $flops] && ![llength $srams]} {
    give_up "tap $name has no leaves"
  }
  set row [list $name [expr {$input eq "" ? "" : [midpoint [latency $input]]}] {*}[spread [concat $flops $srams]] \
    [llength $flops] [llength $srams]]
  if {$name eq "cfg_clk"} {
    set cfg_row $row
    continue
  }
  lappend all_leaves {*}$flops {*}$srams
  if {$input eq ""} {
    lappend untapped_rows $row
  } else {
    lappend tap_rows $row
  }
}
if {![llength $tap_rows] || ![llength $lane_rows] || ![llength $cfg_row]} {
  give_up "a section of the table is empty"
}
set tap_rows [lsort -real -index 1 $tap_rows]

# Every register of the block must have turned up once
set found [expr {[llength $all_leaves] + [lindex $cfg_row 5] + [lindex $cfg_row 6]}]
foreach row $lane_rows {
  incr found [lindex $row 7]
}
# The SRAM stand-ins' clock pins are counted by name, since some of them are registers to the timer as well.
set registers 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} {
    incr registers
  }
}
set sram_pins 0
foreach {master pin_names} {fakeram7_64x256 clk fakeram7_64x21 clk fakeregfile_32x46 {rclk wclk}} {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin_name $pin_names {
      incr sram_pins [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]]
    }
  }
}
puts "leaves: $found found in the walk, $registers register clock pins and $sram_pins SRAM clock pins in the design"

# Section of this corner, after the title and introduction when the run is named
set channel [open $part w]
set run [setting LATENCY_RUN ""]
if {$run ne ""} {
  puts $channel ".. generated by scripts/clock_latency_table.tcl (make latency-table) from $run"
  puts $channel ""
  puts $channel "=============================="
  puts $channel "Tresco-HDM clock latency table"
  puts $channel "=============================="
  puts $channel ""
  puts $channel [join {
    "Latencies are arrivals of the rising clock edge in ps, counted from the ``core_clk`` pin (the ``cfg_clk`` row"
    "from the ``cfg_clk`` pin). They are read flat on the final netlists of both levels with sign-off's extracted"
    "parasitics, in func and without OCV derates. As in the constraints, each clock pin is driven by a"
    "``BUFx4_ASAP7_75t_R``, so every figure includes that driver's delay into the pin. A single figure is the mean"
    "of the early and late arrival. A tap is the first clock gate on a path from the pin (a regional gate or one of"
    "its copies) or a free-running tap buffer, and its leaves are the flop and SRAM clock pins below it, through any"
    "further gates and buffers. For each lane the table gives the clock input of its gate, its clock pin (the input"
    "of the lane's first tree buffer) and the lane's own flops. The SRAM stand-ins have a typical view only, so"
    "figures at their clock pins are estimates."
  } "\n"]
  puts $channel ""
}
set title [string toupper $corner]
puts $channel "$title\n[string repeat = [string length $title]]\n"
set lane_leaves {}
foreach row $lane_rows {
  lappend lane_leaves [lindex $row 4] [lindex $row 5]
}
lassign [spread $all_leaves] top_low top_high top_mean
set block_low [tcl::mathfunc::min $top_low {*}[lmap {low high} $lane_leaves {set low}]]
set block_high [tcl::mathfunc::max $top_high {*}[lmap {low high} $lane_leaves {set high}]]
puts $channel [format "Every flop and SRAM clock pin of the block sees the edge between %.1f and %.1f ps, and the top's own" \
  $block_low $block_high]
puts $channel [format "leaves between %.1f and %.1f ps with a mean of %.1f ps." $top_low $top_high $top_mean]
puts $channel [format "The driver that the constraints put on the pin brings the edge to the pin's %d loads at %.1f to %.1f ps." \
  [llength $port_loads] $port_low $port_high]
puts $channel ""

puts $channel "Lane clock pins\n---------------\n"
set rule "========  ====================  ==========  ==========  ==========  ==========  ==========  ======"
puts $channel $rule
puts $channel [format "%-8s  %-20s  %10s  %10s  %10s  %10s  %10s  %6s" lane gate "gate (ps)" "pin (ps)" "earliest" "latest" "mean" flops]
puts $channel $rule
foreach row $lane_rows {
  puts $channel [format "%-8s  %-20s  %10.1f  %10.1f  %10.1f  %10.1f  %10.1f  %6d" {*}$row]
}
puts $channel "$rule\n"

puts $channel "Taps\n----\n"
set rule "=====================================  ==========  ==========  ==========  ==========  ======  ======"
puts $channel $rule
puts $channel [format "%-37s  %10s  %10s  %10s  %10s  %6s  %6s" tap "input (ps)" earliest latest mean flops srams]
puts $channel $rule
foreach row [concat $tap_rows $untapped_rows [list $cfg_row]] {
  lassign $row name input low high mean flops srams
  set input [expr {$input eq "" ? "-" : [format %.1f $input]}]
  puts $channel [format "%-37s  %10s  %10.1f  %10.1f  %10.1f  %6d  %6d" "``$name``" $input $low $high $mean $flops $srams]
}
puts $channel "$rule\n"
close $channel

puts [format "FIGURE latency_%s_block_ps %.1f %.1f" $corner $block_low $block_high]
puts "clock latency table: [llength $tap_rows] taps, [llength $lane_rows] lanes, written to $part"
if {$found != $registers + $sram_pins} {
  give_up "the walk found $found leaves, the design has [expr {$registers + $sram_pins}]"
}
