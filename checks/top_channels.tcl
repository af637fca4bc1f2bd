set limit 12.0
set database $::env(CHANNEL_DB)
set floorplan_log $::env(CHANNEL_FLOORPLAN_LOG)

proc verdict {result figure} {
  puts "CHECK top_channels $result $figure"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

if {![file exists $database]} {
  verdict FAIL "cannot run: $database is missing"
}
read_db $database
set block_db [ord::get_db_block]
set dbu [expr {double([$block_db getDbUnitsPerMicron])}]

# engines by row, west to east
set rows {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "pdec_engine"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
}
if {[dict size $rows] != 2} {
  verdict FAIL "cannot run: engines stand in [dict size $rows] rows, not two"
}

# channels inside a row, which the floorplan check judges
set widest 0.0
set widest_pair ""
dict for {y members} $rows {
  set members [lsort -integer -index 0 $members]
  for {set index 1} {$index < [llength $members]} {incr index} {
    set left [lindex $members [expr {$index - 1}]]
    set right [lindex $members $index]
    set gap [expr {([lindex $right 0] - [lindex $left 1]) / $dbu}]
    if {$gap > $widest} {
      set widest $gap
      set widest_pair "[lindex $left 4] and [lindex $right 4]"
    }
  }
}

# between the rows, over the stretch that both rows cover
lassign [lsort -integer [dict keys $rows]] lower_y upper_y
set lower [dict get $rows $lower_y]
set upper [dict get $rows $upper_y]
set gap_bottom [tcl::mathfunc::max {*}[lmap item $lower {lindex $item 3}]]
set gap_top [tcl::mathfunc::min {*}[lmap item $upper {lindex $item 2}]]
set gap_left [expr {max([tcl::mathfunc::min {*}[lmap item $lower {lindex $item 0}]], [tcl::mathfunc::min {*}[lmap item $upper {lindex $item 0}]])}]
set gap_right [expr {min([tcl::mathfunc::max {*}[lmap item $lower {lindex $item 1}]], [tcl::mathfunc::max {*}[lmap item $upper {lindex $item 1}]])}]
set between [expr {($gap_top - $gap_bottom) / $dbu}]

# a gap that holds the top's own logic is the spine, a placement area and not a channel
set logic_cells 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  if {$x >= $gap_left && $x < $gap_right && $y >= $gap_bottom && $y < $gap_top} {
    incr logic_cells
  }
}

# the floorplan check's verdict on the channels inside the rows
if {![file exists $floorplan_log]} {
  verdict FAIL "cannot run: no floorplan check log $floorplan_log"
}
set handle [open $floorplan_log]
set lines [split [read $handle] "\n"]
close $handle
if {![llength [lsearch -all -regexp $lines {^floorplan check of pdec_top: }]]} {
  verdict FAIL "cannot run: the floorplan check of pdec_top did not finish"
}
set row_faults [lsearch -all -inline -regexp $lines {^FAIL engines: u_engine_\d+ and u_engine_\d+ stand}]

set figure [format "widest channel in a row %.2f um (%s); between the rows %.2f um" $widest $widest_pair $between]
if {[llength $row_faults]} {
  verdict FAIL "$figure; floorplan check: [string range [lindex $row_faults 0] 5 end]"
}
if {$logic_cells > 0} {
  set figure "$figure, the spine with $logic_cells cells of the top's logic"
} elseif {$between > $limit} {
  verdict FAIL "$figure, an empty channel over $limit um"
}
verdict PASS $figure
