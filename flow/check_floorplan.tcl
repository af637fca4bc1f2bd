source flow/libraries.tcl
set block_name $::env(CHECK_BLOCK)
source flow/$block_name/setup.tcl
read_db $::env(CHECK_DB)

set block_db [ord::get_db_block]
set dbu [expr {double([$block_db getDbUnitsPerMicron])}]
set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}
proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# macros by master and number, as the floorplan finds them
proc macros_of {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp $name_pattern [$inst getName] -> number]} {
      dict set found $number $inst
    }
  }
  return $found
}

# signal ports on one edge of the die
proc port_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

# flow settings against the plan: signal routing may start above M1, which then carries the
# cells' pins alone, but must end on the planned top layer
set planned_layers [dict create pdec_engine M1-M6 pdec_top M1-M7]
set planned_supply [dict create pdec_engine M6 pdec_top M9]
lassign [split $signal_layers -] lowest_signal highest_signal
lassign [split [dict get $planned_layers $block_name] -] planned_lowest planned_highest
if {$highest_signal ne $planned_highest || [string range $lowest_signal 1 end] < [string range $planned_lowest 1 end]} {
  fail "settings: signal layers $signal_layers, planned [dict get $planned_layers $block_name]"
} else {
  pass "settings: signal layers $signal_layers, within [dict get $planned_layers $block_name]"
}
if {$supply_pin_layer ne [dict get $planned_supply $block_name]} {
  fail "settings: supply pins on $supply_pin_layer, planned [dict get $planned_supply $block_name]"
} else {
  pass "settings: supply pins on $supply_pin_layer"
}

# outline
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - $aspect_ratio) > 0.03 * $aspect_ratio} {
  fail [format "outline: %.1f x %.1f um is %.3f:1, planned %.1f:1" $die_width $die_height $ratio $aspect_ratio]
} else {
  pass [format "outline: %.1f x %.1f um, %.3f:1" $die_width $die_height $ratio]
}

# utilization: cells, taps and macros over the core
set used 0.0
set unplaced 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
if {$unplaced} {
  fail "placement: $unplaced instances are not placed"
}
if {[info exists target_utilization]} {
  if {abs($utilization - $target_utilization) > 0.03} {
    fail [format "utilization: %.1f%%, planned %.1f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  } else {
    pass [format "utilization: %.1f%%, planned %.1f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  }
} else {
  pass [format "utilization: %.1f%%" [expr {100 * $utilization}]]
}

# macros: only turns that keep their pins horizontal
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro [$inst getName] is turned [$inst getOrient]"
  }
}

# signal and supply pins
set port_layers {}
foreach bterm [$block_db getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set port_layers [$bterm getSigType] [[$box getTechLayer] getName] 1
    }
  }
}
set top_signal [lindex [split $signal_layers -] 1]
set top_signal_level [[[[ord::get_db] getTech] findLayer $top_signal] getRoutingLevel]
foreach layer [dict keys [dict get $port_layers SIGNAL]] {
  if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_signal_level} {
    fail "pins: signal pins on $layer, above $top_signal"
  }
}
foreach type {POWER GROUND} {
  if {[dict keys [dict get $port_layers $type]] ne $supply_pin_layer} {
    fail "pins: $type pins on [dict keys [dict get $port_layers $type]], planned $supply_pin_layer"
  }
}
pass "pins: signal pins on [lsort [dict keys [dict get $port_layers SIGNAL]]], supply pins on $supply_pin_layer"

