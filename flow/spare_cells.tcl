# spare cells for fixes in metal alone: clusters of one kit on a lattice over the standard-cell rows,
# so that every site lies within spare_reach of a cluster's centre (Manhattan distance); the cells
# are placed and fixed before global placement, inputs on tie cells, outputs open, the register on
# the clock, the scan enable and a chain
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
proc to_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# row pieces by their lower edge, and the cells that already stand in them (taps, end caps)
set row_height 0
set row_pieces {}
foreach row [$block_db getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [$box dy]
}
set row_bottoms [lsort -integer [dict keys $row_pieces]]
set standing {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend standing [$box yMin] [list [$box xMin] [$box xMax]]
}

# the kit, in the order in which a cluster's rows are filled
set kit_masters {}
foreach {kind master count} $spare_kit {
  set master_db [[ord::get_db] findMaster $master]
  if {$master_db eq "NULL"} {
    error "spare cells: no master $master"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend kit_masters [list $kind $index $master_db]
  }
}
set site_width [[[lindex [$block_db getRows] 0] getSite] getWidth]
set tie_master [[ord::get_db] findMaster $spare_tie]
# every input goes to a tie but the register's clock, scan input and scan enable
proc tied_pins {kind master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    if {$kind eq "register" && [$mterm getName] in {CLK SI SE}} continue
    lappend pins [$mterm getName]
  }
  return $pins
}
set input_count 0
foreach item $kit_masters {
  incr input_count [llength [tied_pins [lindex $item 0] [lindex $item 2]]]
}
set tie_count [expr {($input_count + $spare_inputs_per_tie - 1) / $spare_inputs_per_tie}]
set cluster_width [expr {[to_dbu $spare_cluster_width] / $site_width * $site_width}]

# the row piece under a span, or none
proc row_piece {bottom lx ux} {
  global row_pieces
  if {![dict exists $row_pieces $bottom]} {
    return ""
  }
  foreach piece [dict get $row_pieces $bottom] {
    if {[lindex $piece 0] <= $lx && [lindex $piece 1] >= $ux} {
      return $piece
    }
  }
  return ""
}

# the placer keeps other cells out of a region, so a cluster inside one joins its group, and one
# that would straddle a region's edge does not fit
set region_boxes {}
foreach region [$block_db getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}
proc region_group {lx ly ux uy} {
  global region_boxes
  foreach box $region_boxes {
    lassign $box box_lx box_ly box_ux box_uy group
    if {$lx >= $box_lx && $ux <= $box_ux && $ly >= $box_ly && $uy <= $box_uy} {
      return $group
    }
    if {$lx < $box_ux && $ux > $box_lx && $ly < $box_uy && $uy > $box_ly} {
      return straddles
    }
  }
  return ""
}

# a cluster may stand with its lower left corner at a site: its rows must run under its whole
# width, and it keeps out of the areas that the level names
proc cluster_fits {x bottom_index} {
  global row_bottoms spare_cluster_rows cluster_width spare_avoid row_height
  if {$bottom_index < 0 || $bottom_index + $spare_cluster_rows > [llength $row_bottoms]} {
    return 0
  }
  set bottom [lindex $row_bottoms $bottom_index]
  for {set row 0} {$row < $spare_cluster_rows} {incr row} {
    set y [lindex $row_bottoms [expr {$bottom_index + $row}]]
    if {$y != $bottom + $row * $row_height || [row_piece $y $x [expr {$x + $cluster_width}]] eq ""} {
      return 0
    }
  }
  set top [expr {$bottom + $spare_cluster_rows * $row_height}]
  if {[region_group $x $bottom [expr {$x + $cluster_width}] $top] eq "straddles"} {
    return 0
  }
  foreach box $spare_avoid {
    lassign [lmap value $box {to_dbu $value}] lx ly ux uy
    if {$x < $ux && $x + $cluster_width > $lx && $bottom < $uy && $top > $ly} {
      return 0
    }
  }
  return 1
}

# the nearest place for a cluster around a point, searched outward in steps of a micron
proc nearest_fit {x y limit} {
  global row_bottoms site_width cluster_width row_height spare_cluster_rows
  set step [to_dbu 1.0]
  set core [[ord::get_db_block] getCoreArea]
  for {set radius 0} {$radius <= [to_dbu $limit]} {incr radius $step} {
    set best ""
    for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        set lx [expr {$x + $dx - $cluster_width / 2}]
        set lx [expr {[$core xMin] + ($lx - [$core xMin]) / $site_width * $site_width}]
        set bottom [expr {[$core yMin] + ($y + $dy - [$core yMin] - $spare_cluster_rows * $row_height / 2) / $row_height * $row_height}]
        set index [lsearch -exact -integer -sorted $row_bottoms $bottom]
        if {$index >= 0 && [cluster_fits $lx $index]} {
          set centre_x [expr {$lx + $cluster_width / 2}]
          set centre_y [expr {[lindex $row_bottoms $index] + $spare_cluster_rows * $row_height / 2}]
          set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $lx $index $centre_x $centre_y]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 end]
    }
  }
  return ""
}

# lattice: rows of clusters spaced spare_pitch apart, along each row twice that, every other row
# shifted by one pitch; each point moves to the nearest place that fits
set core [$block_db getCoreArea]
set reach [to_dbu $spare_reach]
set pitch [to_dbu $spare_pitch]
set clusters {}
set moves {}
set lattice_row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set shift [expr {$lattice_row % 2 ? $pitch : 0}]
  for {set x [expr {[$core xMin] + $pitch / 2 + $shift}]} {$x < [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
    set found [nearest_fit [expr {min($x, [$core xMax])}] $y $spare_pitch]
    if {$found ne "" && [lsearch -exact $clusters $found] < 0} {
      lappend clusters $found
      lappend moves [list [expr {abs([lindex $found 2] - min($x, [$core xMax])) + abs([lindex $found 3] - $y)}] $found]
    }
  }
  incr lattice_row
}

