source flow/libraries.tcl
source flow/pdec_engine/setup.tcl
set stage clock
set load_from $build_dir/4_place.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wires are priced as M5, where the trunks run
set_wire_rc -clock -layer M5

# the memories' clock pins leave the net before the tree is built and join its nearest leaf after,
# so that the memories are not balanced on a tree of their own far ahead of the registers
set block_db [ord::get_db_block]
set memory_clocks {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks $iterm
      $iterm disconnect
    }
  }
}

# the tool's own options for the tree come from its hook
source $::env(FLOW_HOOKS)/clock.tcl
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 {*}$tree_options

set leaves {}
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $iterm
    }
  }
}
foreach pin $memory_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $pin connect [$best getNet]
}

# port budgets count from the mean arrival at the registers once the tree stands
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

source flow/design_checks.tcl
source flow/report_timing.tcl
write_db $build_dir/5_clock.odb
write_def $build_dir/5_clock.def
