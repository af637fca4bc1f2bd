source flow/libraries.tcl
source flow/pdec_top/setup.tcl
source $::env(FLOW_HOOKS)/route.tcl
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

set_thread_count $::env(THREADS)
foreach lef $lef_files {
  read_lef $lef
}

# the kit's cells and the engine's view of the same corner
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach lib $extra_libs {
  read_liberty [string map [list CORNER $corner] $lib]
}
read_db $build_dir/6_final.odb

# the functional constraints without boundary drivers and derates, which the level above sets itself
set source [open $sdc_file]
set view_sdc [open $view_dir/pdec_top_view.sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} continue
  puts $view_sdc $line
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $view_dir/pdec_top_view.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options

write_timing_model -library_name pdec_top_$corner $view_dir/pdec_top_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/pdec_top.lef
}
