source flow/libraries.tcl
source flow/pdec_top/setup.tcl
source flow/pdec_top/groups.tcl

# chains start at the scan_in port, run through the top's own flip-flops and end on the top's scan
# handoff register of their number, which the netlist already joins to engine 0 and engine 0 to the
# other engines in the order 0, 3, 1, 4, 2, 5
proc engine_scan_pin {chain} {
  set engine [lindex [find_macros pdec_engine {(?:^|\.)u_engine_(0)(?:\.|$)}] 1]
  return [$engine findITerm "scan_in\[$chain\]"]
}
proc scan_last_flop {chain} {
  set name "scan_handoff_q\[$chain\]\$_DFF_P_"
  set flop [[ord::get_db_block] findInst $name]
  if {$flop eq "NULL"} {
    error "no scan handoff register $name"
  }
  return $flop
}
proc scan_head_net {chain} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$chain\] drives no net"
  }
  return [$port getNet]
}
proc scan_tail_net {chain} {
  set net [odb::dbNet_create [ord::get_db_block] "scan_top_$chain"]
  [[scan_last_flop $chain] findITerm SI] connect $net
  return $net
}

proc scan_exit {chain} {
  set pin [engine_scan_pin $chain]
  lassign [$pin getAvgXY] found x y
  list $x $y
}

# the path from a scan_in port into its chain keeps the tester's 377 ps in capture, so each chain
# starts on one of the eight flip-flops nearest the scan_in pins on the west edge, and runs on from
# the end of its stretch of the curve nearer that pin; the long ways east and back to the handoff
# register beside engine 0 are paths between registers
proc scan_entry {chain} {
  set pin [lindex [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getBPins] 0]
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc scan_first_flops {flops} {
  lassign [scan_entry 0] entry_x entry_y
  set keyed [lmap inst $flops {
    lassign [$inst getLocation] x y
    list [expr {abs($x - $entry_x) + abs($y - $entry_y)}] [$inst getName] $inst
  }]
  lmap item [lrange [lsort -integer -index 0 [lsort -index 1 $keyed]] 0 7] {lindex $item 2}
}

# the top's flip-flops lie along the spine and in the two regions at its ends, so the chains run in
# layers: each flip-flop is ranked by its height within its 25 um column, the ranks are cut into twice
# as many layers as chains, and each chain runs east along one layer and back west along the next,
# so that no hop crosses the die and both ends stay at the west, near scan_in and the handoff registers
proc scan_chain_members {flops chains} {
  set column_width [expr {25 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set columns {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend columns [expr {$x / $column_width}] [list $y $x [$inst getName] $inst]
  }
  set ranked {}
  dict for {column members} $columns {
    set members [lsort -integer -index 0 [lsort -index 2 $members]]
    set count [llength $members]
    set position 0
    foreach member $members {
      lappend ranked [list [expr {($position + 0.5) / $count}] {*}$member]
      incr position
    }
  }
  set ranked [lsort -real -index 0 [lsort -index 3 $ranked]]
  set layers [expr {2 * $chains}]
  set total [llength $ranked]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set way {}
    foreach layer [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
      set first [expr {$layer * $total / $layers}]
      set last [expr {($layer + 1) * $total / $layers - 1}]
      set members [lsort -integer -index 2 [lsort -index 3 [lrange $ranked $first $last]]]
      if {$layer % 2} {
        set members [lreverse $members]
      }
      lappend way {*}[lmap member $members {lindex $member 4}]
    }
    lappend result $way
  }
  return $result
}

if {$::env(PLACE_STEP) eq "global"} {
  set stage gplace
  set load_from $build_dir/2_floorplan.odb
  source flow/load.tcl
  source flow/macros.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source flow/spare_cells.tcl

  global_placement -timing_driven -routability_driven -density $place_density
  source flow/scan_stitch.tcl
  global_connect
  global_placement -timing_driven -routability_driven -density $place_density -incremental
  # every port that switches meets a buffer first
  buffer_ports -inputs -outputs
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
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
