# instances of a macro master whose names hold the pattern's number, as {number instance ...} by number
proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    if {[regexp $name_pattern [$inst getName] -> number]} {
      lappend found [list $number $inst]
    }
  }
  if {![llength $found]} {
    error "no instance of $master_pattern matches $name_pattern"
  }
  return [concat {*}[lsort -dictionary -index 0 $found]]
}

# lower-left corner on the placement grid, in core coordinates
proc put_macro {inst x y orientation} {
  global core_lx core_ly
  set row 0.27
  set site 0.054
  set x [expr {$core_lx + round($x / $site) * $site}]
  set y [expr {$core_ly + round($y / $row) * $row}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
