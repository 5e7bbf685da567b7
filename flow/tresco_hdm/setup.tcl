# Top-level settings, read by every stage of tresco_hdm

set level tresco_hdm
set stage_dir $::env(ROOT)/$::env(BUILD)/$level
set netlist $stage_dir/1_synth.v
set func_sdc $::env(ROOT)/constraints/tresco_hdm/func.sdc
set shift_sdc $::env(ROOT)/constraints/tresco_hdm/shift.sdc

foreach part {kit stage timing scan checks} {
  source $::env(ROOT)/flow/lib/$part.tcl
}
source $::env(ROOT)/flow/tresco_hdm/scan.tcl
# The top runs after the lane's flow, on ten threads, leaving the rest of the machine to sign-off of the lane.
set_thread_count 10
file mkdir $stage_dir

# Macro views
set lane_view_dir $::env(ROOT)/$::env(BUILD)/hdm_lane/views
set lane_lef $lane_view_dir/hdm_lane.lef
set lane_libs {}
foreach corner {ss ff} {
  dict set lane_libs $corner $lane_view_dir/hdm_lane_$corner.lib
}

set sram_macros {}
foreach name {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46} {
  lappend sram_macros $kit_dir/lef/$name.lef [dict create ss $kit_lib_dir/$name.lib ff $kit_lib_dir/$name.lib]
}
set macros [concat $sram_macros [list $lane_lef $lane_libs]]

# Floorplan
set die_aspect 1.6
set core_margin 2.16
set macro_halo 2.16
set lane_channel 10.8
set min_layer M2
set max_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Macros, by master and hierarchy
set lane_master hdm_lane
set data_master fakeram7_64x256
set check_master fakeram7_64x21
set queue_master fakeregfile_32x46
set north_band_pattern *u_north*
set south_band_pattern *u_south*

# Port sides, by name
set west_ports {link_*}
set east_ports {xbar*}
set south_ports {snp_* core_rst_n test_mode scan_* cfg_clk cfg_rst_n reg_*}
set clock_port core_clk

# Scan
# Synchronizer first stages stay plain flops, off the chains, and the reset synchronizers' first stages get no
# scan mux. Bits 0 to 19 belong to the lanes, each behind a prefix of the top's core_clk flops, 20 to 28 are the
# top's core_clk chains and 29 its cfg_clk chain.
set scan_enable_port scan_en
set test_enable_port test_mode
# Inputs that the functional constraints hold by case analysis: the resizer leaves their nets alone, so the flow
# frees them while it buffers, and gives them their port buffers by insert_buffer.
set held_inputs [list $scan_enable_port $test_enable_port scan_in*]
set sync_first_stages {*.meta$*}
set core_chain_inputs {}
set core_chain_outputs {}
for {set bit 20} {$bit < 29} {incr bit} {
  lappend core_chain_inputs "scan_in\[$bit\]"
  lappend core_chain_outputs "scan_out\[$bit\]"
}
set cfg_chain_input {scan_in[29]}
set cfg_chain_output {scan_out[29]}
# Core flops ahead of each lane chain (scan.tcl, lane chain prefixes)
set lane_chain_prefix 100

# Placement
set place_density 0.60
set place_pad 1
