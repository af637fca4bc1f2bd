source flow/libraries.tcl
source flow/pdec_top/setup.tcl
source flow/macros.tcl
set stage floorplan
set load_from netlist
source flow/load.tcl

set engines [find_macros pdec_engine {(?:^|\.)u_engine_(\d+)(?:\.|$)}]
set engine_master [[lindex $engines 1] getMaster]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

# the outline is frozen; the lower row must still fit between the keep-out and the east edge, and
# the spine is what the two rows leave of the height
set core_lx $core_margin
set core_ly $core_margin
set lower_x [expr {$lower_row_x - $core_lx}]
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set row_width [expr {$lower_x + 3 * $engine_width + 2 * $engine_channel}]
if {$row_width > $core_width} {
  error [format "outline: the lower row needs %.3f um, more than the frozen core's %.3f um" $row_width $core_width]
}
set spine_height [expr {$core_height - 2 * $engine_height}]
puts [format "outline: engine %.3f x %.3f um, frozen core %.3f x %.3f um, die %.3f x %.3f um, spine %.2f um, lower row %.3f um" \
  $engine_width $engine_height $core_width $core_height $die_width $die_height $spine_height $row_width]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# engines: 0 to 2 west to east above the spine, ports down; 3 to 5 mirrored below it, ports up,
# east of the keep-out
foreach {number inst} $engines {
  if {$number < 3} {
    put_macro $inst [expr {$number * ($engine_width + $engine_channel)}] [expr {$core_height - $engine_height}] R0
  } else {
    put_macro $inst [expr {$lower_x + ($number - 3) * ($engine_width + $engine_channel)}] 0 MX
  }
}

# keep-out of the modem's PLL: no rows, so that no tap or cell lands there, and no wire below the
# modem's own M8 and M9 grid
create_blockage -region $keep_out
set block_db [ord::get_db_block]
lassign [lmap value $keep_out {expr {round($value * $dbu)}}] keep_lx keep_ly keep_ux keep_uy
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block_db [[[ord::get_db] getTech] findLayer $layer] $keep_lx $keep_ly $keep_ux $keep_uy
}
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_uy || [$box xMin] >= $keep_ux} continue
  set site [$row getSite]
  set step [$row getSpacing]
  set skipped [expr {($keep_ux - [$box xMin] + $step - 1) / $step}]
  set left [expr {[$row getSiteCount] - $skipped}]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$left > 0} {
    odb::dbRow_create $block_db $name $site [expr {$x + $skipped * $step}] $y $orientation HORIZONTAL $left $step
  }
}

# regions: ingress, dispatch and reset above the keep-out, the merger east of the upper row and in
# the spine's east end, where the results come in
proc add_region {name boxes prefixes} {
  set block_db [ord::get_db_block]
  set dbu [$block_db getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block_db $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] lx ly ux uy
    odb::dbBox_create $region $lx $ly $ux $uy
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block_db getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members cells"
}
set spine_bottom [expr {$core_ly + $engine_height + $macro_halo}]
set spine_top [expr {$core_ly + $core_height - $engine_height - $macro_halo}]
add_region west [list [list $core_lx [expr {[lindex $keep_out 3] + $macro_halo}] [expr {$core_lx + $lower_x - $macro_halo}] $spine_top]] \
  {u_ingress. u_dispatch. u_reset.}
set upper_row_end [expr {$core_lx + 3 * $engine_width + 2 * $engine_channel + $macro_halo}]
add_region east [list [list $upper_row_end $spine_bottom [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]] \
  [list [expr {$upper_row_end - $merger_spine_length}] $spine_bottom $upper_row_end $spine_top]] {u_merger.}
source flow/pdec_top/groups.tcl
join_groups

# the channels between engines keep no rows: they are the engines' routing channels, and no spare
# cluster may stand there
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_row_width

source flow/pdec_top/grid.tcl

# ports: clock just above the keep-out, ingress above it on the west edge, egress on the east edge
# above the lower row; scan_in on the west edge at the spine's west end, next to engine 0, where each
# chain's handoff register stands, and scan_out on the east edge, next to the end of the chains in
# engine 5
set keep_out_top [lindex $keep_out 3]
set spine_bottom [expr {$core_ly + $engine_height}]
set spine_top [expr {$core_ly + $core_height - $engine_height}]
set_io_pin_constraint -pin_names {clk} -region left:[expr {$keep_out_top + 2}]-[expr {$keep_out_top + 4}]
set_io_pin_constraint -pin_names {rst_n scan_en test_mode in_*} \
  -region left:[expr {$keep_out_top + 4}]-[expr {$spine_top - 14}]
set_io_pin_constraint -pin_names {scan_in*} -region left:[expr {$spine_top - 12}]-[expr {$spine_top - 2}]
set_io_pin_constraint -pin_names {out_* scan_out*} \
  -region right:[expr {$spine_bottom + 2}]-[expr {$die_height - 2}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source flow/scan_swap.tcl
global_connect

write_db $build_dir/2_floorplan.odb
