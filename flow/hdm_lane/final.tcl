# Decode lane setup touch-up after the ECO round, fill, supplies and final database
source $::env(ROOT)/flow/hdm_lane/setup.tcl
set_thread_count $::env(FLOW_THREADS)

read_kit_liberty
open_stage 6_eco
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
foreach corner $kit_corners {
  read_spef -corner $corner $stage_dir/6_eco.spef
}
set_kit_dont_use
set_kit_rc
set block [ord::get_db_block]

# Setup on the routed lane
# Logic cells of RVT on paths that miss setup at SS on extracted parasitics become LVT. The three flavours share
# one layout footprint, so the routing stays as it is. Flops, gates and clock buffers are never on these lists.
set_ocv_derates
set report [report_file 6_final_setup_paths.rpt]
report_checks -path_delay max -scenes ss -slack_max 0 -group_path_count 50 > $report
set channel [open $report]
set text [read $channel]
close $channel
set block [ord::get_db_block]
set swapped {}
foreach {line name master} [regexp -all -inline -line {^\s.*\s(\S+)/\S+ \((\S+)_ASAP7_75t_R\)$} $text] {
  if {[regexp {^(SDF|DFF|ICG|BUF)} $master] || $name in $swapped} {
    continue
  }
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
  lappend swapped $name
}
puts "setup: [llength $swapped] cells made LVT: $swapped"
foreach corner $kit_corners {
  read_spef -corner $corner $stage_dir/6_eco.spef
}
report_stage_timing 6_final

# Fill, the kit's decaps first and fillers for the gaps between them, in each flavour because the rows mix them
set fillers {}
foreach vt $kit_vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
connect_supplies
check_placement -verbose

save_stage 6_final
write_def $stage_dir/6_final.def
