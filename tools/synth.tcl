source flow/libraries.tcl
set out_dir $::env(SYNTH_OUT_DIR)

set_thread_count $::env(THREADS)

foreach lib [corner_libraries SS] {
  read_liberty $lib
}
foreach lib $::env(SYNTH_EXTRA_LIBS) {
  read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# plain flip-flops only: DFFHQx4 has no scan twin, and scan cells replace the rest after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* SDF* *SRAM*}

# registers stay as written, so that equivalence and sign-off pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$blackboxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/1_synth.v
