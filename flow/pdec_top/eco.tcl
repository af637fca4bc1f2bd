source flow/libraries.tcl
source flow/pdec_top/setup.tcl
set stage eco
set load_from $build_dir/6_final.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the routed layout, timed with the sign-off parasitics
read_spef build/signoff/$block/parasitics/SS.spef
set_propagated_clock [all_clocks]

# where every cell stands before the edits
set block_db [ord::get_db_block]
set before {}
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement

# nets of new, moved and resized cells lose their wires and are routed again
set touched {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route

filler_placement $fill_cells
global_connect
source flow/design_checks.tcl
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
