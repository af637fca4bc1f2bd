set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set out_file $::env(SDC_OUT)
set pick_file $::env(SDC_PICK)
source flow/handoff_liberty.tcl
source flow/$level/setup.tcl

# the level's final netlist and parasitics at one corner
read_corner_liberty $corner [file rootname $out_file]
foreach lib $extra_libs {
  read_liberty [string map [list CORNER $corner] $lib]
}
read_verilog $build_dir/6_final.v
link_design $block
read_spef $build_dir/spef/$corner.spef

# the clock pin of the rising-edge register nearest the mean clock arrival, each arrival taken midway
# between early and late. Memories, macros and clock gates are no sinks of the tree and are left out.
proc nearest_mean_register {clock} {
  set_propagated_clock [all_clocks]
  set falling [all_registers -fall_clock $clock -clock_pins]
  if {[llength $falling]} {
    error "[get_full_name [lindex $falling 0]] is clocked on the falling edge of $clock, for which no reference pin is picked"
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} continue
    lappend arrivals [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
  }
  if {![llength $arrivals]} {
    error "$clock reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set ranked [lmap item [lsort -index 0 $arrivals] {list {*}$item [expr {abs([lindex $item 1] - $mean)}]}]
  lassign [lindex [lsort -real -index 2 $ranked] 0] name arrival
  return [list $name $arrival $mean [llength $arrivals]]
}

# the budget helper's words written out. The helper's source line goes, each call becomes a comment,
# and its words stand in every command that expands it. Every command is applied at global level, as
# a timer reads an SDC, so that a call sees the constraints above it, and the script's own variables
# stay in this proc, out of the way of the constraint set's.
proc resolve_constraints {path level mode corner} {
  set source [open $path]
  set commands {}
  set command ""
  foreach line [split [string trimright [read $source] \n] \n] {
    append command $line
    if {[string index $line end] eq "\\" || ![info complete $command]} {
      append command \n
      continue
    }
    lappend commands $command
    set command ""
  }
  close $source
  if {$command ne ""} {
    error "$path ends inside a command"
  }

  set helper /opt/signoff/sdc.tcl
  set words {}
  set written {}
  set picks {}
  foreach command $commands {
    set text [string trim $command]
    if {$text eq "" || [string index $text 0] eq "#"} {
      lappend written $command
      continue
    }
    if {[regexp {^source\s+(\S+)$} $text -> sourced] && $sourced eq $helper} {
      continue
    }
    if {[regexp {^source\M} $text]} {
      error "$path: '$text' sources a file that the hand-off does not carry"
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
      lassign [nearest_mean_register $clock] pin arrival mean count
      dict set words $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
      lappend picks [list $level $mode $corner $clock $pin [format %.3f $arrival] [format %.3f $mean] $count]
      lappend written "# the budgets count from the clock pin of the register nearest the mean arrival of $clock"
      continue
    }
    dict for {name expansion} $words {
      set command [string map [list "{*}\$$name" $expansion] $command]
    }
    set unresolved [regexp -inline -all {at_mean_arrival|mean_clock_arrival|\{\*\}\$\w+} $command]
    dict for {name expansion} $words {
      if {[regexp "\\\$$name\\M" $command]} {
        lappend unresolved \$$name
      }
    }
    if {[llength $unresolved]} {
      error "$path: cannot resolve [join [lsort -unique $unresolved] {, }] in '$text'"
    }
    uplevel #0 $command
    lappend written $command
  }
  return [list $written $picks]
}
lassign [resolve_constraints [dict get $sdc_files $mode] $level $mode $corner] written picks

# each reference pin names exactly one pin of the netlist
foreach pick $picks {
  set pin [lindex $pick 4]
  if {[llength [get_pins -quiet $pin]] != 1} {
    error "reference pin $pin does not name one pin"
  }
}

set sink [open $out_file.part w]
puts $sink [join $written \n]
close $sink
set sink [open $pick_file w]
foreach pick $picks {
  puts $sink [join $pick \t]
}
close $sink
file rename -force $out_file.part $out_file
