create_clock -name clk -period 943 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift and test mode are off in functional operation and capture
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# demodulator side of the ports
set ingress [get_ports {in_valid in_llr[*] in_frozen[*] in_tag[*] in_cfg in_last}]
set egress [get_ports {out_valid out_data[*] out_last}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n in_valid in_llr[*] in_frozen[*] in_tag[*] in_cfg in_last out_ready scan_in[*]}]
set_load 8 [get_ports {in_ready out_valid out_data[*] out_last scan_out[*]}]

# port budgets, counted from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 377 $ingress
set_input_delay {*}$outside -min 0 $ingress
set_output_delay {*}$outside -max 424 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]
set_output_delay {*}$outside -max 472 $egress
set_output_delay {*}$outside -min 0 $egress
set_input_delay {*}$outside -max 424 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# scan ports keep the tester's share of shift mode, 40% of the period
set_input_delay {*}$outside -max 377 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 377 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# rst_n is asynchronous and sampled only by the reset synchroniser: its paths keep a bound of one
# period from the pin, counted without clock latency, and have no hold requirement
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