# scan chains: from each head through SI and QN to the tail, every scan flip-flop once; repair may have
# put buffers and inverters anywhere on the way
proc reach {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst $inversions]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list pin "[$inst getName]/$pin" $inversions]
      } elseif {[regexp {^(BUF|INV|HB)} $master -> kind]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

# the chain from a head net: its flip-flops, where it ends, and the inversions on the whole way
proc chain_from {net exit} {
  set members {}
  set seen {}
  set inversions 0
  while {1} {
    set ends [reach $net]
    set flops [lsearch -all -inline -index 0 $ends flop]
    if {[llength $flops] != 1} {
      set exits [lsearch -all -inline -exact -index 1 $ends $exit]
      if {[llength $flops] || [llength $exits] != 1} {
        return [list $members "" 0 "[llength $flops] flip-flops and [llength $exits] exits follow"]
      }
      lassign [lindex $exits 0] kind name more
      return [list $members $name [expr {$inversions + $more}] ""]
    }
    lassign [lindex $flops 0] kind flop more
    if {[dict exists $seen [$flop getName]]} {
      return [list $members "" 0 "a loop"]
    }
    dict set seen [$flop getName] 1
    lappend members $flop
    set inversions [expr {$inversions + $more + 1}]
    set net [[$flop findITerm QN] getNet]
  }
}

set scan_flops 0
set plain_flops {}
foreach inst [$block_db getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  fail "chains: [llength $plain_flops] flip-flops are not scan flip-flops, such as [lindex $plain_flops 0]"
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [[$block_db findBTerm "scan_in\[$chain\]"] getNet]
  if {$block_name eq "pdec_engine"} {
    set exit "scan_out\[$chain\]"
  } else {
    set exit "u_engine_0/scan_in\[$chain\]"
  }
  lassign [chain_from $head $exit] members tail inversions problem
  if {$problem ne ""} {
    fail "chains: chain $chain stops after [llength $members] flip-flops: $problem"
  } elseif {$tail ne $exit} {
    fail "chains: chain $chain ends at $tail, not at $exit"
  } elseif {$inversions % 2} {
    fail "chains: chain $chain inverts"
  }
  incr chained [llength $members]
  lappend lengths [llength $members]

  # at the top, on through the engines in the order 0, 3, 1, 4, 2, 5 and out
  if {$block_name eq "pdec_top"} {
    set order {0 3 1 4 2 5}
    for {set step 0} {$step < 6} {incr step} {
      set from "u_engine_[lindex $order $step]"
      set to [expr {$step < 5 ? "u_engine_[lindex $order [expr {$step + 1}]]/scan_in\[$chain\]" : "scan_out\[$chain\]"}]
      set ends [reach [[[$block_db findInst $from] findITerm "scan_out\[$chain\]"] getNet]]
      if {[llength $ends] != 1 || [lindex $ends 0 1] ne $to || [lindex $ends 0 2] % 2} {
        fail "chains: chain $chain does not run from $from to $to alone and upright"
      }
    }
  }
}
if {$chained != $scan_flops} {
  fail "chains: $chained of $scan_flops scan flip-flops are on a chain"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains: lengths $lengths are not balanced"
} else {
  pass "chains: $scan_chains chains of [lsort -unique $lengths] flip-flops, all $scan_flops scan flip-flops, none inverting"
}

# scan enable: only buffers and an even number of inverters between the port and each enable pin
set reached {}
set wrong {}
set queue [list [list [[$block_db findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inversions
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE" && [regexp {^(SDFH|ICG)} $master]} {
      if {$inversions % 2} {
        lappend wrong "[$inst getName]/SE inverted"
      }
      dict set reached [$inst getName] 1
    } elseif {$pin eq "scan_en" && [[$inst getMaster] isBlock]} {
      dict set reached [$inst getName] 1
    } elseif {[regexp {^(BUF|INV|HB)} $master -> kind]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + ($kind eq "INV")}]]
    } else {
      lappend wrong "[$inst getName]/$pin ($master)"
    }
  }
}
set enables 0
set missed {}
foreach inst [$block_db getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] || ([[$inst getMaster] isBlock] && [$inst findITerm scan_en] ne "NULL")} {
    incr enables
    if {![dict exists $reached [$inst getName]]} {
      lappend missed [$inst getName]
    }
  }
}
if {[llength $wrong]} {
  fail "scan enable: reaches [llength $wrong] pins other than scan enables, such as [lindex $wrong 0]"
}
if {[llength $missed]} {
  fail "scan enable: [llength $missed] of $enables scan enables are not fed from scan_en by buffers, such as [lindex $missed 0]"
}
if {![llength $wrong] && ![llength $missed]} {
  pass "scan enable: all $enables scan enables hang on a buffer tree from scan_en"
}


