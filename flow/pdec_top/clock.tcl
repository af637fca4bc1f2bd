source flow/libraries.tcl
source flow/pdec_top/setup.tcl
source flow/macros.tcl
source flow/pdec_top/groups.tcl
source flow/pdec_top/taps.tcl
source flow/hold.tcl
set stage clock
set corners {SS FF}
set modes {func shift}
set load_from $build_dir/4_place.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires are priced as M5, where the trees run
set_wire_rc -clock -layer M5

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set clock_net [[$block_db findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] [microns $y]
}

# a trunk buffer at a point in microns, driven by a net, with a new net of its own
proc add_trunk_buffer {name x y input} {
  global block_db dbu trunk_master trunk_buffers
  set buffer [odb::dbInst_create $block_db $trunk_master $name]
  set output [odb::dbNet_create $block_db ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend trunk_buffers $buffer
  return $output
}

# the clock's sinks as placement left them
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}

# engine clock pins, in pairs across the spine: 0 and 3, 1 and 4, 2 and 5
set engines [find_macros pdec_engine {(?:^|\.)u_engine_(\d+)(?:\.|$)}]
foreach {number inst} $engines {
  set engine_pin($number) [$inst findITerm clk]
  lassign [pin_position $engine_pin($number)] pin_x($number) pin_y($number)
}
set spine_y [expr {($pin_y(0) + $pin_y(3)) / 2.0}]
foreach pair {0 1 2} {
  set pair_x($pair) [expr {($pin_x($pair) + $pin_x([expr {$pair + 3}])) / 2.0}]
}

# trunk: from the port up the west edge to the spine, then along the spine to its centre, which
# lies at the middle pair; buffers stand at most a trunk step apart
set trunk_buffers {}
set box [lindex [[$block_db findBTerm clk] getBPins] 0]
set port_x [microns [[$box getBBox] xMax]]
set port_y [microns [[$box getBBox] yCenter]]
set trunk_x [expr {$port_x + 4.0}]
set points [list [list $trunk_x $port_y]]
set rise [expr {$spine_y - $port_y}]
set steps [expr {int(ceil($rise / $trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list $trunk_x [expr {$port_y + $rise * $step / $steps}]]
}
set run [expr {$pair_x(1) - $trunk_x}]
set steps [expr {int(ceil($run / $trunk_step))}]
for {set step 1} {$step <= $steps} {incr step} {
  lappend points [list [expr {$trunk_x + $run * $step / $steps}] $spine_y]
}
set net $clock_net
set index 0
foreach point $points {
  set net [add_trunk_buffer clk_trunk_$index {*}$point $net]
  incr index
}
set centre $net

# branches: the west and east pairs lie a branch apart from the centre; the middle pair's branch
# runs east and back, so that all three see the same buffers and wire
set branch [expr {($pair_x(2) - $pair_x(0)) / 2.0}]
set half [expr {$branch / 2.0}]
set middle [add_trunk_buffer clk_branch_0 [expr {$pair_x(1) - $half}] $spine_y $centre]
set pair_net(0) [add_trunk_buffer clk_pair_0 $pair_x(0) $spine_y $middle]
set middle [add_trunk_buffer clk_branch_1 [expr {$pair_x(1) + $half}] $spine_y $centre]
set pair_net(1) [add_trunk_buffer clk_pair_1 $pair_x(1) $spine_y $middle]
set middle [add_trunk_buffer clk_branch_2 [expr {$pair_x(1) + $half}] $spine_y $centre]
set pair_net(2) [add_trunk_buffer clk_pair_2 $pair_x(2) $spine_y $middle]

# taps: one beside each engine's clock pin, on the spine side
set tap_nets {}
foreach {number inst} $engines {
  set pair [expr {$number % 3}]
  set offset [expr {$number < 3 ? -$tap_offset : $tap_offset}]
  set tap_net($number) [add_trunk_buffer clk_tap_$number $pin_x($number) [expr {$pin_y($number) + $offset}] $pair_net($pair)]
  lappend tap_nets $tap_net($number)
}

# each engine and its spine slice hang on the engine's tap; the other registers on the nearest tap
set counts {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  set tap ""
  foreach {number engine} $engines {
    if {$inst eq $engine} {
      set tap $number
    }
  }
  if {$tap eq "" && [regexp {^u_spine\.g_slice\\?\[(\d+)\\?\]\.} $name -> slice]} {
    set tap $slice
  }
  if {$tap eq ""} {
    lassign [pin_position $iterm] x y
    set best_distance {}
    foreach {number engine} $engines {
      set distance [expr {abs($x - $pin_x($number)) + abs($y - $pin_y($number))}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set tap $number
      }
    }
  }
  $iterm connect $tap_net($tap)
  dict incr counts $tap
}
dict for {tap count} $counts {
  puts "clock tap $tap: $count sinks"
}
global_connect

# trees below the clock gates first, then below the taps, so that the taps' trees see the gated
# trees' own delay and balance it with the rest
set gated_nets {}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
source $::env(FLOW_HOOKS)/clock.tcl
set tree_cells [list -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 {*}$tree_options]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_cells
# a leaf buffer that drives registers alone stands at their centre: the tree builder left some of the
# leaves behind the merger's clock gates 60 to 90 um from their registers, and their wires broke the
# clock slew limit; the taps' trees are built first, since building them puts the leaves back
proc leaves_to_registers {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set xs {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set centre_x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set centre_y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {abs($x - $centre_x) + abs($y - $centre_y) > 10 * [[ord::get_db_block] getDbUnitsPerMicron]} {
      $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
      incr moved
    }
  }
  puts "clock leaves: $moved moved to the centre of their registers"
}
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] {*}$tree_cells
leaves_to_registers

join_groups

set_propagated_clock [all_clocks]
source flow/clock_report.tcl
foreach buffer $trunk_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
balance_taps {estimate_parasitics -placement}

# port budgets count from the mean arrival at the registers once the tree stands
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# the input ports are repaired here already: left for routing, the out_ready paths kept +8.5 ps of
# hold at FF, because the routed setup margin then left no room for a whole hold buffer
repair_timing -setup
repair_hold {repair_timing -hold -hold_margin}
join_groups
detailed_placement
check_placement

source flow/design_checks.tcl
source flow/report_timing.tcl
source flow/clock_report.tcl
write_db $build_dir/5_clock.odb
write_def $build_dir/5_clock.def
