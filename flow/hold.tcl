# hold repair: paths between registers to the level's margin, paths from the input ports to one of
# their own, because each hold buffer there costs the input budget's setup and the sign-off reads
# those paths differently from the register hops; a level may let the input ports wait for routing
# (ports 0), since placement estimates read their hold 10 to 15 ps worse than routed wires and the
# buffers stay; the false path holds for the repair alone, and is set in every mode, because a
# constraint command reaches only the mode that is current
# a level may name output ports that the repair leaves alone (unrepaired_hold_outputs), whose hold
# sign-off still judges
proc repair_hold {repair {ports 1}} {
  global hold_margin port_hold_margin modes
  set outputs [expr {[info exists ::unrepaired_hold_outputs] ? [get_ports $::unrepaired_hold_outputs] : {}}]
  if {[llength $outputs]} {
    set current [sta::cmd_mode_name]
    foreach mode $modes {
      set_mode $mode
      set_false_path -hold -to $outputs
    }
    set_mode $current
  }
  if {$ports} {
    {*}$repair $port_hold_margin
  }
  foreach mode $modes {
    set_mode $mode
    set_false_path -hold -from [all_inputs -no_clocks]
  }
  {*}$repair $hold_margin
  foreach mode $modes {
    set_mode $mode
    unset_path_exceptions -hold -from [all_inputs -no_clocks]
    if {[llength $outputs]} {
      unset_path_exceptions -hold -to $outputs
    }
  }
}
