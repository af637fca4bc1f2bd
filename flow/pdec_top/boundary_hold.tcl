# boundary hold: a scripted ECO on the routed top, ahead of fill. A hold path that starts or ends at an
# engine's pin and holds at FF, in either mode, by less than the boundary hold margin gets one hold
# buffer in front of its endpoint, in rounds, each placed among the fixed cells and routed and
# extracted again, until none is left under the margin. Every other cell keeps its place and size,
# the spare cells too. An endpoint whose setup at SS would fall near the routed setup margin is left
# alone and named in the report.
source flow/libraries.tcl
source flow/pdec_top/setup.tcl
source $::env(FLOW_HOOKS)/route.tcl
source $::env(FLOW_HOOKS)/eco.tcl
source flow/pdec_top/groups.tcl
source flow/macros.tcl
set corners {SS FF}
set modes {func shift}
set ::clock_tree_built 1
set stage hold
set load_from $build_dir/6_2_droute.odb
source flow/load.tcl
source flow/pdec_top/upper_layers.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block_db [ord::get_db_block]
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules {*}$extract_options

set engine_outputs [get_pins -filter "direction == output" u_engine_*/*]
set engine_inputs [get_pins -filter "direction == input" u_engine_*/*]
if {![llength $engine_outputs] || ![llength $engine_inputs]} {
  error "boundary hold: no engine pins found"
}

# the boundary's hold endpoints under the margin, each with its least slack over both modes at FF
proc boundary_ends {} {
  global engine_outputs engine_inputs boundary_hold_margin modes
  set ends {}
  foreach mode $modes {
    foreach side [list [list -from $engine_outputs] [list -to $engine_inputs]] {
      foreach path [find_timing_paths {*}$side -path_delay min -scenes [scene_of $mode FF] \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max $boundary_hold_margin] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
          dict set ends $pin $slack
        }
      }
    }
  }
  return $ends
}

# the least setup slack at SS into a pin, over both modes
proc setup_slack {pin} {
  global modes
  set least {}
  foreach mode $modes {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -scenes [scene_of $mode SS] -group_path_count 1] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
  }
  return $least
}

set report [open $report_dir/hold_boundary.txt w]
puts $report "boundary hold margin $boundary_hold_margin ps at FF, buffer $boundary_hold_buffer, setup room at SS $boundary_setup_room ps"
set added {}
set skipped {}
for {set round 1} {$round <= $boundary_hold_rounds} {incr round} {
  set ends [boundary_ends]
  foreach pin $skipped {
    dict unset ends $pin
  }
  puts $report "round $round: [dict size $ends] endpoints under the margin"
  if {![dict size $ends]} break
  eco_open
  set new {}
  dict for {pin slack} $ends {
    set setup [setup_slack $pin]
    if {$setup ne "" && $setup < $boundary_setup_room} {
      puts $report [format "  %-60s hold %6.1f  setup %6.1f  left alone" $pin $slack $setup]
      lappend skipped $pin
      continue
    }
    # a buffer beside the endpoint's pin, whose net then drives that pin alone
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    set dbu [$block_db getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $boundary_hold_buffer -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name boundary_hold -net_name boundary_hold_net]
    lappend new [get_full_name $buffer]
    puts $report [format "  %-60s hold %6.1f  setup %6.1f  buffer %s" $pin $slack [expr {$setup eq "" ? "nan" : $setup}] [get_full_name $buffer]]
  }
  if {![llength $new]} {
    global_route -end_incremental
    break
  }
  # every cell but the new ones and the fill stays where it is
  set fixed {}
  foreach inst [$block_db getInsts] {
    if {[lsearch -exact $new [$inst getName]] >= 0 || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set summary [eco_route $rules]
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  puts $report "round $round: [llength $new] buffers placed and routed: $summary"
  lappend added {*}$new
  if {[dict get $summary violations] > 0} {
    close $report
    error "round $round of the boundary hold buffers left [dict get $summary violations] router violations"
  }
}
set ends [boundary_ends]
foreach pin $skipped {
  dict unset ends $pin
}
puts $report "after [llength $added] buffers: [dict size $ends] endpoints under the margin, [llength $skipped] left alone"
dict for {pin slack} $ends {
  puts $report [format "  %-60s hold %6.1f  still under" $pin $slack]
}
close $report

puts "boundary hold: [llength $added] buffers added, [dict size $ends] endpoints under the margin"
set parasitics extracted
source flow/design_checks.tcl
source flow/report_timing.tcl
write_db $build_dir/6_3_hold.odb
