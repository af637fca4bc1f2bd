source flow/libraries.tcl
source flow/pdec_top/setup.tcl
source $::env(FLOW_HOOKS)/route.tcl
source flow/pdec_top/groups.tcl
source flow/macros.tcl
source flow/pdec_top/taps.tcl
source flow/hold.tcl
set corners {SS FF}
set modes {func shift}
set ::clock_tree_built 1

# global routes, repair on their parasitics, and the routes of the cells that the repair moved
if {$::env(ROUTE_STEP) eq "global"} {
  set stage groute
  set load_from $build_dir/5_clock.odb
  source flow/load.tcl
  source flow/pdec_top/upper_layers.tcl
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer M5
  foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }

  # the stage stops where the router finds the design unroutable or overflows real tracks; edges
  # over the adjusted capacity, which keeps tracks back for the detailed router, are counted
  proc congested_edges {report} {
    if {![file exists $report]} {
      return 0
    }
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
  }
  proc route_overflow_note {report} {
    global report_dir
    set file [open $report_dir/groute_overflow.txt a]
    puts $file "[file tail $report]: [congested_edges $report] gcell edges over the adjusted capacity"
    close $file
  }
  if {![routable $report_dir/groute_routability.rpt]} {
    error "the placed design will not route, see $report_dir/groute_routability.rpt"
  }

  file delete $report_dir/groute_congestion.rpt $report_dir/groute_incremental_congestion.rpt $report_dir/groute_overflow.txt
  global_route -congestion_report_file $report_dir/groute_congestion.rpt -congestion_iterations 100 -verbose
  route_overflow_note $report_dir/groute_congestion.rpt
  estimate_parasitics -global_routing
  report_wns -digits 1
  report_worst_slack -min -digits 1

  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $routed_setup_margin
  repair_hold {repair_timing -hold -hold_margin}
  join_groups
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $report_dir/groute_incremental_congestion.rpt
  route_overflow_note $report_dir/groute_incremental_congestion.rpt
  estimate_parasitics -global_routing

  set parasitics global
  source flow/design_checks.tcl
  source flow/report_timing.tcl
  write_db $build_dir/6_1_groute.odb
}

# wires on the tracks
if {$::env(ROUTE_STEP) eq "detailed"} {
  set stage droute
  set load_from $build_dir/6_1_groute.odb
  source flow/load.tcl
  source flow/pdec_top/upper_layers.tcl
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers

  detailed_route -output_drc $report_dir/droute_drc.rpt -verbose 1
  set antenna_count [ant::antenna_violation_count]
  puts "antenna violations: $antenna_count"
  if {$antenna_count > 0} {
    repair_antennas
    detailed_route -output_drc $report_dir/droute_drc.rpt -verbose 1
  }

  # the estimates before routing miss the engine pins by up to 60 ps, so the taps are balanced
  # once more on extracted wires, and the nets of the new delays are routed
  source flow/clock_report.tcl
  global_route -start_incremental
  set changed [balance_taps [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options] 1]
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/droute_drc.rpt -verbose 1

  # a few leaves behind the merger's clock gates stand far from their registers once routed, and
  # sign-off holds clock pins to 60 ps at TT, about 80 ps at SS
  even_routed_clock_tree $routed_clock_slew $platform/rcx_patterns.rules

  # extracted wires read hold worse than global routes, so the repair runs again on them
  repair_hold [list apply {{margin} {
    repair_on_extracted_wires $::routed_setup_margin $margin $::platform/rcx_patterns.rules $::slew_margin $::cap_margin
  }}]
  set markers [detailed_route_num_drvs]
  puts "detailed route: $markers violations"
  if {$markers > 0} {
    error "detailed routing left $markers violations, see $report_dir/droute_drc.rpt"
  }
  write_db $build_dir/6_2_droute.odb
}

# fill, checks and the final views of the layout, after the boundary hold buffers (boundary_hold.tcl)
if {$::env(ROUTE_STEP) eq "final"} {
  set stage final
  set load_from $build_dir/6_3_hold.odb
  source flow/load.tcl

  # the spare registers join the other spare cells under dont_touch once their clock, scan enable and
  # chain nets are routed, since until then the tree builder and the repairs must be free to rewire them
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_register_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  source flow/pdec_top/upper_layers.tcl
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers

  filler_placement $fill_cells
  global_connect
  check_placement
  set faults [wiring_faults]
  set markers [router_markers $report_dir/final_drc.rpt]
  puts "final: $faults wiring faults, $markers router markers"
  if {$faults > 0 || $markers > 0} {
    error "the filled layout has $faults wiring faults and $markers router markers, see $report_dir/final_drc.rpt"
  }

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
  write_spef $build_dir/6_final.spef
  set parasitics extracted
  source flow/design_checks.tcl
  source flow/report_timing.tcl
  source flow/clock_report.tcl
  write_db $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v
}
