# Whole block, flat in sta: both levels' netlists and parasitics for one corner and mode
source $::env(ROOT)/flow/lib/kit.tcl

# The flow library calls openroad's name for OpenSTA's suppress_msg
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}

proc give_up {text} {
  puts "FAIL $::check_name: $text"
  exit 1
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Returns the lane instance names. With FLAT_PARASITICS=none the wires are left unannotated, which serves only to try
# the script on unrouted levels, so every result of such a run is marked and fails.
proc load_flat_design {corner mode} {
  global kit_dir kit_lib_dir
  set build_dir [file join $::env(ROOT) $::env(BUILD)]
  set signoff_corner [string toupper $corner]
  set lane_netlist [setting FLAT_LANE_NETLIST $build_dir/signoff/hdm_lane/layout/final.v]
  set top_netlist [setting FLAT_TOP_NETLIST $build_dir/signoff/tresco_hdm/layout/final.v]
  set lane_spef [setting FLAT_LANE_SPEF $build_dir/signoff/hdm_lane/parasitics/$signoff_corner.spef]
  set top_spef [setting FLAT_TOP_SPEF $build_dir/signoff/tresco_hdm/parasitics/$signoff_corner.spef]
  set ::flat_annotated [expr {[setting FLAT_PARASITICS spef] ne "none"}]
  set sdc $::env(ROOT)/constraints/tresco_hdm/$mode.sdc

  set inputs [list $lane_netlist $top_netlist $sdc]
  if {$::flat_annotated} {
    lappend inputs $lane_spef $top_spef
  }
  foreach path $inputs {
    if {![file readable $path]} {
      give_up "missing $path"
    }
  }
  puts "corner $corner, mode $mode"
  puts "netlists: $top_netlist, $lane_netlist"

  # Cells and macros of one corner
  set sram_macros {}
  foreach name {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46} {
    lappend sram_macros $kit_dir/lef/$name.lef [dict create $corner $kit_lib_dir/$name.lib]
  }
  read_kit_liberty $sram_macros $corner

  # Yosys writes the lane's localparams onto each hdm_lane instance, and OpenSTA's reader stops at them (STA-0171).
  # They carry no connection, so a copy of the top netlist without them is read.
  set channel [open $top_netlist]
  set text [read $channel]
  close $channel
  if {[regsub -all {(\mhdm_lane)\s*#\((?:[^()]|\([^()]*\))*\)} $text {\1} text]} {
    set scratch [setting CHECKS_DIR $build_dir/checks]
    file mkdir $scratch
    set top_netlist $scratch/flat_top_$corner$mode.v
    set channel [open $top_netlist w]
    puts -nonewline $channel $text
    close $channel
  }
  unset text

  if {[catch {read_verilog $lane_netlist} message] || [catch {read_verilog $top_netlist} message]} {
    give_up "cannot read the netlists: $message"
  }
  if {[catch {link_design tresco_hdm} message]} {
    give_up "cannot link tresco_hdm: $message"
  }
  set lanes {}
  foreach cell [get_cells -quiet -filter "ref_name == hdm_lane" *] {
    lappend lanes [get_full_name $cell]
  }
  if {[llength $lanes] != 4} {
    give_up "expected four hdm_lane instances, found [llength $lanes]"
  }

  # Parasitics, the lane's once for each copy
  if {$::flat_annotated} {
    if {[catch {read_spef $top_spef} message]} {
      give_up "cannot read $top_spef: $message"
    }
    foreach lane $lanes {
      if {[catch {read_spef -path $lane $lane_spef} message]} {
        give_up "cannot read $lane_spef for $lane: $message"
      }
    }
    puts "parasitics: $top_spef, and $lane_spef for each of $lanes"
  } else {
    puts "parasitics: NONE, wires unannotated (trial run, not a sign-off result)"
  }

  # Constraints with the tree built, so that port budgets count from the mean arrival
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    give_up "cannot read $sdc: $message"
  }
  # In shift, test_mode held at 1 holds every clock gate's SE at 1, and OpenSTA then passes no rising edge through
  # the gate: the generated lane clocks lose their source latency (118.6 ps at a lane flop at FF, against about
  # 350 ps at the top's registers, eighth pass), and hold from the lanes reads about 230 ps too hard. signoff help
  # closing says sign-off times such registers, and its shift reports show the edge through the lane gates. The
  # case is therefore taken off test_mode here as in the flow's shift sessions: the port has no input delay and
  # launches nothing, and scan_en stays at 1.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
  }
  set_propagated_clock [all_clocks]
  return $lanes
}
