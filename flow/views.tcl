source flow/libraries.tcl
source flow/pdec_engine/setup.tcl
source $::env(FLOW_HOOKS)/route.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views

set_thread_count $::env(THREADS)
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb

# the functional constraints without boundary drivers and derates: the top puts its own drivers
# on the engine's pins and derates the view's arcs, so neither may count twice
set source [open $sdc_file]
set view_sdc [open $view_dir/pdec_engine_view.sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} continue
  puts $view_sdc $line
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $view_dir/pdec_engine_view.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options

write_timing_model -library_name pdec_engine_$corner $view_dir/pdec_engine_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/pdec_engine.lef
}
