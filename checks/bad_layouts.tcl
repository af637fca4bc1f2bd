# scratch databases that the layout checks must refuse
read_db $::env(BAD_DB)
set block_db [ord::get_db_block]

if {$::env(BAD_KIND) eq "sparse"} {
  # a third of the standard cells gone; the spare cells stay, because the database refuses to
  # remove a cell or disconnect a net under dont_touch
  set count 0
  foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} continue
    if {[incr count] % 3 == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

if {$::env(BAD_KIND) eq "wide_channel"} {
  # the middle engine of the lower row 6 um further east
  set inst [$block_db findInst u_engine_4]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 6 * [$block_db getDbUnitsPerMicron]}] $y
}

if {$::env(BAD_KIND) eq "spare_cluster"} {
  # the spare cluster farthest from all others gone, with its tie nets; its own sites then lie
  # beyond the reach of every cluster left
  source flow/[$block_db getName]/setup.tcl
  set cells {}
  foreach inst [$block_db getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      dict lappend cells $cluster $inst
    }
  }
  set centres {}
  dict for {cluster insts} $cells {
    set boxes [lmap inst $insts {$inst getBBox}]
    set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    dict set centres $cluster [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
  }
  set lonely ""
  set lonely_distance 0
  dict for {cluster centre} $centres {
    lassign $centre x y
    set nearest Inf
    dict for {other place} $centres {
      if {$other ne $cluster} {
        set nearest [expr {min($nearest, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
      }
    }
    if {$nearest > $lonely_distance} {
      set lonely $cluster
      set lonely_distance $nearest
    }
  }

  # a margin of a micron covers the distance from the centre to the nearest site's centre
  set dbu [$block_db getDbUnitsPerMicron]
  if {$lonely eq "" || $lonely_distance <= ($spare_reach + 1.0) * $dbu} {
    error "no spare cluster stands beyond $spare_reach um of all others"
  }
  set nets [lmap net [$block_db getNets] {expr {[string match spare_${lonely}_low_* [$net getName]] ? $net : [continue]}}]
  foreach item [concat $nets [dict get $cells $lonely]] {
    $item setDoNotTouch 0
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach inst [dict get $cells $lonely] {
    odb::dbInst_destroy $inst
  }
  puts [format "spare_%s removed, %.1f um from the nearest cluster" $lonely [expr {$lonely_distance / $dbu}]]
}

# spare clusters by number, with the centre of their cells' boxes, and their removal with their tie nets
proc spare_clusters {block_db} {
  set cells {}
  foreach inst [$block_db getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      dict lappend cells $cluster $inst
    }
  }
  set clusters {}
  dict for {cluster insts} $cells {
    set boxes [lmap inst $insts {$inst getBBox}]
    set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    dict set clusters $cluster [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}] $insts]
  }
  return $clusters
}
proc remove_clusters {block_db clusters numbers} {
  foreach number $numbers {
    set nets [lmap net [$block_db getNets] {expr {[string match spare_${number}_low_* [$net getName]] ? $net : [continue]}}]
    set insts [lindex [dict get $clusters $number] 2]
    foreach item [concat $nets $insts] {
      $item setDoNotTouch 0
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    foreach inst $insts {
      odb::dbInst_destroy $inst
    }
  }
}

if {$::env(BAD_KIND) eq "spare_hole"} {
  # the cluster nearest the centre of all clusters gone, with every cluster within 50 um of it, so
  # that the sites of the hole find their second-nearest cluster beyond twice the reach
  set dbu [$block_db getDbUnitsPerMicron]
  set clusters [spare_clusters $block_db]
  set xs [lmap {number item} $clusters {lindex $item 0}]
  set ys [lmap {number item} $clusters {lindex $item 1}]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set middle ""
  dict for {number item} $clusters {
    set distance [expr {abs([lindex $item 0] - $centre_x) + abs([lindex $item 1] - $centre_y)}]
    if {$middle eq "" || $distance < $middle_distance} {
      set middle $number
      set middle_distance $distance
    }
  }
  lassign [dict get $clusters $middle] middle_x middle_y
  set gone {}
  dict for {number item} $clusters {
    if {abs([lindex $item 0] - $middle_x) + abs([lindex $item 1] - $middle_y) <= 50.0 * $dbu} {
      lappend gone $number
    }
  }
  remove_clusters $block_db $clusters $gone
  puts "spare clusters removed around spare_$middle: [join [lmap number $gone {string cat spare_ $number}] {, }]"
}

if {$::env(BAD_KIND) in {spare_slice spare_early_clock}} {
  # the clusters within 35 um of spine slice 0's configuration register: gone, so that no spare
  # register stands within the reach of 30 um of it, or with their registers' clock pins moved from
  # their leaf onto the output of the tap of engine 0, so that they clock far earlier than it
  set dbu [$block_db getDbUnitsPerMicron]
  set register ""
  foreach inst [$block_db getInsts] {
    if {[regexp {^u_spine\.g_slice\\?\[0\\?\]\.cfg_q} [$inst getName]]} {
      set register $inst
    }
  }
  if {$register eq ""} {
    error "no configuration register in spine slice 0"
  }
  set box [$register getBBox]
  set register_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set register_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set clusters [spare_clusters $block_db]
  set gone {}
  dict for {number item} $clusters {
    if {abs([lindex $item 0] - $register_x) + abs([lindex $item 1] - $register_y) <= 35.0 * $dbu} {
      lappend gone $number
    }
  }
  if {$::env(BAD_KIND) eq "spare_slice"} {
    remove_clusters $block_db $clusters $gone
    puts "spare clusters removed beside [$register getName]: [join [lmap number $gone {string cat spare_ $number}] {, }]"
  } else {
    set tap_net [[[$block_db findInst clk_tap_0] findITerm Y] getNet]
    foreach number $gone {
      foreach inst [lindex [dict get $clusters $number] 2] {
        if {[string match spare_*_register_* [$inst getName]]} {
          $inst setDoNotTouch 0
          set clock [$inst findITerm CLK]
          $clock disconnect
          $clock connect $tap_net
          puts "[$inst getName]: clock pin on [$tap_net getName]"
        }
      }
    }
  }
}

write_db $::env(BAD_OUT)
