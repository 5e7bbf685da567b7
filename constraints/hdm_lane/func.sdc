# Decode lane, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# lane_clk
create_clock -name lane_clk -period 1000 [get_ports lane_clk]
set_clock_uncertainty -setup 30 [get_clocks lane_clk]
set_clock_uncertainty -hold 10 [get_clocks lane_clk]

# Test controls
# scan_en is held low because the top drives it from its own scan_en port, which is 0 whenever the block runs.
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low for the same reason, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# Port electrical
# The lane's timing views are written without drivers, because write_timing_model would count the driver on
# lane_clk into every arc.
set data_inputs [get_ports -filter "direction == input" {advance in_* dec_wr_* trk_wr_* lane_rst_n scan_in*}]
set data_outputs [all_outputs]
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports {lane_clk scan_en test_mode}] $data_inputs]
}
set_load 5 $data_outputs

# Budgets at the lane boundary
# Inputs leave top registers (ingress at E1, config, snoop, grant) and cross up to about 250 um of repeated wire.
# With about 50 ps of clock-to-output and 300 ps of wire at SS they arrive 350 ps after the mean clock edge, and
# never before the 20 ps clock-to-output of a fast-corner register. Results are captured by the top's boundary
# registers at E6 after a similar run, so they must be out by 600 ps.
set outside [at_mean_arrival lane_clk]
set_input_delay {*}$outside -max 350 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 400 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
