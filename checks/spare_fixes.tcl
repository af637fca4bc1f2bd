# what a fix finds among a level's spare cells (plan, floorplan chapter, spare cells):
# - without FIX_CORNER: the second-nearest cluster of every standard-cell site, for a fix that
#   needs two of a cell that the kit holds once; it must stand within twice the reach
# - with FIX_CORNER (the top): for every register of the spine slices, the spare registers within
#   reach and the clock arrival at each, in a session of that corner alone with the layout's
#   parasitics; the best of them must arrive within the allowed clock difference of the register
set block $::env(FIX_BLOCK)
set fix_db $::env(FIX_DB)
set corner [expr {[info exists ::env(FIX_CORNER)] ? $::env(FIX_CORNER) : ""}]
set report_file $::env(FIX_REPORT)
set verdict_file $::env(FIX_VERDICT)
set part [expr {$corner eq "" ? "$block second cluster" : "$block slice registers $corner"}]

# the allowed clock difference is the plan's allowance for a fix's detour, one gate delay
set second_reach_factor 2.0
set clock_difference_limit 40.0

proc verdict {result figure} {
  global part verdict_file
  set handle [open $verdict_file w]
  puts $handle "$result $part: $figure"
  close $handle
  puts "$result $part: $figure"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

set missing {}
foreach path [list $fix_db {*}[expr {$corner eq "" ? {} : [list $::env(FIX_SPEF)]}]] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  verdict FAIL "cannot run: missing [join $missing {, }]"
}