# whatever the lattice leaves beyond reach gets a cluster of its own: along each row piece the
# clusters' reach gives spans, and the first site that no span covers takes the nearest place that fits
proc out_of_reach {clusters} {
  global row_pieces reach row_height
  dict for {bottom pieces} $row_pieces {
    set y [expr {$bottom + $row_height / 2}]
    set spans {}
    foreach cluster $clusters {
      lassign $cluster cluster_x index centre_x centre_y
      set left [expr {$reach - abs($y - $centre_y)}]
      if {$left >= 0} {
        lappend spans [list [expr {$centre_x - $left}] [expr {$centre_x + $left}]]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    foreach piece $pieces {
      lassign $piece lx ux
      set x $lx
      foreach span $spans {
        if {[lindex $span 0] > $x} break
        set x [expr {max($x, [lindex $span 1])}]
      }
      if {$x < $ux} {
        return [list [expr {$x + 1}] $y]
      }
    }
  }
  return ""
}
set added 0
while {[set point [out_of_reach $clusters]] ne ""} {
  set found [nearest_fit {*}$point $spare_reach]
  if {$found eq "" || [lsearch -exact $clusters $found] >= 0 || [incr added] > 200} {
    error "spare cells: no cluster fits within reach of [to_um [lindex $point 0]], [to_um [lindex $point 1]] um"
  }
  lappend clusters $found
}

# lattice points that had to move far can leave their cluster redundant: the ones that moved most go
# first wherever every site stays within reach without them
set dropped 0
foreach move [lsort -integer -decreasing -index 0 $moves] {
  lassign $move distance cluster
  if {$distance <= [to_dbu 5.0]} break
  set others [lsearch -all -inline -not -exact $clusters $cluster]
  if {[out_of_reach $others] eq ""} {
    set clusters $others
    incr dropped
  }
}

# a cluster's cells, packed row by row from its lower left corner with a site between cells, past
# the taps that stand there
proc place_cell {inst x bottom orient} {
  $inst setOrient $orient
  $inst setLocation $x $bottom
  $inst setPlacementStatus FIRM
}
set scan_enable [[$block_db findBTerm scan_en] getNet]
set clock [[$block_db findBTerm clk] getNet]
set number 0
set ties {}
foreach cluster [lsort -integer -index 2 [lsort -integer -index 0 $clusters]] {
  lassign $cluster lx first_row
  set name [format "spare_%02d" $number]
  set cells {}
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    lappend cells [list tie $tie $tie_master]
  }
  set cells [concat $cells $kit_masters]
  set row 0
  set x $lx
  set inputs {}
  set cluster_cells {}
  foreach item $cells {
    lassign $item kind index master
    while {1} {
      set bottom [lindex $row_bottoms [expr {$first_row + $row}]]
      set ux [expr {$x + [$master getWidth]}]
      set blocked ""
      if {[dict exists $standing $bottom]} {
        foreach span [dict get $standing $bottom] {
          if {[lindex $span 0] < $ux && [lindex $span 1] > $x} {
            set blocked [lindex $span 1]
          }
        }
      }
      if {$blocked ne ""} {
        set x [expr {$blocked + $site_width}]
      } elseif {$ux > $lx + $cluster_width} {
        incr row
        set x $lx
        if {$row >= $spare_cluster_rows} {
          error "spare cells: the kit does not fit in $spare_cluster_rows rows of $spare_cluster_width um"
        }
      } else {
        break
      }
    }
    set inst [odb::dbInst_create $block_db $master ${name}_${kind}_$index]
    place_cell $inst $x $bottom [lindex [row_piece $bottom $x $ux] 2]
    lappend cluster_cells $inst
    dict lappend standing $bottom [list $x $ux]
    set x [expr {$ux + $site_width}]

    if {$kind eq "tie"} {
      set net [odb::dbNet_create $block_db ${name}_low_$index]
      [$inst findITerm [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]] connect $net
      lappend ties $net
      continue
    }
    foreach pin [tied_pins $kind $master] {
      lappend inputs [$inst findITerm $pin]
    }
    if {$kind eq "register"} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
    }
  }
  set group [region_group $lx [lindex $row_bottoms $first_row] [expr {$lx + $cluster_width}] \
    [expr {[lindex $row_bottoms $first_row] + $spare_cluster_rows * $row_height}]]
  if {$group ne ""} {
    foreach inst $cluster_cells {
      $group addInst $inst
    }
  }
  set tie_nets [lrange $ties end-[expr {$tie_count - 1}] end]
  for {set input 0} {$input < [llength $inputs]} {incr input} {
    [lindex $inputs $input] connect [lindex $tie_nets [expr {$input / $spare_inputs_per_tie}]]
  }
  incr number
}

# no later step may size, move or rewire them; the registers only once routing is done (the final
# stage), because the tree builder stops at a sink that may not be touched (ODB-0370), and the
# repairs could then not buffer their clock, scan enable and chain nets
foreach inst [$block_db getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_register_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $ties {
  $net setDoNotTouch 1
}
puts [format "spare cells: %d clusters of %d cells and %d ties, reach %.1f um, lattice pitch %.1f um, %d clusters added for reach, %d dropped" \
  $number [llength $kit_masters] $tie_count $spare_reach $spare_pitch $added $dropped]