# engine: ports on the spine edge, mirror-symmetric supply pins, the macro rows of the plan
if {$block_name eq "pdec_engine"} {
  set off_edge {}
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name [$bterm getName]
    if {[port_edge $bterm] ne "bottom" || ([string match cin_* $name] && [$box xMax] > $centre_x)
        || ([string match res_* $name] && [$box xMin] < $centre_x)} {
      lappend off_edge $name
    }
  }
  if {[llength $off_edge]} {
    fail "pins: [llength $off_edge] ports are off their half of the south edge, such as [lindex $off_edge 0]"
  } else {
    pass "pins: every port on the south edge, cin_ on the west half and res_ on the east half"
  }

  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach net {VDD VSS} {
    set offsets {}
    foreach bpin [[$block_db findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend offsets [expr {([$box yMin] + [$box yMax]) / 2 - $middle}]
      }
    }
    set mirrored [lsort -integer [lmap offset $offsets {expr {-$offset}}]]
    if {[lsort -integer $offsets] ne $mirrored} {
      fail "pins: the $net straps are not symmetric about the middle"
    } else {
      pass "pins: [llength $offsets] $net straps symmetric about the middle"
    }
  }

  set banks [macros_of fakeram_256x64 {(?:^|\.)u_bank_(\d+)(?:\.|$)}]
  if {[dict size $banks] != 8} {
    fail "banks: [dict size $banks] found, 8 planned"
  }
  set bank_fault 0
  dict for {number inst} $banks {
    set box [$inst getBBox]
    set wanted [expr {$number % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      fail "banks: u_bank_$number is [$inst getOrient], planned $wanted"
      incr bank_fault
    }
    if {[um [expr {[$core yMax] - [$box yMax]}]] > 0.3} {
      fail "banks: u_bank_$number is not on the north edge"
      incr bank_fault
    }
    if {$number % 2} {
      set channel [um [expr {[$box xMin] - [[[dict get $banks [expr {$number - 1}]] getBBox] xMax]}]]
      if {$channel < 8.0 || $channel > 12.0} {
        fail [format "banks: the channel of u_bank_%d and u_bank_%d is %.2f um" [expr {$number - 1}] $number $channel]
        incr bank_fault
      }
    } elseif {$number > 0 && [$box xMin] < [[[dict get $banks [expr {$number - 1}]] getBBox] xMax]} {
      fail "banks: u_bank_$number is not east of u_bank_[expr {$number - 1}]"
      incr bank_fault
    }
  }
  if {!$bank_fault} {
    pass "banks: one row on the north edge, four pairs facing across their channels"
  }

  foreach {master pattern side count} {
    fakeregfile_128x64 {(?:^|\.)u_chan_(\d+)(?:\.|$)} west 2
    fakeram7_256x32 {(?:^|\.)u_surv_(\d+)(?:\.|$)} east 3
  } {
    set found [macros_of $master $pattern]
    set misplaced 0
    dict for {number inst} $found {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {($side eq "west") != ($x < $centre_x) || ([$box yMin] + [$box yMax]) / 2 > $middle} {
        fail "macros: [$inst getName] is not in the south-$side quarter"
        incr misplaced
      }
    }
    if {[dict size $found] != $count} {
      fail "macros: [dict size $found] of $master found, $count planned"
    } elseif {!$misplaced} {
      pass "macros: $count $master in the south-$side quarter, next to their ports"
    }
  }
  if {[dict size [macros_of fakeram7_64x256 {(?:^|\.)u_psum()(?:\.|$)}]] != 1} {
    fail "macros: no partial-sum memory"
  }
}