source flow/libraries.tcl
source flow/$block/setup.tcl
if {$corner eq ""} {
  read_db $fix_db
} else {
  set corners $corner
  set modes func
  set load_from $fix_db
  set build_dir [file join [file dirname $report_file] $block]
  source flow/load.tcl
  read_spef $::env(FIX_SPEF)
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
set block_db [ord::get_db_block]
set dbu [expr {double([$block_db getDbUnitsPerMicron])}]
set report [open $report_file w]

proc um {value} {
  global dbu
  expr {$value / $dbu}
}

# clusters by number, with the centre of their cells' boxes
set clusters {}
foreach inst [$block_db getInsts] {
  if {[regexp {^spare_(\d\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set centres {}
dict for {cluster insts} $clusters {
  set boxes [lmap inst $insts {$inst getBBox}]
  set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}] $cluster]
}
if {[llength $centres] < 2} {
  verdict FAIL "[llength $centres] spare clusters, fewer than two"
}

if {$corner eq ""} {
  # the kit's cells that a cluster holds once
  set single {}
  foreach {kind master count} $spare_kit {
    if {$count == 1} {
      lappend single $kind
    }
  }

  # along a row between two neighbouring centres (sorted by x), a centre on the left is at
  # (dy - cx) + x and one on the right at (dy + cx) - x; the two least of each side decide the
  # second-least distance, which is linear between the crossings of those four lines, so only
  # the sites beside the crossings and the gap's ends need measuring
  set centres [lsort -real -index 0 $centres]
  set count_centres [llength $centres]
  set far 1e18
  set sites 0
  set worst -1
  foreach row [$block_db getRows] {
    set pitch [$row getSpacing]
    set count [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    set first [expr {$origin_x + [[$row getSite] getWidth] / 2.0}]
    set y [expr {$origin_y + [[$row getSite] getHeight] / 2.0}]
    incr sites $count

    set lefts {}
    set a1 $far
    set a2 $far
    foreach centre $centres {
      lassign $centre x centre_y
      set value [expr {abs($y - $centre_y) - $x}]
      if {$value < $a1} {
        set a2 $a1
        set a1 $value
      } elseif {$value < $a2} {
        set a2 $value
      }
      lappend lefts [list $a1 $a2]
    }
    set rights {}
    set b1 $far
    set b2 $far
    foreach centre [lreverse $centres] {
      lassign $centre x centre_y
      set value [expr {abs($y - $centre_y) + $x}]
      if {$value < $b1} {
        set b2 $b1
        set b1 $value
      } elseif {$value < $b2} {
        set b2 $value
      }
      lappend rights [list $b1 $b2]
    }
    set rights [lreverse $rights]

    for {set gap 0} {$gap <= $count_centres} {incr gap} {
      set from [expr {$gap ? max(0, int(ceil(([lindex $centres $gap-1 0] - $first) / $pitch))) : 0}]
      set to [expr {$gap < $count_centres ? min($count, int(ceil(([lindex $centres $gap 0] - $first) / $pitch))) - 1 : $count - 1}]
      if {$from > $to} continue
      lassign [expr {$gap ? [lindex $lefts $gap-1] : [list $far $far]}] a1 a2
      lassign [expr {$gap < $count_centres ? [lindex $rights $gap] : [list $far $far]}] b1 b2
      set candidates [list $from $to]
      foreach a [list $a1 $a2] {
        foreach b [list $b1 $b2] {
          if {$a < $far && $b < $far} {
            set crossing [expr {(($b - $a) / 2.0 - $first) / $pitch}]
            lappend candidates [expr {floor($crossing)}] [expr {ceil($crossing)}]
          }
        }
      }
      foreach site $candidates {
        set site [expr {int(min($to, max($from, $site)))}]
        set x [expr {$first + $site * $pitch}]
        set distances [lsort -real [list [expr {$a1 + $x}] [expr {$a2 + $x}] [expr {$b1 - $x}] [expr {$b2 - $x}]]]
        set second [lindex $distances 1]
        if {$second > $worst} {
          set worst $second
          set worst_at [list $x $y]
        }
      }
    }
  }

  # the farthest site's two nearest clusters, measured directly, as a cross-check of the sweep
  lassign $worst_at x y
  set direct [lsort -real -index 0 [lmap centre $centres {
    list [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}] [lindex $centre 2]
  }]]
  if {abs([lindex $direct 1 0] - $worst) > 1.0} {
    verdict FAIL [format "the sweep's farthest site (%.2f, %.2f) um gave %.2f um, measured directly %.2f um" \
      [um $x] [um $y] [um $worst] [um [lindex $direct 1 0]]]
  }
  set limit [expr {$second_reach_factor * $spare_reach}]
  set figure [format "%d sites on %d clusters, the farthest from its second-nearest cluster %.1f um at (%.1f, %.1f) um (spare_%s %.1f um, spare_%s %.1f um), limit %.1f um, for a second %s" \
    $sites $count_centres [um $worst] [um $x] [um $y] [lindex $direct 0 1] [um [lindex $direct 0 0]] \
    [lindex $direct 1 1] [um [lindex $direct 1 0]] $limit [join $single {, }]]
  puts $report $figure
  close $report
  verdict [expr {[um $worst] <= $limit ? "PASS" : "FAIL"}] $figure
}

# the clock tap above a register: up the tree through buffers, inverters and clock gates
proc tap_of {iterm} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[regexp {^clk_tap_(\d+)$} [$driver getName] -> tap]} {
      return $tap
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return none
    }
  }
  return none
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# an arrival is midway between its early and late value, as the port budgets count it
proc arrival_of {inst} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins [$inst getName]/CLK]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    verdict FAIL "no rising clock arrival at [$inst getName]/CLK"
  }
  expr {($early + $late) / 2.0}
}

