# names: netlist readers refuse a net that bears an instance's name
set block_db [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block_db getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [$block_db getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets bear the name of an instance, such as [lindex $clashes 0]"
}

# unconstrained endpoints, ports without delays, unclocked registers, loops
check_setup -verbose > $report_dir/${stage}_check_setup.txt
if {[file size $report_dir/${stage}_check_setup.txt] > 0} {
  error "check_setup is not clean, see $report_dir/${stage}_check_setup.txt"
}

# macros: placed and fixed, turned only in ways that keep their pins on M4, inside the core, apart
set block_db [ord::get_db_block]
set core_box [$block_db getCoreArea]
set macros {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    error "macro $name is turned [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and each net a connected grid
set open_supplies 0
foreach inst [$block_db getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected, such as $example"
}
# before legal placement the cells are off their rails, so only the grid itself is checked
foreach net {VDD VSS} {
  if {$stage eq "gplace"} {
    check_power_grid -net $net -floorplanning
  } else {
    check_power_grid -net $net
  }
}
