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
if {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE) ne ""} {
  pass [format "utilization: %.1f%%, judged on the placed layout alone" [expr {100 * $utilization}]]
} elseif {[info exists target_utilization]} {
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

# spare cells: clusters of the level's kit, fixed and kept from changes, every site within reach of
# a cluster's centre, inputs tied within their own cluster, clear of the macros' halos
proc spare_inputs {kind master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"
        && !($kind eq "register" && [$mterm getName] in {CLK SE SI})} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

if {[info exists spare_kit]} {
  set spares {}
  set misnamed {}
  foreach inst [$block_db getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[regexp {^spare_(\d\d+)_(.+)_(\d+)$} [$inst getName] -> cluster kind index]} {
      dict lappend spares $cluster [list $kind $index $inst]
    } else {
      lappend misnamed [$inst getName]
    }
  }

  # kit
  set kit {}
  set kit_inputs 0
  set kit_cells 0
  foreach {kind master count} $spare_kit {
    set master_db [[ord::get_db] findMaster $master]
    if {$master_db eq "NULL"} {
      fail "spare kit: no master $master"
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend kit "$kind $index $master"
    }
    incr kit_cells $count
    incr kit_inputs [expr {$count * [llength [spare_inputs $kind $master_db]]}]
  }
  set tie_count [expr {($kit_inputs + $spare_inputs_per_tie - 1) / $spare_inputs_per_tie}]
  for {set index 0} {$index < $tie_count} {incr index} {
    lappend kit "tie $index $spare_tie"
  }
  set kit [lsort $kit]

  # the registers are held from changes once the layout is filled, at the end of routing
  set filled 0
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      set filled 1
      break
    }
  }
  set clock_net [[$block_db findBTerm clk] getNet]
  set odd_clusters {}
  set loose {}
  set untouched {}
  set on_tree 0
  set registers 0
  set area 0.0
  set cell_count 0
  dict for {cluster cells} $spares {
    set held [lsort [lmap cell $cells {
      lassign $cell kind index inst
      list $kind $index [[$inst getMaster] getName]
    }]]
    if {$held ne $kit} {
      lappend odd_clusters "spare_$cluster"
    }
    foreach cell $cells {
      lassign $cell kind index inst
      incr cell_count
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose [$inst getName]
      }
      set needs_dont_touch 1
      if {$kind eq "register"} {
        incr registers
        if {[[$inst findITerm CLK] getNet] ne $clock_net} {
          incr on_tree
        }
        set needs_dont_touch $filled
      }
      if {$needs_dont_touch && ![$inst isDoNotTouch]} {
        lappend untouched [$inst getName]
      }
    }
  }

  # tie nets: the nets that the tie cells drive, and whatever else carries their names
  set tie_nets {}
  set loose_ties {}
  dict for {cluster cells} $spares {
    foreach cell [lsearch -all -inline -index 0 $cells tie] {
      foreach iterm [[lindex $cell 2] getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} {
          lappend loose_ties [[lindex $cell 2] getName]
        } else {
          dict set tie_nets [[$iterm getNet] getName] [list $cluster [$iterm getNet]]
        }
      }
    }
  }
  foreach net [$block_db getNets] {
    if {[string match spare_*_low_* [$net getName]] && ![dict exists $tie_nets [$net getName]]} {
      lappend loose_ties [$net getName]
    }
  }
  dict for {name item} $tie_nets {
    if {![[lindex $item 1] isDoNotTouch]} {
      lappend untouched $name
    }
  }

  set spare_count [expr {$cell_count + [llength $misnamed]}]
  set cell_line [format "%d clusters, %d cells and %d ties, %.2f um2" [dict size $spares] \
    [expr {$spare_count - [dict size $spares] * $tie_count}] [expr {[dict size $spares] * $tie_count}] $area]
  if {![dict size $spares]} {
    fail "spare kit: no spare cells"
  }
  if {[llength $misnamed]} {
    fail "spare kit: [llength $misnamed] cells named spare_ belong to no cluster, such as [lindex $misnamed 0]"
  }
  if {[llength $odd_clusters]} {
    fail "spare kit: [llength $odd_clusters] clusters differ from the kit of $kit_cells cells and $tie_count ties, such as [lindex $odd_clusters 0]"
  }
  if {[llength $loose]} {
    fail "spare kit: [llength $loose] cells are not fixed, such as [lindex $loose 0]"
  }
  if {[llength $untouched]} {
    fail "spare kit: [llength $untouched] cells or tie nets are not dont_touch, such as [lindex $untouched 0]"
  }
  if {[dict size $spares] && ![llength $misnamed] && ![llength $odd_clusters] && ![llength $loose] && ![llength $untouched]} {
    pass "spare kit: $cell_line, every cluster the kit of $kit_cells cells and $tie_count ties, fixed and dont_touch, the registers once the layout is filled ($on_tree of $registers registers on a clock tree)"
  } else {
    puts "spare cells: $cell_line"
  }

  # reach: between two neighbouring centres along a row the distance to the nearest centre is
  # min(x + left, right - x), with left and right the best of the centres on either side, so only
  # the sites next to its peak need measuring
  set centres {}
  dict for {cluster cells} $spares {
    set boxes [lmap cell $cells {[lindex $cell 2] getBBox}]
    set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend centres [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
  }
  set centres [lsort -real -index 0 $centres]
  set clusters [llength $centres]
  set reach [expr {$spare_reach * $dbu}]
  set far 1e18
  set sites 0
  set beyond 0
  set worst -1
  set rows [expr {$clusters ? [$block_db getRows] : {}}]
  foreach row $rows {
    set pitch [$row getSpacing]
    set count [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    set first [expr {$origin_x + [[$row getSite] getWidth] / 2.0}]
    set y [expr {$origin_y + [[$row getSite] getHeight] / 2.0}]
    incr sites $count

    set lefts {}
    set best $far
    foreach centre $centres {
      lassign $centre x centre_y
      set best [expr {min($best, abs($y - $centre_y) - $x)}]
      lappend lefts $best
    }
    set rights {}
    set best $far
    foreach centre [lreverse $centres] {
      lassign $centre x centre_y
      set best [expr {min($best, abs($y - $centre_y) + $x)}]
      lappend rights $best
    }
    set rights [lreverse $rights]

    for {set gap 0} {$gap <= $clusters} {incr gap} {
      set from [expr {$gap ? max(0, int(ceil(([lindex $centres $gap-1 0] - $first) / $pitch))) : 0}]
      set to [expr {$gap < $clusters ? min($count, int(ceil(([lindex $centres $gap 0] - $first) / $pitch))) - 1 : $count - 1}]
      if {$from > $to} continue
      set left [expr {$gap ? [lindex $lefts $gap-1] : $far}]
      set right [expr {$gap < $clusters ? [lindex $rights $gap] : $far}]
      set peak [expr {(($right - $left) / 2.0 - $first) / $pitch}]
      foreach site [list [expr {floor($peak)}] [expr {ceil($peak)}]] {
        set site [expr {int(min($to, max($from, $site)))}]
        set x [expr {$first + $site * $pitch}]
        set distance [expr {min($x + $left, $right - $x)}]
        if {$distance > $worst} {
          set worst $distance
          set worst_at [list $x $y]
        }
      }
      set out_from [expr {max($from, floor(($reach - $left - $first) / $pitch) + 1)}]
      set out_to [expr {min($to, ceil(($right - $reach - $first) / $pitch) - 1)}]
      if {$out_from <= $out_to} {
        incr beyond [expr {int($out_to - $out_from) + 1}]
      }
    }
  }
  if {!$clusters} {
    fail "spare reach: no cluster"
  } elseif {$beyond} {
    fail [format "spare reach: %d of %d sites beyond %.1f um of a cluster's centre, the farthest %.1f um at (%.1f, %.1f) um" \
      $beyond $sites $spare_reach [um $worst] [um [lindex $worst_at 0]] [um [lindex $worst_at 1]]]
  } else {
    pass [format "spare reach: all %d sites within %.1f um of a cluster's centre, the farthest %.1f um at (%.1f, %.1f) um" \
      $sites $spare_reach [um $worst] [um [lindex $worst_at 0]] [um [lindex $worst_at 1]]]
  }

  # ties, and the register's clock from the clk port through buffers, inverters and clock gates
  set clock_nets {}
  set queue [list $clock_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set untied {}
  set loaded {}
  set unclocked {}
  set tied 0
  dict for {cluster cells} $spares {
    foreach cell $cells {
      lassign $cell kind index inst
      if {$kind eq "tie"} continue
      set inputs [spare_inputs $kind [$inst getMaster]]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$pin in $inputs} {
          if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]] || [lindex [dict get $tie_nets [$net getName]] 0] ne $cluster} {
            lappend untied "[$inst getName]/$pin"
          } else {
            incr tied
          }
        } elseif {$kind eq "register" && $pin eq "CLK"} {
          if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
            lappend unclocked [$inst getName]
          }
        } elseif {$kind ne "register" && [$iterm isOutputSignal] && $net ne "NULL"} {
          if {[llength [$net getBTerms]] || [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]} {
            lappend loaded "[$inst getName]/$pin"
          }
        }
      }
    }
  }
  set crowded {}
  set strangers {}
  dict for {name item} $tie_nets {
    lassign $item cluster net
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength $loads] > $spare_inputs_per_tie} {
      lappend crowded $name
    }
    foreach load $loads {
      if {![string match spare_${cluster}_* $load]} {
        lappend strangers "$name to $load"
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend strangers "$name to a port"
    }
  }
  if {[llength $untied]} {
    fail "spare ties: [llength $untied] inputs are not on a tie net of their own cluster, such as [lindex $untied 0]"
  }
  if {[llength $loose_ties]} {
    fail "spare ties: [llength $loose_ties] tie cells or tie nets stand apart, such as [lindex $loose_ties 0]"
  }
  if {[llength $crowded]} {
    fail "spare ties: [llength $crowded] tie nets carry more than $spare_inputs_per_tie loads, such as [lindex $crowded 0]"
  }
  if {[llength $strangers]} {
    fail "spare ties: [llength $strangers] loads of tie nets are not spare cells of their cluster, such as [lindex $strangers 0]"
  }
  if {[llength $loaded]} {
    fail "spare ties: [llength $loaded] gate outputs drive a load, such as [lindex $loaded 0]"
  }
  if {[llength $unclocked]} {
    fail "spare ties: [llength $unclocked] registers are not clocked from clk, such as [lindex $unclocked 0]"
  }
  if {[dict size $spares] && ![llength $untied] && ![llength $loose_ties] && ![llength $crowded] && ![llength $strangers]
      && ![llength $loaded] && ![llength $unclocked]} {
    pass "spare ties: $tied inputs on [dict size $tie_nets] tie nets of their own clusters, at most $spare_inputs_per_tie a net, no gate output loaded, $registers registers on the clock"
  }

  # keep-outs
  set keep_outs {}
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_outs [list "the halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach area $spare_avoid {
    lappend keep_outs [list "the avoided area [join $area { }]" {*}[lmap value $area {expr {round($value * $dbu)}}]]
  }
  set intruders {}
  dict for {cluster cells} $spares {
    foreach cell $cells {
      set box [[lindex $cell 2] getBBox]
      foreach keep_out $keep_outs {
        lassign $keep_out name lx ly ux uy
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
          lappend intruders "[[lindex $cell 2] getName] in $name"
        }
      }
    }
  }
  if {[llength $intruders]} {
    fail "spare keep-outs: [llength $intruders] spare cells inside a keep-out, such as [lindex $intruders 0]"
  } elseif {[dict size $spares]} {
    pass "spare keep-outs: no spare cell within $macro_halo um of a macro or in [llength $spare_avoid] avoided areas"
  }

  # against an earlier database of the level; the layout tool holds one database at a time, so a
  # second run lists the reference's spare cells
  if {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE) ne ""} {
    set reference $::env(CHECK_REFERENCE)
    set channel [file tempfile lister spare_list.tcl]
    puts $channel {
      read_db $::env(SPARE_LIST_DB)
      puts "spare_list block [[ord::get_db_block] getName]"
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
          puts "spare_list cell [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
      }
    }
    close $channel
    set ::env(SPARE_LIST_DB) $reference
    set listed [expr {[file readable $reference] && ![catch {exec [info nameofexecutable] -exit $lister 2>@1} listing]}]
    file delete $lister
    set earlier {}
    set reference_block ""
    if {$listed} {
      foreach line [split $listing \n] {
        if {[lindex $line 0] ne "spare_list"} continue
        if {[lindex $line 1] eq "block"} {
          set reference_block [lindex $line 2]
        } else {
          dict set earlier [lindex $line 2] [lrange $line 3 end]
        }
      }
    }
    if {!$listed || $reference_block eq ""} {
      fail "spare placement: cannot read the reference $reference"
    } elseif {$reference_block ne [$block_db getName]} {
      fail "spare placement: the reference $reference holds $reference_block, not [$block_db getName]"
    } else {
      set missing {}
      set moved {}
      dict for {name place} $earlier {
        set inst [$block_db findInst $name]
        if {$inst eq "NULL"} {
          lappend missing $name
        } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
          lappend moved $name
        }
      }
      set added {}
      set names {}
      dict for {cluster cells} $spares {
        foreach cell $cells {
          lappend names [[lindex $cell 2] getName]
        }
      }
      foreach name [concat $names $misnamed] {
        if {![dict exists $earlier $name]} {
          lappend added $name
        }
      }
      if {[llength $missing]} {
        fail "spare placement: [llength $missing] of [dict size $earlier] spare cells of $reference are gone, such as [lindex $missing 0]"
      }
      if {[llength $moved]} {
        fail "spare placement: [llength $moved] spare cells changed master, location or orientation since $reference, such as [lindex $moved 0]"
      }
      if {[llength $added]} {
        fail "spare placement: [llength $added] spare cells are not in $reference, such as [lindex $added 0]"
      }
      if {![llength $missing] && ![llength $moved] && ![llength $added]} {
        pass "spare placement: all [dict size $earlier] spare cells of $reference in place, same masters and orientations, none added"
      }
    }
  }
}

if {$failures} {
  puts "floorplan check of $block_name: $failures failed"
  exit 1
}
puts "floorplan check of $block_name: passed"
