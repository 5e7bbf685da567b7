# Flow rules that stop a run: constraints, macros and supplies

proc unconstrained_endpoint_count {} {
  set path [report_file check_setup.rpt]
  check_setup -verbose -unconstrained_endpoints > $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[string trim $text] eq ""} {
    return 0
  }
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count]} {
    return $count
  }
  error "check_setup wrote a report that this check does not read: $path"
}

# Inside the core, on the site grid, and clear of every other macro
proc illegal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || ([$box xMin] - [$core xMin]) % $site_width != 0} {
      lappend bad [$inst getName]
      continue
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend bad [$inst getName]
        break
      }
    }
  }
  return $bad
}

proc unconnected_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# Before legal placement the grid is judged without the cells, which are not on rows yet
proc check_flow_rules {{placement legal}} {
  set failures {}

  set count [unconstrained_endpoint_count]
  if {$count > 0} {
    lappend failures "$count unconstrained endpoints"
  }

  set bad [illegal_macros]
  if {[llength $bad]} {
    lappend failures "illegal macro placement: $bad"
  }

  set count [unconnected_supply_pins]
  if {$count > 0} {
    lappend failures "$count supply pins on no net"
  }
  set grid_args {}
  if {$placement ne "legal"} {
    set grid_args -floorplanning
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_args -error_file [report_file grid_$net.rpt]} message]} {
      lappend failures "$net grid: $message"
    }
  }

  if {[llength $failures]} {
    foreach failure $failures {
      puts "FLOW CHECK FAIL: $failure"
    }
    error "flow rules failed"
  }
  puts "FLOW CHECK PASS"
}
