# each tap's tree is balanced to its engine's insertion delay, but the trees reach their engines at
# different times; delay buffers ahead of the earlier taps bring every engine pin to the latest, in
# rounds of measurement at SS; trunk, taps and delays stay as they are built; returns the nets
# whose loads changed
proc balance_taps {parasitics {rounds 3}} {
  global tap_delay_buffer tap_delay_guess
  set block_db [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $tap_delay_buffer]
  set engines [find_macros pdec_engine {(?:^|\.)u_engine_(\d+)(?:\.|$)}]
  foreach {number inst} $engines {
    set delays($number) 0
  }
  foreach cell [$block_db getInsts] {
    if {[regexp {^clk_delay_(\d+)_} [$cell getName] -> number]} {
      incr delays($number)
    }
  }
  set added_nets {}
  for {set round 0} {$round < $rounds} {incr round} {
    {*}$parasitics
    foreach {number inst} $engines {
      set arrival($number) [clock_arrival [get_pins [$inst getName]/clk] [scene_of func SS]]
    }
    set latest [tcl::mathfunc::max {*}[lmap {number inst} $engines {set arrival($number)}]]
    set added 0
    foreach {number inst} $engines {
      set count [expr {int(floor(($latest - $arrival($number)) / $tap_delay_guess + 0.25))}]
      puts [format "clock tap %d: engine pin at %.1f ps, %d delay buffers more" $number $arrival($number) $count]
      set tap [$block_db findInst clk_tap_$number]
      lassign [$tap getLocation] tap_x tap_y
      if {$count > 0} {
        unset_dont_touch [get_cells clk_tap_$number]
      }
      for {set index 0} {$index < $count} {incr index} {
        set input [[$tap findITerm A] getNet]
        set name clk_delay_${number}_[incr delays($number)]
        set buffer [odb::dbInst_create $block_db $delay_master $name]
        set output [odb::dbNet_create $block_db ${name}_out]
        $output setSigType CLOCK
        [$tap findITerm A] disconnect
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        [$tap findITerm A] connect $output
        $buffer setLocation $tap_x $tap_y
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells $name]
        lappend added_nets $input $output
        incr added
      }
      set_dont_touch [get_cells clk_tap_$number]
    }
    if {!$added} break
    global_connect
    detailed_placement
  }
  return $added_nets
}
