# Flat setup and hold of the whole block: sta -exit scripts/flat_timing.tcl, with CORNER (ss or ff) and MODE
set check_name flat_timing
source $::env(ROOT)/scripts/flat_design.tcl

set check_corner [setting CORNER ss]
set check_mode [setting MODE func]
if {$check_corner ni {ss ff}} {
  give_up "CORNER must be ss or ff"
}
set lanes [load_flat_design $check_corner $check_mode]
set report_dir [setting CHECKS_DIR [file join $::env(ROOT) $::env(BUILD) checks]]
file mkdir $report_dir

# Unannotated wires
# A net without parasitics is timed as a bare connection, so any such driver fails the run. The slack is still
# reported, to show how far the rest is.
set failures 0
if {$::flat_annotated} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts $text
    give_up "cannot read the parasitic annotation report"
  }
  set passed [expr {$unannotated == 0 && $partial == 0}]
  puts [format "%s parasitics: %d unannotated and %d partially annotated drivers (limit 0)" \
    [expr {$passed ? "PASS" : "FAIL"}] $unannotated $partial]
  if {!$passed} {
    incr failures
    report_parasitic_annotation -report_unannotated > $report_dir/flat_unannotated_${check_mode}_$check_corner.txt
  }
}

# Slack
# Setup is judged at the slow corner and hold at the fast one. The other check of each corner is printed as well.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    give_up "slack does not parse: $value"
  }
}
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  give_up "no constrained path found (worst setup $setup_wns, hold $hold_wns)"
}

set paths $report_dir/flat_timing_${check_mode}_$check_corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $paths
puts "paths: $paths"

set judged [dict get {ss max ff min} $check_corner]
foreach side {max min} name {setup hold} wns [list $setup_wns $hold_wns] tns [list $setup_tns $hold_tns] {
  if {$side eq $judged} {
    set passed [expr {$wns >= 0.0}]
    set verdict [expr {$passed && $::flat_annotated ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} {
      incr failures
    }
    set limit "limit 0"
  } else {
    set verdict INFO
    set limit "not judged at $check_corner"
  }
  puts [format "%s %-5s %s %s WNS %.1f ps, TNS %.1f ps (%s)" $verdict $name $check_mode $check_corner $wns $tns $limit]
  if {$verdict ne "INFO"} {
    puts [format "FIGURE flat_%s_wns_%s_%s_ps %.1f" $name $check_mode $check_corner $wns]
  }
}
if {!$::flat_annotated} {
  puts "FAIL parasitics not read, so these figures are no sign-off result"
}
exit [expr {$failures ? 1 : 0}]
