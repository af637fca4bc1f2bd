source flow/libraries.tcl
source flow/$::env(SPEF_BLOCK)/setup.tcl
source $::env(FLOW_HOOKS)/route.tcl
set spef_dir $build_dir/spef
file mkdir $spef_dir
foreach corner {SS TT FF} {
  file delete $spef_dir/$corner.spef
}

set_thread_count $::env(THREADS)
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
foreach lib $extra_libs {
  read_liberty [string map {CORNER SS} $lib]
}
read_db $build_dir/6_final.odb

# the kit has one set of extraction rules, so every corner gets the same parasitics. SS is written
# last because make takes its file as the sign that all three stand.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
foreach corner {FF TT SS} {
  write_spef $spef_dir/$corner.spef
}
