# scan chains by location: the scan flip-flops in the order of a Hilbert curve, cut into chains of equal
# length; the die is covered by squares side by side along its long edge, each with its own curve from
# its lower left to its lower right corner, so that neighbours on the curve stand near each other
set block_db [ord::get_db_block]

proc curve_order {insts} {
  set die [[ord::get_db_block] getDieArea]
  set side [expr {min([$die dx], [$die dy])}]
  set size 1024
  set step [expr {$side / double($size) + 1}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [expr {$x - [$die xMin]}]
    set y [expr {$y - [$die yMin]}]
    if {[$die dx] >= [$die dy]} {
      set square [expr {$x / $side}]
      set x [expr {int(($x - $square * $side) / $step)}]
      set y [expr {int($y / $step)}]
    } else {
      set square [expr {$y / $side}]
      lassign [list [expr {int(($y - $square * $side) / $step)}] [expr {int($x / $step)}]] x y
    }
    set index [expr {$square * $size * $size}]
    for {set half [expr {$size / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
      set right [expr {($x & $half) > 0}]
      set up [expr {($y & $half) > 0}]
      incr index [expr {$half * $half * ((3 * $right) ^ $up)}]
      if {!$up} {
        if {$right} {
          set x [expr {$size - 1 - $x}]
          set y [expr {$size - 1 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    lappend keyed [list $index [$inst getName] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $item 2 }
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# a cell next to an instance, placed at its location for the legaliser
proc add_cell {master_name name near} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  lassign [$near getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# a level may end chain k on a flip-flop of its own (scan_last_flop), which then joins no curve
set last_flops {}
if {[info procs scan_last_flop] ne ""} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set last_flops $chain [scan_last_flop $chain]
  }
}
# and may start each chain on a flip-flop of its own (scan_first_flops, one a chain, chosen among
# the rest)
set flops {}
foreach inst [$block_db getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni [dict values $last_flops]} {
    lappend flops $inst
  }
}
set first_flops {}
if {[info procs scan_first_flops] ne ""} {
  set first_flops [scan_first_flops $flops]
  if {[llength $first_flops] != $scan_chains} {
    error "scan: [llength $first_flops] first flip-flops for $scan_chains chains"
  }
  set flops [lmap inst $flops {expr {$inst in $first_flops ? [continue] : $inst}}]
}
# the members of each chain: a level may order them itself (scan_chain_members); else the curve is cut
# into equal pieces
if {[info procs scan_chain_members] ne ""} {
  set chain_members [scan_chain_members $flops $scan_chains]
} else {
  set order [curve_order $flops]
  set length [expr {[llength $order] / $scan_chains}]
  set longer [expr {[llength $order] % $scan_chains}]
  set chain_members {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $length + min($chain, $longer)}]
    lappend chain_members [lrange $order $first [expr {$first + $length + ($chain < $longer) - 1}]]
  }
}

set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tinverted"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chain_members $chain]
  if {![llength $members]} {
    error "scan chain $chain has no flip-flop"
  }

  # the end nearer the chain's exit comes last, or where a level names an entry (scan_entry), the end
  # nearer the entry comes first
  lassign [[lindex $members 0] getLocation] first_x first_y
  lassign [[lindex $members end] getLocation] last_x last_y
  if {[info procs scan_entry] ne ""} {
    lassign [scan_entry $chain] entry_x entry_y
    if {abs($first_x - $entry_x) + abs($first_y - $entry_y) > abs($last_x - $entry_x) + abs($last_y - $entry_y)} {
      set members [lreverse $members]
    }
  } else {
    lassign [scan_exit $chain] exit_x exit_y
    if {abs($first_x - $exit_x) + abs($first_y - $exit_y) < abs($last_x - $exit_x) + abs($last_y - $exit_y)} {
      set members [lreverse $members]
    }
  }

  # chain head
  if {[llength $first_flops]} {
    set members [linsert $members 0 [lindex $first_flops $chain]]
  }
  set head_net [scan_head_net $chain]
  set previous $head_net
  set position 0
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [new_net "scan_${chain}_$position"]
      [$flop findITerm QN] connect $output
    }
    puts $chain_file "$chain\t$position\t[$flop getName]\t[expr {$position % 2}]"
    set previous $output
    incr position
  }

  # each flip-flop inverts, so an odd chain ends in an inverter and an even one in a buffer
  set last [lindex $members end]
  set tail_net [scan_tail_net $chain]
  if {[llength $members] % 2} {
    set tail [add_cell INVx4_ASAP7_75t_R "scan_tail_$chain" $last]
  } else {
    set tail [add_cell BUFx4_ASAP7_75t_R "scan_tail_$chain" $last]
  }
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $tail_net

  # the level's own last flip-flop takes the chain's value upright from the tail cell
  if {[dict exists $last_flops $chain]} {
    set flop [dict get $last_flops $chain]
    if {[$tail_net getName] ne [[[$flop findITerm SI] getNet] getName]} {
      error "scan chain $chain: the tail does not reach [$flop getName]"
    }
    puts $chain_file "$chain\t$position\t[$flop getName]\t0"
  }
}
close $chain_file
puts "scan stitch: $scan_chains chains of [join [lmap members $chain_members {llength $members}] {, }] flip-flops"

# scan enable tree: groups of nearby loads under one buffer, level by level up to the port
set scan_enable_net [[$block_db findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set by_inst {}
  foreach iterm $loads {
    dict lappend by_inst [$iterm getInst] $iterm
  }
  set ordered [curve_order [dict keys $by_inst]]
  set next {}
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
    set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
    set name "scan_enable_${level}_[expr {$first / $scan_enable_fanout}]"
    set buffer [add_cell $scan_enable_buffer ${name}_buffer [lindex $group [expr {[llength $group] / 2}]]]
    set net [new_net $name]
    [$buffer findITerm Y] connect $net
    foreach inst $group {
      foreach iterm [dict get $by_inst $inst] {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $scan_enable_net
    lappend next [$buffer findITerm A]
  }
  set loads $next
  incr level
}
puts "scan enable: $level levels of buffers"
