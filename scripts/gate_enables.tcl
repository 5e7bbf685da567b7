# Setup of every clock-gate enable across the whole block: sta -exit scripts/gate_enables.tcl (SS, func, flat)
set check_name gate_enables
source $::env(ROOT)/scripts/flat_design.tcl
source $::env(ROOT)/flow/lib/timing.tcl

set lanes [load_flat_design ss func]
set_ocv_derates

# Enable pins
# Every ICG's ENA must be timed against its own clock with no exception, so a pin that no constrained path reaches
# fails as much as a negative slack does.
set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == ENA"]
if {[llength $enables] == 0} {
  give_up "no clock gate enable pins found"
}

set slack [dict create]
foreach path_end [find_timing_paths -path_delay max -to $enables -group_path_count [llength $enables] \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  set value [get_property $path_end slack]
  if {![string is double -strict $value]} {
    give_up "slack does not parse: $value"
  }
  dict set slack [get_full_name [get_property $path_end endpoint]] $value
}

set failures 0
set unconstrained {}
set worst ""
set worst_pin ""
set negative 0
foreach pin $enables {
  set name [get_full_name $pin]
  if {![dict exists $slack $name]} {
    lappend unconstrained $name
    continue
  }
  set value [dict get $slack $name]
  if {$worst eq "" || $value < $worst} {
    set worst $value
    set worst_pin $name
  }
  if {$value < 0} {
    incr negative
  }
}

set report_dir [setting CHECKS_DIR [file join $::env(ROOT) $::env(BUILD) checks]]
file mkdir $report_dir
set channel [open $report_dir/gate_enables.txt w]
dict for {name value} $slack {
  puts $channel [format "%8.1f %s" $value $name]
}
foreach name $unconstrained {
  puts $channel [format "%8s %s" untimed $name]
}
close $channel

if {[llength $unconstrained]} {
  puts [format "FAIL untimed enables: %d of %d, e.g. %s" [llength $unconstrained] [llength $enables] \
    [lrange $unconstrained 0 2]]
  incr failures
}
if {$worst ne ""} {
  set passed [expr {$negative == 0}]
  puts [format "%s enable setup: worst %.1f ps at %s, %d of %d negative (limit 0)" \
    [expr {$passed ? "PASS" : "FAIL"}] $worst $worst_pin $negative [dict size $slack]]
  puts [format "FIGURE gate_enable_setup_ps %.1f" $worst]
  if {!$passed} {
    incr failures
  }
}
if {!$::flat_annotated} {
  puts "FAIL parasitics not read, so these figures are no sign-off result"
  incr failures
}
puts "pins: $report_dir/gate_enables.txt"
if {$failures} {
  puts "GATE ENABLES FAIL ($failures items)"
  exit 1
}
puts "GATE ENABLES PASS"
