create_clock -name clk -period 10000 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift with test mode on, so rst_n bypasses the reset synchroniser
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# tester side of the ports
set inputs [get_ports {rst_n in_valid in_llr[*] in_frozen[*] in_tag[*] in_cfg in_last out_ready scan_in[*]}]
set outputs [get_ports {in_ready out_valid out_data[*] out_last scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 8 $outputs

# tester budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
