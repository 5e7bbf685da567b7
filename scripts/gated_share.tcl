# Clock gating and SLVT shares of the whole block: openroad -exit scripts/gated_share.tcl, with SHARE=gated or vt
source $::env(ROOT)/flow/lib/kit.tcl

set build_dir [file join $::env(ROOT) $::env(BUILD)]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "$build_dir/hdm_lane/1_synth.v"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$build_dir/tresco_hdm/1_synth.v"}]
set share [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : ""}]

proc give_up {text} {
  puts "FAIL gated_share: $text"
  exit 1
}

if {$share ni {gated vt}} {
  give_up "SHARE must be gated or vt"
}
foreach path [list $lane_netlist $top_netlist] {
  if {![file readable $path]} {
    give_up "missing netlist $path"
  }
}

# Limits of the specification
set gated_limit 75.0
set slvt_limit 35.0

# Netlists, linked flat
# The lane netlist is read first, so that the top's hdm_lane instances expand into four copies of it.
set sram_macros {}
foreach name {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46} {
  lappend sram_macros $kit_dir/lef/$name.lef {}
}
suppress_message ORD 2011
read_kit_lefs $sram_macros

# Yosys writes the lane's localparams onto each hdm_lane instance, and OpenSTA's reader stops at them (STA-0171).
# They carry no connection, so a copy of the top netlist without them is read.
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "$build_dir/checks"}]
file mkdir $checks_dir
set channel [open $top_netlist]
set text [read $channel]
close $channel
regsub -all {(\mhdm_lane)\s*#\((?:[^()]|\([^()]*\))*\)} $text {\1} text
set top_copy $checks_dir/gated_share_top.v
set channel [open $top_copy w]
puts -nonewline $channel $text
close $channel

if {[catch {read_verilog $lane_netlist} message] || [catch {read_verilog $top_copy} message]} {
  give_up "cannot read the netlists: $message"
}
if {[catch {link_design tresco_hdm} message]} {
  give_up "cannot link tresco_hdm: $message"
}
set block [ord::get_db_block]

# Lane copies, by instance name in the top netlist
set lanes {}
foreach {-> name} [regexp -all -inline {\mhdm_lane\s+(\\\S+|\w+)\s*\(} $text] {
  lappend lanes [string trimleft $name "\\"]
}
unset text
if {[llength $lanes] != 4} {
  give_up "expected four hdm_lane instances in $top_netlist, found [llength $lanes]: $lanes"
}

# The database escapes brackets in flattened names, the netlist does not.
proc lane_of {name} {
  set name [string map {\\ {}} $name]
  foreach lane $::lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return ""
}

# Cell classes by master name
proc is_flop {master} {
  return [expr {[string match {*DFF*_ASAP7_75t_*} $master] || [string match {SDF*_ASAP7_75t_*} $master]}]
}
proc is_latch {master} {
  return [string match {D[HL]L*_ASAP7_75t_*} $master]
}
proc is_gate {master} {
  return [string match {ICG*_ASAP7_75t_*} $master]
}
proc is_repeater {master} {
  foreach pattern {BUF*_ASAP7_75t_* INV*_ASAP7_75t_* HB*_ASAP7_75t_* CKINV*_ASAP7_75t_*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Walk from a clock pin back to the port. The result is the list of clock gates passed, or the cell that ended the
# walk when it is neither a repeater nor a gate.
proc clock_gates_above {iterm} {
  set gates {}
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list $gates "unconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {[llength [$net getBTerms]]} {
      return [list $gates ""]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list $gates "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_gate $master]} {
      lappend gates [$inst getName]
      set iterm [$inst findITerm CLK]
    } elseif {[is_repeater $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list $gates "[$inst getName] ($master)"]
    }
    if {$iterm eq "NULL"} {
      return [list $gates "no clock input on [$inst getName] ($master)"]
    }
  }
  return [list $gates "clock path deeper than 200 cells"]
}

# Count by level
# Level keys: lane (copy 0 alone, with only the gates inside the lane), top (own cells), block (everything).
foreach key {lane top block} {
  set flops($key) 0
  set gated($key) 0
  set regional($key) 0
  set cells($key) 0
  set slvt($key) 0
}
set latches 0
set odd_clocks {}
set unknown_clocked {}
set copy_flops [dict create]
set first_lane [lindex $lanes 0]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]
      || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set master_name [$master getName]
  if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    continue
  }
  set name [$inst getName]
  set lane [lane_of $name]
  set keys [expr {$lane eq "" ? {top block} : ($lane eq $first_lane ? {lane block} : {block})}]

  foreach key $keys {
    incr cells($key)
    if {[string match {*_ASAP7_75t_SL} $master_name]} {
      incr slvt($key)
    }
  }

  if {[is_latch $master_name]} {
    incr latches
    continue
  }
  if {![is_flop $master_name]} {
    if {![is_gate $master_name] && [$inst findITerm CLK] ne "NULL"} {
      lappend unknown_clocked "$name ($master_name)"
    }
    continue
  }
  if {$lane ne ""} {
    dict incr copy_flops $lane
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    lappend unknown_clocked "$name ($master_name)"
    continue
  }
  lassign [clock_gates_above $clock_pin] gates stop
  if {$stop ne ""} {
    lappend odd_clocks "$name: $stop"
  }
  foreach key $keys {
    incr flops($key)
    set behind [llength $gates]
    if {$key eq "lane"} {
      set behind 0
      foreach gate $gates {
        if {[lane_of $gate] eq $lane} {
          set behind 1
        }
      }
    }
    if {$behind} {
      incr gated($key)
    }
    if {[lsearch -glob $gates *u_icg] >= 0} {
      incr regional($key)
    }
  }
}

