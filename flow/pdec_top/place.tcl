source flow/libraries.tcl
source flow/pdec_top/setup.tcl
source flow/pdec_top/groups.tcl

# chains start at the scan_in port, run through the top's own flip-flops and enter engine 0,
# which the netlist already joins to the other engines in the order 0, 3, 1, 4, 2, 5
proc engine_scan_pin {chain} {
  set engine [lindex [find_macros pdec_engine {(?:^|\.)u_engine_(0)(?:\.|$)}] 1]
  return [$engine findITerm "scan_in\[$chain\]"]
}
proc scan_head_net {chain} {
  set pin [engine_scan_pin $chain]
  set net [$pin getNet]
  $pin disconnect
  return $net
}
proc scan_tail_net {chain} {
  set net [odb::dbNet_create [ord::get_db_block] "scan_top_$chain"]
  [engine_scan_pin $chain] connect $net
  return $net
}

proc scan_exit {chain} {
  set pin [engine_scan_pin $chain]
  lassign [$pin getAvgXY] found x y
  list $x $y
}

if {$::env(PLACE_STEP) eq "global"} {
  set stage gplace
  set load_from $build_dir/2_floorplan.odb
  source flow/load.tcl
  source flow/macros.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers

  global_placement -timing_driven -routability_driven -density $place_density
  source flow/scan_stitch.tcl
  global_connect
  global_placement -timing_driven -routability_driven -density $place_density -incremental
  # every port that switches meets a buffer first
  buffer_ports -inputs -outputs
  estimate_parasitics -placement
  repair_design
  join_groups

  source flow/design_checks.tcl
  source flow/report_timing.tcl
  write_db $build_dir/3_gplace.odb
  write_def $build_dir/3_gplace.def
  write_verilog $build_dir/3_gplace.v
}

if {$::env(PLACE_STEP) eq "detailed"} {
  set stage place
  set load_from $build_dir/3_gplace.odb
  source flow/load.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers

  estimate_parasitics -placement
  repair_timing -setup
  join_groups
  detailed_placement
  check_placement
  optimize_mirroring

  source flow/design_checks.tcl
  source flow/report_timing.tcl
  write_db $build_dir/4_place.odb
  write_def $build_dir/4_place.def
  write_verilog $build_dir/4_place.v
}
