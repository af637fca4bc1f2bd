create_clock -name clk -period 943 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have one typical view for every corner, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256 */fakeram7_256x32}]

# scan shift and test mode are off in functional operation and capture
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# the top's spine registers drive the inputs and take the outputs
set inputs [get_ports {rst_n cin_valid cin_cfg cin_error cin_ctx[*] cin_llr[*] cin_frozen[*] cin_tag[*] cin_last res_credit scan_in[*]}]
set outputs [get_ports {cin_credit cin_credit_ctx[*] res_valid res_data[*] res_last scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 8 $outputs

# port budgets, counted from the mean clock arrival at the engine's registers: one pair for each
# port group, set by the rebudget from the first flat run (the plan's timing chapter gives the reasons)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# candidate bus from the spine
set candidate [get_ports {cin_valid cin_cfg cin_error cin_ctx[*] cin_llr[*] cin_frozen[*] cin_tag[*] cin_last}]
set_input_delay {*}$outside -max 470 $candidate
set_input_delay {*}$outside -min -30 $candidate

# credit return
set credit [get_ports {cin_credit cin_credit_ctx[*]}]
set_output_delay {*}$outside -max 610 $credit
set_output_delay {*}$outside -min 0 $credit

# result stream and its credit
set result [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$outside -max 645 $result
set_output_delay {*}$outside -min 0 $result
set_input_delay {*}$outside -max 500 [get_ports res_credit]
set_input_delay {*}$outside -min -40 [get_ports res_credit]

# reset from the spine's reset stages
set_input_delay {*}$outside -max 560 [get_ports rst_n]
set_input_delay {*}$outside -min -10 [get_ports rst_n]

# scan chain hops between the spine and the engines
set_input_delay {*}$outside -max 500 [get_ports scan_in[*]]
set_input_delay {*}$outside -min -60 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 640 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
