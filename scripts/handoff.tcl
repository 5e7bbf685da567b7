# Hand-off views of one level at one corner: openroad -exit scripts/handoff.tcl with LEVEL, CORNER and HANDOFF_DIR
#
# The netlist, abstract and timing view come from the final database, with sign-off's extracted parasitics of the
# corner. Each corner runs in a session of its own, and the SDC is read without its driving cells, so that the view
# of one corner carries neither another corner's delays nor a driver's.
set level $::env(LEVEL)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
source $::env(ROOT)/flow/$level/setup.tcl

set spef $::env(ROOT)/$::env(BUILD)/signoff/$level/parasitics/[string toupper $corner].spef
set database $stage_dir/6_final.odb
foreach path [list $spef $database] {
  if {![file readable $path]} {
    error "handoff: missing $path"
  }
}

read_kit_liberty [expr {[info exists macros] ? $macros : {}}] [list $corner]
read_db $database
set views_without_drivers 1
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef

file mkdir $handoff_dir
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_verilog $handoff_dir/$level.v
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
}
puts "handoff: $level $corner views in $handoff_dir"
