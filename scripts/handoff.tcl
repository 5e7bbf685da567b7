# Hand-off views of one level at one corner: openroad -exit scripts/handoff.tcl with LEVEL, CORNER, HANDOFF_STAGE
# and HANDOFF_DIR. Each corner runs in a session of its own, so that its model carries no other corner's delays.

# The setup's own loops use corner as a variable, so the settings are read after it.
source $::env(ROOT)/flow/$::env(LEVEL)/setup.tcl
set corner $::env(CORNER)
set stage $::env(HANDOFF_STAGE)
set handoff_dir [file join $::env(ROOT) $::env(HANDOFF_DIR)]
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]

proc give_up {text} {
  puts "FAIL handoff: $text"
  exit 1
}

# Inputs
# The setup names macro views for ss and ff only, so the corner's own views are listed here. The memory stand-ins
# have one typical Liberty, which serves every corner.
set build_dir [file join $::env(ROOT) $::env(BUILD)]
set database $stage_dir/$stage.odb
set spef $build_dir/signoff/$level/parasitics/[string toupper $corner].spef
set corner_macros {}
if {$level eq "tresco_hdm"} {
  foreach name {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46} {
    lappend corner_macros $kit_dir/lef/$name.lef [dict create $corner $kit_lib_dir/$name.lib]
  }
  lappend corner_macros $lane_lef [dict create $corner $lane_view_dir/hdm_lane_$corner.lib]
}
set inputs [list $database $spef $func_sdc]
foreach {lef libs} $corner_macros {
  lappend inputs $lef [dict get $libs $corner]
}
foreach path $inputs {
  if {![file readable $path]} {
    give_up "missing $path"
  }
}

# Functional constraints without driving cells
# write_timing_model would count a driver on the clock ports into every arc. The lane's SDC leaves its drivers out
# when views_without_drivers is set, and the top's does not, so the session reads a copy without set_driving_cell.
set channel [open $func_sdc]
set sdc_text [read $channel]
close $channel
set kept {}
set dropped 0
set continued 0
foreach line [split $sdc_text "\n"] {
  if {$continued || [regexp {^\s*set_driving_cell\s} $line]} {
    set continued [regexp {\\$} $line]
    if {!$continued} {
      incr dropped
    }
    continue
  }
  lappend kept $line
}
set scratch_dir $build_dir/checks
file mkdir $scratch_dir
set view_sdc $scratch_dir/handoff_${level}_${corner}_func.sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel
puts "handoff: $dropped set_driving_cell commands left out of $func_sdc"

# Design, parasitics and constraints
read_kit_liberty $corner_macros [list $corner]
read_db $database
read_spef $spef
set views_without_drivers 1
set clock_tree_built 1
read_sdc $view_sdc
# The top's scan inputs are held by case analysis in func, and its view serves shift as well: they are freed, so
# that their arcs stay in the model.
if {$level eq "tresco_hdm"} {
  unset_case_analysis [get_ports scan_in*]
}

# write_timing_model relates every arc to a clock port, and it leaves out the paths of a clock generated inside,
# which took the arcs of the lanes' scan ports out of the top's model. The generated clocks are deleted, so that
# core_clk reaches the lanes through their gates.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    puts "handoff: generated clock [get_name $clock] left to its master clock"
    delete_generated_clock $clock
  }
}
set_propagated_clock [all_clocks]

# Views
file mkdir $handoff_dir
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib
# The lane's views carry the input slew up to which their constraints hold, as the flow's do
if {$level eq "hdm_lane"} {
  source $::env(ROOT)/flow/hdm_lane/view_limits.tcl
  limit_input_slews $handoff_dir/${level}_$corner.lib $lane_input_slew_limit
}

# Mean arrival of each clock at its registers, which the port budgets count from
set channel [open $handoff_dir/${level}_${corner}_clocks.txt w]
puts $channel "# mean clock arrival at the registers of $level, $corner, ps (scripts/handoff.tcl)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  puts $channel [format "%s %.1f" $name $mean]
  puts [format "handoff: %s mean arrival %.1f ps at %s" $name $mean $corner]
}
close $channel

# Netlists without the fill, tap and end-cap cells, which have no signal pin, one of them with supply connections
if {$corner eq "ss"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff_dir/$level.v
  write_verilog -include_pwr_gnd -remove_cells $physical $handoff_dir/$level.pg.v
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
}
puts "handoff: $level $corner views from $stage in $handoff_dir"