set spare_registers {}
foreach inst [$block_db getInsts] {
  if {[regexp {^spare_\d\d+_register_\d+$} [$inst getName]]} {
    set tap [tap_of [$inst findITerm CLK]]
    if {$tap eq "none"} {
      verdict FAIL "[$inst getName] hangs on no clock tap"
    }
    lappend spare_registers [list $inst $tap {*}[centre_of $inst] [arrival_of $inst]]
  }
}
set registers {}
foreach inst [$block_db getInsts] {
  if {[regexp {^u_spine\.g_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> slice]
      && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend registers [list $inst $slice {*}[centre_of $inst] [arrival_of $inst]]
  }
}
if {![llength $spare_registers] || ![llength $registers]} {
  verdict FAIL "[llength $spare_registers] spare registers, [llength $registers] registers in the spine slices"
}

# for each slice register: the best spare register within reach, the nearest one, and the
# nearest one on its own slice's tap
set reach [expr {$spare_reach * $dbu}]
set second_reach [expr {$second_reach_factor * $reach}]
set worst_difference -1
set worst_second -1
set unreached {}
set slices {}
set other_tap {}
set farthest_on_tap {}
puts $report "register\tslice\tx_um\ty_um\tarrival_ps\tbest_within_reach\tdistance_um\tdifference_ps\tbest_within_second_reach\tdistance_um\tdifference_ps\tnearest\tnearest_tap\tnearest_distance_um\tnearest_difference_ps\tnearest_on_tap\tdistance_um\tdifference_ps"
foreach register $registers {
  lassign $register inst slice x y arrival
  set best ""
  set best_second ""
  set nearest ""
  set on_tap ""
  foreach spare $spare_registers {
    lassign $spare spare_inst tap spare_x spare_y spare_arrival
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    set difference [expr {abs($spare_arrival - $arrival)}]
    set item [list $spare_inst $tap $distance $difference]
    if {$distance <= $reach && ($best eq "" || $difference < [lindex $best 3])} {
      set best $item
    }
    if {$distance <= $second_reach && ($best_second eq "" || $difference < [lindex $best_second 3])} {
      set best_second $item
    }
    if {$nearest eq "" || $distance < [lindex $nearest 2]} {
      set nearest $item
    }
    if {$tap eq $slice && ($on_tap eq "" || $distance < [lindex $on_tap 2])} {
      set on_tap $item
    }
  }
  dict incr slices $slice
  if {$best eq ""} {
    lappend unreached [$inst getName]
    set best [list NULL - 0 0]
  } elseif {[lindex $best 3] > $worst_difference} {
    set worst_difference [lindex $best 3]
    set worst_register [list [$inst getName] [[lindex $best 0] getName] [um [lindex $best 2]]]
  }
  if {$best_second ne "" && [lindex $best_second 3] > $worst_second} {
    set worst_second [lindex $best_second 3]
  }
  if {[lindex $nearest 1] ne $slice} {
    dict incr other_tap $slice
  }
  if {$on_tap ne ""} {
    set distance [um [lindex $on_tap 2]]
    if {![dict exists $farthest_on_tap $slice] || $distance > [dict get $farthest_on_tap $slice]} {
      dict set farthest_on_tap $slice $distance
    }
  }
  set columns [list [$inst getName] $slice [format %.2f [um $x]] [format %.2f [um $y]] [format %.1f $arrival]]
  if {[lindex $best 0] eq "NULL"} {
    lappend columns - - -
  } else {
    lappend columns [[lindex $best 0] getName] [format %.1f [um [lindex $best 2]]] [format %.1f [lindex $best 3]]
  }
  lappend columns [[lindex $best_second 0] getName] [format %.1f [um [lindex $best_second 2]]] [format %.1f [lindex $best_second 3]]
  lappend columns [[lindex $nearest 0] getName] [lindex $nearest 1] [format %.1f [um [lindex $nearest 2]]] [format %.1f [lindex $nearest 3]]
  if {$on_tap eq ""} {
    lappend columns - - -
  } else {
    lappend columns [[lindex $on_tap 0] getName] [format %.1f [um [lindex $on_tap 2]]] [format %.1f [lindex $on_tap 3]]
  }
  puts $report [join $columns \t]
}

# the tap rule of the first version of the section, for the record: how many registers have a
# spare register of another tap nearest, and how far their own tap's nearest one stands
set notes {}
dict for {slice count} $slices {
  lappend notes [format "slice %s: %d registers, %d with another tap's spare register nearest, own tap's nearest up to %s um" \
    $slice $count [expr {[dict exists $other_tap $slice] ? [dict get $other_tap $slice] : 0}] \
    [expr {[dict exists $farthest_on_tap $slice] ? [format %.1f [dict get $farthest_on_tap $slice]] : "-"}]]
}
puts $report "# [join $notes {; }]"
close $report
foreach note $notes {
  puts $note
}
if {[llength $unreached]} {
  verdict FAIL [format "%d of %d slice registers have no spare register within %.1f um, such as %s" \
    [llength $unreached] [llength $registers] $spare_reach [lindex $unreached 0]]
}
set figure [format "%d slice registers, each with a spare register within %.1f um, the worst best clock difference %.1f ps (%s to %s, %.1f um), limit %.1f ps; within %.1f um at most %.1f ps" \
  [llength $registers] $spare_reach $worst_difference {*}$worst_register $clock_difference_limit [um $second_reach] $worst_second]
verdict [expr {$worst_difference <= $clock_difference_limit ? "PASS" : "FAIL"}] $figure
