source $::env(FLOW_HOOKS)/route.tcl
source $::env(FLOW_HOOKS)/eco.tcl
set corners {SS FF}
set modes {func shift}
set ::clock_tree_built 1
set eco_dir $::env(ECO_OUT)
file mkdir $eco_dir

# the routed layout of the release
set stage eco
set load_from $::env(ECO_START)
source flow/load.tcl
foreach hook $level_hooks {
  source $hook
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block_db [ord::get_db_block]

# where every cell stands before the edits
set before {}
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# netlist names carry brackets bare, the database may escape them
proc find_object {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

proc net_named {name} {
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $name] && ![string match hand_net_* $name]} {
      error "edit list: no net $name in the layout"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# a spare cell is dont_touch, which also bars its pins from being rewired, so it is lifted for the
# edit alone; a tie net that the edit leaves without loads goes with its tie cell kept
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit list: [$inst getName] has no pin $pin"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
}

eco_open

# the edits, in the order of the list
set added {}
set removed {}
set rewired {}
set file [open $::env(ECO_EDITS)]
while {[gets $file line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    add {
      lassign $words - name master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "edit list: no master $master_name"
      }
      set inst [odb::dbInst_create $block_db $master $name]
      foreach connection [lrange $words 3 end] {
        lassign [split $connection =] pin net_name
        connect_pin $inst $pin [net_named $net_name]
      }
      lappend added $inst
    }
    connect {
      lassign $words - name pin net_name
      set inst [find_object Inst $name]
      if {$inst eq "NULL"} {
        error "edit list: no cell $name"
      }
      connect_pin $inst $pin [net_named $net_name]
      lappend rewired $name
    }
    remove {
      lassign $words - name master_name
      set inst [find_object Inst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        error "edit list: no $master_name named $name"
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set nets [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      foreach net_name [dict keys $nets] {
        set net [$block_db findNet $net_name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      lappend removed $name
    }
    default {
      error "edit list: cannot read '$line'"
    }
  }
}
close $file
global_connect

# a new cell starts at the middle of the cells that it shares nets with, the new ones placed first
# where they share nets only with other new cells
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set waiting $added
while {[llength $waiting]} {
  set next {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst]
    if {![llength $centre]} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $next] == [llength $waiting]} {
    error "edit list: [llength $next] new cells share no net with a placed cell"
  }
  set waiting $next
}

# the new cells take legal sites and the changed nets their routes; every start cell but the fill is
# fixed meanwhile, so that only fill gives way to them; an edit list that adds no cell (spare cells
# rewired in metal) moves and sizes nothing
set fixed {}
foreach inst [$block_db getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set summary [eco_route $platform/rcx_patterns.rules]
puts "eco: [llength $added] cells added, [llength $removed] removed; placed and routed: $summary"

# new cells are sized where they miss setup; the start cells are kept as they are
if {[llength $added]} {
  set start_cells [lmap inst $fixed { $inst isDoNotTouch ? [continue] : [$inst getName] }]
  set_dont_touch [get_cells $start_cells]
  eco_open
  repair_timing -setup -setup_margin $routed_setup_margin
  set summary [eco_route $platform/rcx_patterns.rules]
  puts "eco: after sizing: $summary"
  unset_dont_touch [get_cells $start_cells]
}
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# the cells that the ECO added, for the record and the picture
set file [open $eco_dir/eco_cells.txt w]
foreach inst [$block_db getInsts] {
  if {[dict exists $before [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  puts $file "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $removed {
  puts $file "removed $name"
}
foreach name [lsort -unique $rewired] {
  puts $file "rewired $name"
}
close $file

filler_placement $fill_cells
global_connect
check_placement
set faults [wiring_faults]
set markers [router_markers $eco_dir/eco_drc.rpt]
puts "eco: $faults wiring faults, $markers router markers"
if {$faults > 0 || $markers > 0} {
  error "the changed layout has $faults wiring faults and $markers router markers, see $eco_dir/eco_drc.rpt"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
write_spef $eco_dir/6_final.spef
set parasitics extracted
source flow/design_checks.tcl
source flow/report_timing.tcl
source flow/clock_report.tcl
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