# Consistency
puts "netlists: $lane_netlist, $top_netlist"
puts "lane copies: [join $lanes {, }]"
if {[llength $unknown_clocked]} {
  give_up "clocked cells of unknown kind: [lrange $unknown_clocked 0 9]"
}
if {[llength $odd_clocks]} {
  puts "clock paths that pass logic or end inside the block ([llength $odd_clocks]):"
  foreach line [lrange $odd_clocks 0 19] {
    puts "  $line"
  }
  give_up "[llength $odd_clocks] flops have a clock path that cannot be followed"
}
set copy_counts [lsort -unique [dict values $copy_flops]]
if {[dict size $copy_flops] != 4 || [llength $copy_counts] != 1} {
  give_up "the lane copies differ in flop count: $copy_flops"
}
if {$flops(block) == 0 || $cells(block) == 0} {
  give_up "no flops or no cells found"
}
if {$latches} {
  puts "latches, not counted as flops: $latches"
}

# Figures
proc percent {part whole} {
  return [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

set failures 0
if {$share eq "gated"} {
  foreach key {lane top} label {"hdm_lane alone" "tresco_hdm own"} {
    puts [format "INFO %-16s %6d of %6d flops behind a clock gate (%.1f%%, no limit at this level)" \
      $label $gated($key) $flops($key) [percent $gated($key) $flops($key)]]
  }
  set value [percent $gated(block) $flops(block)]
  set passed [expr {$value >= $gated_limit}]
  puts [format "%s %-16s %6d of %6d flops behind a clock gate (%.1f%%, limit at least %.0f%%)" \
    [expr {$passed ? "PASS" : "FAIL"}] "whole block" $gated(block) $flops(block) $value $gated_limit]
  puts [format "INFO %-16s %6d of %6d flops behind an RTL clock gate (hdm_clock_gate, %.1f%%)" \
    "whole block" $regional(block) $flops(block) [percent $regional(block) $flops(block)]]
  puts [format "FIGURE gated_share_pct %.1f" $value]
} else {
  foreach key {lane top block} label {"hdm_lane alone" "tresco_hdm own" "whole block"} {
    set value [percent $slvt($key) $cells($key)]
    set passed [expr {$value <= $slvt_limit}]
    if {!$passed} {
      incr failures
    }
    puts [format "%s %-16s %6d of %6d cells SLVT (%.1f%%, limit at most %.0f%%)" \
      [expr {$passed ? "PASS" : "FAIL"}] $label $slvt($key) $cells($key) $value $slvt_limit]
  }
  set passed [expr {$failures == 0}]
  puts [format "FIGURE slvt_share_pct %.1f" [percent $slvt(block) $cells(block)]]
}
exit [expr {$passed ? 0 : 1}]
