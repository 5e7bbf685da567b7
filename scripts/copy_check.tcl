# Register copies of the top against their originals: openroad -exit scripts/copy_check.tcl, CHECK_ODB a database
# of tresco_hdm after the clock stage (default the final one)
#
# The clock stage copies enable registers beside gate copies and update registers beside each lane
# (flow/tresco_hdm/copies.tcl). A copy must load what its original loads: the same cell function (any drive strength or threshold voltage), and every input but the
# clock and the scan input on the same signal, through any buffers the repairs put on it; a copy's tie cells are its own, so a tied
# input matches a tie of the same value. Its clock must be of the same kind: both free-running on core_clk, or both
# behind a clock gate. Sign-off's rtl check proves the next states and clocks of the copies; its random runs start
# a copy in a state of its own, which this check does not judge either, since the RTL leaves a register without
# reset unknown until it loads. The check fails on a copy without such an original, on a copy whose clock is of
# the other kind, and on a database with no copies or that cannot be read.
set check_name copy_check
proc give_up {text} {
  puts "FAIL copy_check: $text"
  exit 1
}

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) \
  : "$::env(ROOT)/$::env(BUILD)/tresco_hdm/6_final.odb"}]
if {![file readable $database]} {
  give_up "missing database $database"
}
if {[catch {read_db $database} message]} {
  give_up "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "tresco_hdm"} {
  give_up "$database holds no tresco_hdm block"
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# Source of a net through buffers: the net whose driver is no buffer, or a tie value
proc signal_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net:[$net getName]"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIEHI* $master]} {
      return "tie:1"
    }
    if {[string match TIELO* $master]} {
      return "tie:0"
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return "net:[$net getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  give_up "buffer chain of more than 64 cells at [$net getName]"
}

# Kind of a register's clock: gate when a clock gate lies on the way back to the clock port, free otherwise
proc clock_kind {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "free:[[lindex $bterms 0] getName]" : "none"}]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return gate
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return "other:$master"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  give_up "clock path of more than 64 cells at [$inst getName]"
}

# A cell's function: its name without drive strength and threshold voltage, which the repairs change
proc cell_function {inst} {
  set name [[$inst getMaster] getName]
  regsub {x[0-9p]+(f)?_ASAP7_75t_[RLS]L?$} $name "" name
  return $name
}

# The scan input is left out, since each copy has a chain link of its own (the scan flush follows the chains). A
# register with an asynchronous clear reads its functional input through its own scan mux (an AO22 whose A side
# takes the inverted scan enable from the register's own scan inverter): of the mux's A1 and A2, the one that the
# inverter does not drive stands for D, since the timing repair may swap the two.
proc input_key {inst} {
  set block [ord::get_db_block]
  set mux [$block findInst [$inst getName]_scan_mux]
  set inverter [$block findInst [$inst getName]_scan_inv]
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SI} || ![$iterm isInputSignal]} {
      continue
    }
    set root [signal_root [$iterm getNet]]
    if {$pin eq "D" && $mux ne "NULL"} {
      if {$inverter eq "NULL"} {
        give_up "[$inst getName] has a scan mux but no scan inverter"
      }
      set enable_n [signal_root [[$inverter findITerm Y] getNet]]
      set functional {}
      foreach side {A1 A2} {
        set side_root [signal_root [[$mux findITerm $side] getNet]]
        if {$side_root ne $enable_n} {
          lappend functional $side_root
        }
      }
      if {[llength $functional] != 1} {
        give_up "cannot tell the functional input of [$mux getName]"
      }
      set root [lindex $functional 0]
    }
    lappend pins "$pin=$root"
  }
  return "[cell_function $inst] [lsort $pins]"
}

set originals [dict create]
set copies {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  if {[regexp {^(lane_copy_.*|enable_copy\d+)_r\d+$} [$inst getName]]} {
    lappend copies $inst
  } else {
    dict lappend originals [input_key $inst] $inst
  }
}
if {![llength $copies]} {
  give_up "no register copies in $database"
}

set missing {}
set clock_misses {}
set by_kind [dict create]
foreach copy $copies {
  set key [input_key $copy]
  if {![dict exists $originals $key]} {
    lappend missing [$copy getName]
    continue
  }
  set kind [clock_kind $copy]
  set matched 0
  foreach original [dict get $originals $key] {
    if {[clock_kind $original] eq $kind} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    lappend clock_misses "[$copy getName] ($kind)"
    continue
  }
  dict incr by_kind [lindex [split $kind :] 0]
}

puts "database: $database"
set summary [join [lmap {kind count} $by_kind {format "%d %s" $count $kind}] ", "]
puts "copies: [llength $copies] register copies ($summary)"
set status 0
if {[llength $missing]} {
  puts "FAIL copy inputs          [llength $missing] copies have no original with the same cell function and inputs: [lrange $missing 0 4]"
  set status 1
} else {
  puts "PASS copy inputs          every copy has an original with the same cell function and inputs"
}
if {[llength $clock_misses]} {
  puts "FAIL copy clocks          [llength $clock_misses] copies are clocked unlike their originals: [lrange $clock_misses 0 4]"
  set status 1
} else {
  puts "PASS copy clocks          every copy is clocked like its original (free or gated)"
}
puts "FIGURE register_copies [llength $copies]"
exit $status
