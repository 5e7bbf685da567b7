# Top ECO round on the routed database: the edits come from the Tcl file named by ECO_EDITS
source $::env(ROOT)/flow/tresco_hdm/setup.tcl

read_kit_liberty $macros
open_stage 6_final
read_sdc $func_sdc
set_kit_dont_use
set_kit_rc
set ::clock_tree_built 1

set block [ord::get_db_block]

# Parasitics from the last sign-off run, one file a corner
foreach {corner name} {ss SS ff FF} {
  set spef $::env(ROOT)/$::env(BUILD)/signoff/$level/parasitics/$name.spef
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
  }
}

# Edits
# Cells that exist now stay where they are: only cells that the edits add or resize may move.
remove_fillers
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged [$inst getName]
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
foreach name $unchanged {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental

# The edits destroy the wires of every net whose pins changed or moved, and the router rebuilds them.
detailed_route -output_drc [report_file eco_drc.rpt]
filler_placement {DECAPx10_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
connect_supplies
report_stage_timing 7_eco

save_stage 7_eco
