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

write_db $::env(BAD_OUT)
