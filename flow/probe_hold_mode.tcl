# probe: does the hold repair depend on the mode of commands? The flow's repair_hold leaves the
# last mode of its loops (shift) as the mode of commands, and set_mode also makes that mode's first
# scene the scene of commands. This loads the top's clock-stage database with its four scenes,
# makes PROBE_MODE the mode of commands, repairs hold to PROBE_MARGIN ps and reports the worst hold
# slack of every scene before and after and the cells added; it writes no database
source flow/libraries.tcl
source flow/pdec_top/setup.tcl
source flow/macros.tcl
source flow/pdec_top/groups.tcl
source flow/pdec_top/taps.tcl
set corners {SS FF}
set modes {func shift}
set load_from $build_dir/5_clock.odb
set build_dir $::env(PROBE_DIR)
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

proc worst_hold {} {
  set found {}
  foreach mode $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      with_output_to_variable text {report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 2}
      if {![regexp {([-0-9.]+)\s*\((?:VIOLATED|MET)\)\s*$} [string trim $text] -> slack]} {
        error "probe: no hold slack for scene $scene"
      }
      lappend found "$scene $slack"
    }
  }
  join $found {, }
}

puts "probe: worst hold before: [worst_hold]"
set_mode $::env(PROBE_MODE)
puts "probe: mode of commands for the repair: [sta::cmd_mode_name]"
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $::env(PROBE_MARGIN)
puts "probe: cells added: [expr {[llength [[ord::get_db_block] getInsts]] - $before}]"
puts "probe: worst hold after: [worst_hold]"
