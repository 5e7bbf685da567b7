# Decode lane ECO rounds, run on the routed lane
source $::env(ROOT)/flow/hdm_lane/setup.tcl

# The lane flow ends at placement for now, so there is no routed database to patch yet.
if {![file exists [stage_path 5_route]]} {
  error "eco: [stage_path 5_route] does not exist"
}
