# Decode lane settings, read by every lane stage

set level hdm_lane
set stage_dir [file join $::env(ROOT) $::env(BUILD) $level]
set netlist $stage_dir/1_synth.v
set func_sdc $::env(ROOT)/constraints/hdm_lane/func.sdc

foreach part {kit stage timing scan checks} {
  source $::env(ROOT)/flow/lib/$part.tcl
}
set_thread_count 4

# Floorplan
set target_utilization 0.58

# Taps, endcaps and the scan-enable buffers add about 2.5% to the cell area after the scan swap, so the core is
# sized on that too.
set placement_growth 1.025

# The die is about 220 um tall. Two SRAM bands of 46.8 um and the header and result channels leave about 100 um for
# the lanes, so the strip is 370 rows (99.9 um) tall.
set core_height 99.9
set core_margin 1.08
set min_layer M2
set max_layer M6

# Pins are on M5, the highest vertical layer of the lane. M6 runs east-west, so an M6 pin on the north or south edge
# has no access: the via to M5 would reach outside the die and a wire along M6 runs into the next pin.
set pin_layer M5

# Port sides, by name
set north_ports {in_* advance dec_wr_* trk_wr_* lane_rst_n scan_in* scan_en test_mode}
set south_ports {out_* busy occupied scan_out*}
set clock_port lane_clk

# Scan
set scan_enable_port scan_en
set test_enable_port test_mode
