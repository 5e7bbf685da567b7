# Tresco-HDM top, scan shift mode (ps, fF)

# shift clocks
# The tester shifts at 100 MHz on both clock pins. Every port is timed at half the shift period.
set shift_period 10000
set port_budget [expr {$shift_period / 2}]

create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# lane clocks
# The lane gates are open in shift, and the generated clocks on their outputs keep the lane views' clock names.
foreach lane {0 1 2 3} {
  create_generated_clock -name lane_clk$lane -source [get_ports core_clk] -divide_by 1 \
    [get_pins u_lane_gate$lane.u_icg/GCLK]
}
set_clock_uncertainty -setup 30 [get_clocks lane_clk*]
set_clock_uncertainty -hold 10 [get_clocks lane_clk*]

# cfg_clk
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so their own delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test controls
# Shift is the state with scan_en and test_mode both high: every flop takes its scan input, every clock gate is
# open and no asynchronous clear can fire.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# The test controls are held by case analysis and take no outside buffer.
set driven_inputs [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n link_* xbar* snp_* reg_* scan_in*} \
  -filter "direction == input"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# core_clk ports
set core_inputs [get_ports {link_* xbar* snp_*} -filter "direction == input"]
set core_outputs [get_ports {link_* xbar* snp_*} -filter "direction == output"]
for {set bit 0} {$bit < 29} {incr bit} {
  lappend core_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# cfg_clk ports
# Bit 29 is the cfg_clk chain.
set cfg_inputs [concat [get_ports reg_* -filter "direction == input"] [get_ports {scan_in[29]}]]
set cfg_outputs [concat [get_ports reg_* -filter "direction == output"] [get_ports {scan_out[29]}]]
set_input_delay {*}$cfg_outside -max $port_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $port_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# resets
# The resets stay asynchronous inputs in shift. They are bounded as in functional mode, without a removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# register port crossing
# No chain mixes the two clocks, so the only paths between them are the register port's synchronized levels and
# the fields held under them. They keep the functional bound in both directions, without a hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
