source flow/libraries.tcl
source flow/$::env(SPEF_BLOCK)/setup.tcl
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
read_def $build_dir/6_final.def

# the sign-off's own extraction, so that a session on the hand-off times as the sign-off does. Neither
# the rules nor the kit's LEF give the cuts a resistance, so they are taken from the kit's setRC.tcl.
# The router's extraction read the worst functional setup at SS 6 ps (engine) and 19 ps (top) below sign-off.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# the kit has one set of extraction rules, so every corner gets the same parasitics. SS is written
# last because make takes its file as the sign that all three stand.
foreach corner {FF TT SS} {
  write_spef $spef_dir/$corner.spef
}
