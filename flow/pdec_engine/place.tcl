source flow/libraries.tcl
source flow/pdec_engine/setup.tcl

# global placement, scan chains by location, placement again with the chains
if {$::env(PLACE_STEP) eq "global"} {
  set stage gplace
  set load_from $build_dir/2_floorplan.odb
  source flow/load.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source flow/spare_cells.tcl

  global_placement -timing_driven -routability_driven -density $place_density

  # chains run from the scan_in port to the scan_out port, whose constant driver from synthesis goes
  proc scan_head_net {chain} {
    set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "scan_in\[$chain\]"]
      $port connect $net
    }
    return $net
  }
  proc scan_tail_net {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      set constant [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
      if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
        set tie [[lindex [$constant getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
    return $net
  }
  proc scan_exit {chain} {
    set box [[lindex [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    list [$box xCenter] [$box yCenter]
  }
  source flow/scan_stitch.tcl
  global_connect

  global_placement -timing_driven -routability_driven -density $place_density -incremental
  # every port that switches meets a buffer first; the ports that scan holds constant get one too,
  # so that the top drives one pin and not the scan enable tree across the engine
  buffer_ports -inputs -outputs
  foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_inner
  }
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin

  source flow/design_checks.tcl
  source flow/report_timing.tcl
  write_db $build_dir/3_gplace.odb
  write_def $build_dir/3_gplace.def
  write_verilog $build_dir/3_gplace.v
}

# legal placement and setup repair on estimated wires
if {$::env(PLACE_STEP) eq "detailed"} {
  set stage place
  set load_from $build_dir/3_gplace.odb
  source flow/load.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers

  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  check_placement
  optimize_mirroring

  source flow/design_checks.tcl
  source flow/report_timing.tcl
  write_db $build_dir/4_place.odb
  write_def $build_dir/4_place.def
  write_verilog $build_dir/4_place.v
}