# top: the keep-out, the rows of engines around the spine, the ports and the regions
if {$block_name eq "pdec_top"} {
  lassign [lmap value $keep_out {expr {round($value * $dbu)}}] keep_lx keep_ly keep_ux keep_uy
  set inside {}
  foreach inst [$block_db getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $keep_ux && [$box xMax] > $keep_lx && [$box yMin] < $keep_uy && [$box yMax] > $keep_ly} {
      lappend inside [$inst getName]
    }
  }
  foreach row [$block_db getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $keep_ux && [$box xMax] > $keep_lx && [$box yMin] < $keep_uy && [$box yMax] > $keep_ly} {
      lappend inside [$row getName]
    }
  }
  foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box xMin] < $keep_ux && [$box xMax] > $keep_lx && [$box yMin] < $keep_uy && [$box yMax] > $keep_ly} {
        lappend inside [$bterm getName]
      }
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$block_db findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] >= 8} continue
        if {[$box xMin] < $keep_ux && [$box xMax] > $keep_lx && [$box yMin] < $keep_uy && [$box yMax] > $keep_ly} {
          lappend inside "$net on [$layer getName]"
        }
      }
    }
  }
  if {[llength $inside]} {
    fail "keep-out: [llength $inside] cells, rows or pins inside it, such as [lindex $inside 0]"
  } else {
    pass "keep-out: nothing inside [join $keep_out { }] um"
  }

  set engines [macros_of pdec_engine {(?:^|\.)u_engine_(\d+)(?:\.|$)}]
  set engine_fault 0
  foreach {first second} {0 1 1 2 3 4 4 5} {
    set left [[dict get $engines $first] getBBox]
    set right [[dict get $engines $second] getBBox]
    set channel [um [expr {[$right xMin] - [$left xMax]}]]
    if {$channel < 0 || $channel > 12.0 || [$left yMin] != [$right yMin]} {
      fail [format "engines: u_engine_%d and u_engine_%d stand %.2f um apart, or not in one row" $first $second $channel]
      incr engine_fault
    }
  }
  dict for {number inst} $engines {
    set wanted [expr {$number < 3 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
      fail "engines: u_engine_$number is [$inst getOrient], planned $wanted"
      incr engine_fault
    }
  }
  set upper [[dict get $engines 0] getBBox]
  set lower [[dict get $engines 3] getBBox]
  set spine [um [expr {[$upper yMin] - [$lower yMax]}]]
  if {[$lower xMin] < $keep_ux || $spine <= 0} {
    fail "engines: the lower row starts at [um [$lower xMin]] um, the spine is $spine um"
    incr engine_fault
  }
  if {!$engine_fault} {
    pass [format "engines: 0 to 2 above and 3 to 5 mirrored below a spine of %.1f um, the lower row from %.1f um" $spine [um [$lower xMin]]]
  }

  set misplaced {}
  foreach bterm [$block_db getBTerms] {
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[string match in_* $name] || $name eq "clk"} {
      if {[port_edge $bterm] ne "left" || [$box yMin] < $keep_uy} {
        lappend misplaced $name
      }
    } elseif {[string match out_* $name] && [port_edge $bterm] ne "right"} {
      lappend misplaced $name
    } elseif {[string match scan_in* $name] && [port_edge $bterm] ne "left"} {
      lappend misplaced $name
    } elseif {[string match scan_out* $name] && [port_edge $bterm] ne "right"} {
      lappend misplaced $name
    }
  }
  set clock_box [[lindex [[$block_db findBTerm clk] getBPins] 0] getBBox]
  if {[um [expr {[$clock_box yMin] - $keep_uy}]] > 10.0} {
    lappend misplaced clk
  }
  if {[llength $misplaced]} {
    fail "pins: [llength $misplaced] ports off their edges, such as [lindex $misplaced 0]"
  } else {
    pass "pins: ingress and clk on the west edge above the keep-out, egress on the east edge, scan_in west and scan_out east"
  }

  foreach region [$block_db getRegions] {
    set outside 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set box [$inst getBBox]
        set in 0
        foreach area [$region getBoundaries] {
          if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            set in 1
          }
        }
        if {!$in} {
          incr outside
        }
      }
    }
    if {$outside} {
      fail "regions: $outside cells lie outside the region [$region getName]"
    } else {
      pass "regions: the cells of region [$region getName] lie inside it"
    }
  }
}

if {$failures} {
  puts "floorplan check of $block_name: $failures failed"
  exit 1
}
puts "floorplan check of $block_name: passed"
