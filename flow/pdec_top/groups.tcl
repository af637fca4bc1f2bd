# synthesis names only the registers after their module, so a region's prefixes catch its flip-flops
# alone; its logic joins the region that holds most of a cell's neighbours, until no cell changes, and
# a buffer or inverter the region that holds all its loads when none of them is a repeater, so that
# only the last repeater of a string joins: a string that joined whole, loads first, was drawn into
# its loads' region and piled at its edge, 480 um from its driver (spine slice 3's result register)
# a buffer of the clock tree above its leaves stays where the tree builder put it: drawn into a region,
# such a buffer moves to the region's edge, 400 um from its driver in one case; leaves, whose loads are
# registers alone, join their registers' region like other repeaters
proc clock_tree_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      if {![regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc join_groups {} {
  set block_db [ord::get_db_block]
  set joined 0
  for {set pass 0} {$pass < 30} {incr pass} {
    set changed 0
    foreach inst [$block_db getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      if {[clock_tree_buffer $inst]} continue
      set repeater [regexp {^(BUF|INV|HB)} [$master getName]]
      set votes {}
      set neighbours 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {$repeater && ![$iterm isOutputSignal]} continue
        set others [$net getITerms]
        if {[llength $others] > 64} continue
        foreach other $others {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {$repeater && [regexp {^(BUF|INV|HB)} [[$neighbour getMaster] getName]]} {
            set votes {}
            break
          }
          incr neighbours
          set group [$neighbour getGroup]
          if {$group ne "NULL"} {
            dict incr votes [$group getName]
          }
        }
      }
      dict for {name count} $votes {
        if {$repeater ? $count == $neighbours : 2 * $count > $neighbours} {
          [$block_db findGroup $name] addInst $inst
          incr changed
          break
        }
      }
    }
    incr joined $changed
    if {!$changed} break
  }
  puts "regions: $joined cells joined by their connections"
}
