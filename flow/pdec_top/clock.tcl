source flow/libraries.tcl
source flow/pdec_top/setup.tcl
set stage clock
set load_from $build_dir/4_place.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires are priced as M5, where the trunks run
set_wire_rc -clock -layer M5

# the engines are sinks of the tree with the insertion delay that their timing views state
# the tool's own options for the tree come from its hook
source $::env(FLOW_HOOKS)/clock.tcl
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 {*}$tree_options

# port budgets count from the mean arrival at the registers once the tree stands
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

source flow/design_checks.tcl
source flow/report_timing.tcl
write_db $build_dir/5_clock.odb
write_def $build_dir/5_clock.def
