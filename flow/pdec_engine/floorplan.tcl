source flow/libraries.tcl
source flow/pdec_engine/setup.tcl
source flow/macros.tcl
set stage floorplan
set load_from netlist
source flow/load.tcl

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

# areas of the synthesized netlist
set macro_area 0.0
set cell_area 0.0
set memory_inputs 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} continue
      set driver_is_tie 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set driver_is_tie 1
        }
      }
      if {!$driver_is_tie} {
        incr memory_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set hold_master [[ord::get_db] findMaster $hold_buffer_master]
set hold_area [expr {$memory_inputs * $hold_buffers_per_input * [$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]

# taps cover a fixed share of the rows, measured on a trial outline
set tap_master_db [[ord::get_db] findMaster $tap_master]
set trial [expr {sqrt(($macro_area + $cell_growth * $cell_area + $hold_area) / $target_utilization * $aspect_ratio)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $trial [expr {$trial / $aspect_ratio}]] \
  -core_area [list $core_margin $core_margin [expr {$trial - $core_margin}] [expr {$trial / $aspect_ratio - $core_margin}]]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
set tap_area 0.0
foreach inst [$block_db getInsts] {
  if {[$inst getMaster] eq $tap_master_db} {
    set tap_area [expr {$tap_area + [$tap_master_db getWidth] * [$tap_master_db getHeight] / double($dbu * $dbu)}]
    odb::dbInst_destroy $inst
  }
}
set trial_core [expr {($trial - 2 * $core_margin) * ($trial / $aspect_ratio - 2 * $core_margin)}]
set tap_share [expr {$tap_area / $trial_core}]

# the outline is frozen; the netlist's own estimate, (macros + growth x cells + hold buffers + taps)
# over the target utilization, is only printed against it
set estimate [expr {($macro_area + $cell_growth * $cell_area + $hold_area) / ($target_utilization - $tap_share)}]
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin

# the bank row sets the least width
lassign [macro_size fakeram_256x64] bank_width bank_height
set pair_width [expr {2 * $bank_width + $macro_channel}]
set least_width [expr {4 * $pair_width + 3 * $macro_gap}]
if {$core_width < $least_width} {
  error [format "outline: the bank row needs %.2f um, more than the frozen core's %.3f um" $least_width $core_width]
}

puts [format "outline: macros %.1f um2, cells %.1f um2, %d memory inputs, hold buffers %.1f um2, taps %.2f%% of the core" \
  $macro_area $cell_area $memory_inputs $hold_area [expr {100 * $tap_share}]]
puts [format "outline: frozen core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "outline: the netlist asks for %.0f um2 of core at %.0f%%, the frozen core has %.0f um2, which gives %.1f%%" \
  $estimate [expr {100 * $target_utilization}] [expr {$core_width * $core_height}] \
  [expr {100 * $target_utilization * $estimate / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# path banks: a row along the north edge, four face-to-face pairs, left bank mirrored
set banks [find_macros fakeram_256x64 {(?:^|\.)u_bank_(\d+)(?:\.|$)}]
set pair_gap [expr {($core_width - 4 * $pair_width) / 3.0}]
if {$pair_gap < $macro_gap} {
  error "the bank row does not fit: $pair_gap um between pairs"
}
set bank_y [expr {$core_height - $bank_height}]
foreach {number inst} $banks {
  set pair [expr {$number / 2}]
  set x [expr {$pair * ($pair_width + $pair_gap)}]
  if {$number % 2} {
    put_macro $inst [expr {$x + $bank_width + $macro_channel}] $bank_y R0
  } else {
    put_macro $inst $x $bank_y MY
  }
}

# the channels between the banks of a pair stay free of logic, whose wires would crowd the
# channels' mouths
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_lx + $pair * ($pair_width + $pair_gap) + $bank_width}]
  set box [list $x [expr {$core_ly + $bank_y}] [expr {$x + $macro_channel}] [expr {$core_ly + $core_height}]]
  set blockage [odb::dbBlockage_create $block_db {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

# channel buffers: stacked on the west edge, pins facing east toward the cin_ ports
set channels [find_macros fakeregfile_128x64 {(?:^|\.)u_chan_(\d+)(?:\.|$)}]
lassign [macro_size fakeregfile_128x64] channel_width channel_height
foreach {number inst} $channels {
  put_macro $inst 0 [expr {$number * ($channel_height + $macro_gap)}] MY
}
if {2 * $channel_height + $macro_gap + 2 * $macro_halo > $bank_y} {
  error "the channel buffers reach the bank row"
}

# survivors: in the south-east corner, 0 and 2 face to face across a channel, 1 back to back with 2
set survivors [find_macros fakeram7_256x32 {(?:^|\.)u_surv_(\d+)(?:\.|$)}]
lassign [macro_size fakeram7_256x32] survivor_width survivor_height
set survivor_x(0) [expr {$core_width - $survivor_width}]
set survivor_x(2) [expr {$survivor_x(0) - $macro_channel - $survivor_width}]
set survivor_x(1) [expr {$survivor_x(2) - $macro_gap - $survivor_width}]
set survivor_orientation(0) R0
set survivor_orientation(1) R0
set survivor_orientation(2) MY
foreach {number inst} $survivors {
  put_macro $inst $survivor_x($number) 0 $survivor_orientation($number)
}

# partial sums: under the bank row, pins facing west into the lanes
set psum [lindex [find_macros fakeram7_64x256 {(?:^|\.)u_psum()(?:\.|$)}] 1]
lassign [macro_size fakeram7_64x256] psum_width psum_height
set psum_x [expr {0.55 * $core_width}]
set psum_y [expr {$bank_y - 4 * $macro_halo - $psum_height}]
put_macro $psum $psum_x $psum_y R0

# its 523 pins on one face need the routes in front of it and round its lower corner, so logic
# keeps a strip clear there
set strip [list \
  [list [expr {$psum_x - $psum_channel}] [expr {$psum_y - $psum_channel}] $psum_x [expr {$psum_y + $psum_height + $macro_halo}]] \
  [list $psum_x [expr {$psum_y - $psum_channel}] [expr {$psum_x + $psum_channel}] $psum_y]]
foreach box $strip {
  lassign $box lx ly ux uy
  set box [list [expr {$core_lx + $lx}] [expr {$core_ly + $ly}] [expr {$core_lx + $ux}] [expr {$core_ly + $uy}]]
  set blockage [odb::dbBlockage_create $block_db {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

# taps, with rows kept clear around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdec_engine/grid.tcl

# ports on the south edge: candidate bus on the west half, results on the east half
set half [expr {$die_width / 2}]
set west_start [expr {$core_lx + $channel_width + 2 * $macro_halo}]
set east_end [expr {$core_lx + $survivor_x(1) - $macro_halo}]
set_io_pin_constraint -pin_names {cin_valid cin_cfg cin_error cin_ctx* cin_llr* cin_frozen* cin_tag* cin_last cin_credit cin_credit_ctx*} \
  -region bottom:$west_start-[expr {$half - 6}]
set_io_pin_constraint -pin_names {res_valid res_data* res_last res_credit} \
  -region bottom:[expr {$half + 6}]-$east_end
set_io_pin_constraint -pin_names {clk rst_n scan_en test_mode scan_in* scan_out*} \
  -region bottom:[expr {$half - 6}]-[expr {$half + 6}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source flow/scan_swap.tcl
global_connect

write_db $build_dir/2_floorplan.odb
