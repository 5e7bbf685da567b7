# Decode lane, scan shift (ps, fF)
source /opt/signoff/sdc.tcl

# lane_clk from the tester at 100 MHz
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
set_clock_uncertainty -setup 30 [get_clocks lane_clk]
set_clock_uncertainty -hold 10 [get_clocks lane_clk]

# Test controls
# scan_en is held high in shift, so every scan flop takes SI and the functional paths carry no data.
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high in shift, so every clock gate passes the clock whatever its enable.
set_case_analysis 1 [get_ports test_mode]

# Port electrical
# The lane's timing views are written without drivers, because write_timing_model would count the driver on
# lane_clk into every arc.
set data_inputs [get_ports -filter "direction == input" {advance in_* dec_wr_* trk_wr_* lane_rst_n scan_in*}]
set data_outputs [all_outputs]
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat [get_ports {lane_clk scan_en test_mode}] $data_inputs]
}
set_load 5 $data_outputs

# Every port at half the shift period
# Inputs come from the top's registers on the same tree in both modes, so the earliest arrival is func's 20 ps.
set outside [at_mean_arrival lane_clk]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 5000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
