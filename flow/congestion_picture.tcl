source flow/libraries.tcl
source flow/pdec_engine/setup.tcl
set_thread_count $::env(THREADS)

# the router keeps clock nets to their own layers only where timing knows them as clocks, so the
# slow corner's libraries and the functional constraints are read as in the route stage
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
read_def $::env(CONGESTION_DEF)
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# global routes as the route stage makes them
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set report [open $::env(CONGESTION_REPORT) w]

# worst and mean gcell of each tile and direction, from the heat map's data
set tile 10
gui::set_heatmap Routing Type Congestion
foreach direction {Horizontal Vertical} {
  gui::set_heatmap Routing Direction $direction
  gui::set_heatmap Routing rebuild
  set dump [file rootname $::env(CONGESTION_REPORT)]_[string tolower $direction].csv
  gui::dump_heatmap Routing $dump
  set file [open $dump]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set key [expr {int(($x0 + $x1) / 2 / $tile)}],[expr {int(($y0 + $y1) / 2 / $tile)}],$direction
    if {![info exists worst($key)]} {
      set worst($key) 0
      set sum($key) 0
      set gcells($key) 0
    }
    set worst($key) [expr {max($worst($key), $value)}]
    set sum($key) [expr {$sum($key) + $value}]
    incr gcells($key)
  }
  close $file
}

# share of each tile under a memory, whose blocked tracks read as used
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }] x0 y0 x1 y1
  for {set column [expr {int($x0 / $tile)}]} {$column * $tile < $x1} {incr column} {
    for {set row [expr {int($y0 / $tile)}]} {$row * $tile < $y1} {incr row} {
      set width [expr {min($x1, ($column + 1) * $tile) - max($x0, $column * $tile)}]
      set height [expr {min($y1, ($row + 1) * $tile) - max($y0, $row * $tile)}]
      if {$width > 0 && $height > 0} {
        set key $column,$row
        if {![info exists covered($key)]} {
          set covered($key) 0
        }
        set covered($key) [expr {$covered($key) + 100.0 * $width * $height / ($tile * $tile)}]
      }
    }
  }
}

set rows {}
foreach key [array names worst -glob *,Horizontal] {
  lassign [split $key ,] column row
  set horizontal $column,$row,Horizontal
  set vertical $column,$row,Vertical
  set mean_horizontal [expr {$sum($horizontal) / $gcells($horizontal)}]
  set mean_vertical [expr {$sum($vertical) / $gcells($vertical)}]
  set memory 0
  if {[info exists covered($column,$row)]} {
    set memory $covered($column,$row)
  }
  lappend rows [list [expr {$column * $tile}] [expr {$row * $tile}] $worst($horizontal) $worst($vertical) \
    $mean_horizontal $mean_vertical $memory [expr {max($mean_horizontal, $mean_vertical)}]]
}
puts $report "Routing congestion of [file tail $::env(CONGESTION_DEF)] after global routing by $tile um tile"
puts $report "percent of the tracks of each gcell that wires use or that straps, memories and the layer adjustments block,"
puts $report "worst and mean gcell of each tile and share of the tile under memories, highest mean first"
puts $report ""
puts $report [format "%7s %7s %7s %7s %11s %9s %11s %9s %7s" x0 y0 x1 y1 "worst horiz" vertical "mean horiz" vertical memory]
foreach row [lsort -real -decreasing -index 7 $rows] {
  lassign $row x y worst_horizontal worst_vertical mean_horizontal mean_vertical memory
  puts $report [format "%7.1f %7.1f %7.1f %7.1f %11.1f %9.1f %11.1f %9.1f %7.0f" $x $y [expr {$x + $tile}] [expr {$y + $tile}] \
    $worst_horizontal $worst_vertical $mean_horizontal $mean_vertical $memory]
}

# the crossbar's cells carry no module name after synthesis, so they are found as the fanout of
# the banks' read data up to the lanes' operand registers
set bank_data [get_pins u_ptr_xbar.u_bank_*.u_macro/rd_out*]
set crossbar {}
foreach cell [get_fanout -from $bank_data -flat -only_cells] {
  dict set crossbar [sta::sta_to_db_inst $cell] 1
}
foreach cell [get_fanout -from $bank_data -flat -only_cells -endpoints_only] {
  dict unset crossbar [sta::sta_to_db_inst $cell]
}

# standard cells by top-level instance name and tile
set tile 20
set totals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set module unnamed
  if {[string first . $name] > 0} {
    set module [lindex [split $name .] 0]
  }
  set box [$inst getBBox]
  set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $units / $tile)}]
  set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $units / $tile)}]
  dict incr totals $module
  dict incr cells($column,$row) $module
  if {[dict exists $crossbar $inst]} {
    dict incr totals crossbar
    dict incr cells($column,$row) crossbar
  }
}

set modules {u_ptr_xbar crossbar}
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $totals] {
  if {$module ni {u_ptr_xbar crossbar unnamed}} {
    lappend modules $module
  }
}
lappend modules unnamed
puts $report ""
puts $report "Standard cells of each top-level instance name by $tile um tile, rows from the north edge"
puts $report "crossbar: cells between the banks' read data and the lanes' operand registers, also counted under unnamed"
puts $report ""
puts -nonewline $report [format "%7s %7s" x0 y0]
foreach module $modules {
  puts -nonewline $report [format " %*s" [expr {max(6, [string length $module])}] $module]
}
puts $report ""
set columns [expr {int(ceil(double([$die xMax]) / $units / $tile))}]
set rows [expr {int(ceil(double([$die yMax]) / $units / $tile))}]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  for {set column 0} {$column < $columns} {incr column} {
    puts -nonewline $report [format "%7.1f %7.1f" [expr {$column * $tile}] [expr {$row * $tile}]]
    foreach module $modules {
      set count 0
      if {[info exists cells($column,$row)] && [dict exists $cells($column,$row) $module]} {
        set count [dict get $cells($column,$row) $module]
      }
      puts -nonewline $report [format " %*d" [expr {max(6, [string length $module])}] $count]
    }
    puts $report ""
  }
}
close $report

# the heat map of both directions over the memories; without an area the offscreen GUI writes
# no image
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls {Instances/StdCells/*} visible false
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
save_image -area $area -resolution $::env(CONGESTION_RESOLUTION) -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Misc/Regions false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(CONGESTION_PICTURE)

# a text chunk after the header says what made the picture
set file [open $::env(CONGESTION_PICTURE) rb]
set png [read $file]
close $file
set text "Comment\0generated by flow/congestion_picture.tcl from [file tail $::env(CONGESTION_DEF)], routing congestion after global routing"
set chunk [binary format I [string length $text]]tEXt$text[binary format I [zlib crc32 tEXt$text]]
set file [open $::env(CONGESTION_PICTURE) wb]
puts -nonewline $file [string range $png 0 32]$chunk[string range $png 33 end]
close $file

# the heat map needs the GUI, which runs offscreen
exit
