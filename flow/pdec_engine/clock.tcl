source flow/libraries.tcl
source flow/pdec_engine/setup.tcl
source flow/hold.tcl
set stage clock
set corners {SS FF}
set modes {func shift}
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

# leaves of the tree that no clock gate feeds: buffers reached from the port through buffers alone
# whose nets reach registers
set leaves {}
set frontier [list [[$block_db findBTerm clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set output [[$iterm getInst] findITerm Y]
      lappend next [$output getNet]
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend leaves $output
          break
        }
      }
    }
  }
  set frontier $next
}

# each memory gets a buffer of its own beside the nearest such leaf, fed from that leaf's input: a
# memory's clock pin takes 25 fF, which on a leaf net of registers breaks the clock slew limit; at the
# pin itself the buffer would stand in the channel rows at the core's edge, whose supply is weakest
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set count 0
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
  set leaf_input [[[$best getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block_db $memory_buffer clkbuf_memory_$count]
  set net [odb::dbNet_create $block_db clknet_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_input
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [[$best getInst] getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect

# port budgets count from the mean arrival at the registers once the tree stands
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# setup binds at SS and hold at FF; the hold margin carries 5 ps more than the top's, because
# flat timing across the levels reads hold inside the engine worse than the engine alone; the
# scan_in paths wait for routing, where they came out 10 ps over their margin after a repair here
repair_timing -setup
repair_hold {repair_timing -hold -hold_margin} 0
detailed_placement
check_placement

source flow/design_checks.tcl
source flow/report_timing.tcl
source flow/clock_report.tcl
write_db $build_dir/5_clock.odb
write_def $build_dir/5_clock.def
