set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set with_parasitics [expr {$::env(FLAT_PARASITICS) eq "spef"}]
set report_file $::env(FLAT_REPORT)
set engine_sdc $::env(FLAT_ENGINE_SDC)
set table_file $::env(FLAT_TABLE)
set corners {SS FF}
set engines {u_engine_0 u_engine_1 u_engine_2 u_engine_3 u_engine_4 u_engine_5}

proc verdict {result figure} {
  global mode
  set handle [open $::env(FLAT_VERDICT) w]
  puts $handle "$result $mode: $figure"
  close $handle
  puts "$result $mode: $figure"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

# every input first, so that a missing one fails before any work
set missing {}
foreach path [list $top_netlist $engine_netlist constraints/pdec_top_$mode.sdc $engine_sdc] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
set spef_files {}
if {$with_parasitics} {
  foreach corner $corners {
    foreach level {TOP ENGINE} {
      set path $::env(FLAT_${level}_SPEF_$corner)
      dict set spef_files $corner $level $path
      if {![file exists $path]} {
        lappend missing $path
      }
    }
  }
}
if {[llength $missing]} {
  verdict FAIL "cannot run: missing [join [lsort -unique $missing] {, }]"
}

source flow/libraries.tcl
set_thread_count $::env(THREADS)
foreach lef [concat $lef_files [glob -nocomplain $platform/lef/asap7sc7p5t_28_SL_1x_*.lef]] {
  read_lef $lef
}

# one scene per corner, with the kit's libraries of every threshold voltage
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${corner}_nldm_2*.lib*] {
      read_liberty -corner $corner $lib
    }
  }
}
read_verilog $engine_netlist
read_verilog $top_netlist
link_design -hier pdec_top

if {$with_parasitics} {
  foreach corner $corners {
    read_spef -corner $corner [dict get $spef_files $corner TOP]
    foreach engine $engines {
      read_spef -corner $corner -path $engine [dict get $spef_files $corner ENGINE]
    }
  }
}

# with parasitics the clock is propagated, and the top's port budgets count from the mean arrival at
# the registers, which the constraints find only once they are told that the tree stands; the flat
# mean takes in the engines' registers too
if {$with_parasitics} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
read_sdc constraints/pdec_top_$mode.sdc

# the engine's own constraints that still mean something inside the flat design: derates of its
# cells and case analysis on its pins; its clock, drivers, loads and port budgets belong to the
# boundary that the flat run removes
set source [open $engine_sdc]
foreach line [split [read $source] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set command [lindex [split $line] 0]
  if {$command in {create_clock set_clock_uncertainty set_driving_cell set_load set_input_delay set_output_delay source set}} continue
  if {$command eq "set_timing_derate"} {
    if {[string match *get_lib_cells* $line]} {
      eval $line
    }
    continue
  }
  if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]$} $line -> value port]} {
    foreach engine $engines {
      set_case_analysis $value [get_pins $engine/$port]
    }
    continue
  }
  close $source
  verdict FAIL "cannot run: the flat run has no place for the engine constraint '$line'"
}
close $source

if {$with_parasitics} {
  set_propagated_clock [all_clocks]
}

# the engine's port budgets as its constraint set gives them: the file runs in an interpreter of its
# own that records the clock, the uncertainties and the port delays, and refuses any command that it
# does not know, so that a budget given some other way cannot pass unread
set reader [interp create]
$reader eval {
  set budgets {}
  set period ""
  set uncertainty {}
  # a bus index such as scan_in[*] reads as a command, which the timer's own reader gives back as text
  proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^(\*|\d+)$} [lindex $args 0]]} {
      return "\[[lindex $args 0]\]"
    }
    error "no place for the command '[lindex $args 0]'"
  }
  proc get_ports {patterns} {
    return $patterns
  }
  proc get_clocks {name} {
    return $name
  }
  proc get_lib_cells {patterns} {
    return $patterns
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
  foreach command {source set_driving_cell set_timing_derate set_case_analysis set_load} {
    proc $command {args} {}
  }
  proc create_clock {args} {
    set ::period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  }
  proc set_clock_uncertainty {side value clock} {
    dict set ::uncertainty [string range $side 1 end] $value
  }
  proc port_delay {kind words} {
    set sides {max min}
    set values {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -clock - -reference_pin {
          incr index
        }
        -max - -min {
          set sides [string range $word 1 end]
        }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            error "no place for the option $word"
          }
          lappend values $word
        }
      }
    }
    if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
      error "unread port delay: $words"
    }
    foreach side $sides {
      lappend ::budgets [list $kind $side [lindex $values 0] [lindex $values 1]]
    }
  }
  proc set_input_delay {args} {
    port_delay input $args
  }
  proc set_output_delay {args} {
    port_delay output $args
  }
}
set handle [open $engine_sdc]
set engine_constraints [read $handle]
close $handle
if {[catch {$reader eval $engine_constraints} message]} {
  verdict FAIL "cannot run: $engine_sdc: $message"
}
set budgets [$reader eval {set budgets}]
set period [$reader eval {set period}]
set uncertainty [$reader eval {set uncertainty}]
interp delete $reader
if {$period eq "" || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
  verdict FAIL "cannot run: $engine_sdc gives no clock period or uncertainty"
}

# budget of one port and side, the last delay that names it winning as in the constraints
proc port_budget {port kind side} {
  global budgets
  set found ""
  foreach entry $budgets {
    lassign $entry entry_kind entry_side value patterns
    if {$entry_kind ne $kind || $entry_side ne $side} continue
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set found $value
      }
    }
  }
  return $found
}

# mean clock arrival at each instance's registers at each corner, midway between early and late as
# the budgets count it, with macros and clock gates left out
if {[info procs ::clock_arrival::sinks] eq ""} {
  verdict FAIL "cannot run: the budget helper gives no register latencies"
}
set mean_arrival {}
dict for {corner pins} [::clock_arrival::sinks clk] {
  set sums {}
  dict for {pin latency} $pins {
    if {![regexp {^(u_engine_\d+)/} [get_full_name $pin] -> engine]} continue
    dict incr counts $corner,$engine
    dict set sums $engine [expr {[dict exists $sums $engine] ? [dict get $sums $engine] + $latency : $latency}]
  }
  dict for {engine sum} $sums {
    dict set mean_arrival $corner $engine [expr {$sum / [dict get $counts $corner,$engine]}]
  }
}
foreach corner $corners {
  foreach engine $engines {
    if {![dict exists $mean_arrival $corner $engine]} {
      verdict FAIL "cannot run: no register latency of $engine at $corner"
    }
  }
}

# arrival or required times at a leaf pin: rise and fall, each early and late
proc pin_times {command corner pin} {
  with_output_to_variable text [list $command -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  foreach value [list $rise_early $rise_late $fall_early $fall_late] {
    if {![string is double -strict $value]} {
      return ""
    }
  }
  list [expr {min($rise_early, $fall_early)}] [expr {max($rise_early, $fall_early)}] \
    [expr {min($rise_late, $fall_late)}] [expr {max($rise_late, $fall_late)}]
}

# the engine's own cell at a port: the load of an input, the driver of an output
proc port_cells {engine port direction} {
  set net [get_nets -quiet $engine/$port]
  if {$net eq ""} {
    return ""
  }
  set cells {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin is_hierarchical]} continue
    if {[get_property $pin direction] eq ($direction eq "input" ? "input" : "output")} {
      lappend cells $pin
    }
  }
  return $cells
}

# budget slack of one port: the time used outside the engine, counted from the instance's mean
# arrival, against the budget; inputs by their arrival at the engine's first cell, outputs by the
# required time at the engine's last; beside it the margin that the budget leaves inside
proc port_slacks {engine port direction corner} {
  global mean_arrival period uncertainty
  set mean [dict get $mean_arrival $corner $engine]
  set late_budget [port_budget $port $direction max]
  set early_budget [port_budget $port $direction min]
  if {$late_budget eq "" || $early_budget eq ""} {
    error "no budget for $port in the engine constraint set"
  }
  set result ""
  foreach pin [port_cells $engine $port $direction] {
    set arrival [pin_times report_arrival $corner $pin]
    set required [pin_times report_required $corner $pin]
    if {$arrival eq "" || $required eq ""} continue
    lassign $arrival arrival_early - - arrival_late
    lassign $required - required_early required_late -
    if {$direction eq "input"} {
      set late_use [expr {$arrival_late - $mean}]
      set early_use [expr {$arrival_early - $mean}]
      set late_inside [expr {$required_late - $mean - $late_budget}]
      set early_inside [expr {$mean + $early_budget - $required_early}]
    } else {
      set late_use [expr {$period + $mean - [dict get $uncertainty setup] - $required_late}]
      set early_use [expr {$mean + [dict get $uncertainty hold] - $required_early}]
      set late_inside [expr {$period + $mean - [dict get $uncertainty setup] - $late_budget - $arrival_late}]
      set early_inside [expr {$arrival_early - $mean - [dict get $uncertainty hold] + $early_budget}]
    }
    set slacks [list [expr {$late_budget - $late_use}] [expr {$early_use - $early_budget}] $late_inside $early_inside $late_use $early_use]
    if {$result eq ""} {
      set result $slacks
    } else {
      set result [lmap old $result new $slacks position {0 1 2 3 4 5} {
        expr {$position < 4 ? min($old, $new) : ($position == 4 ? max($old, $new) : min($old, $new))}
      }]
    }
  }
  return $result
}

# worst slack through each port group of each instance, setup and hold at both corners
set groups {
  candidate_input {cin_valid cin_cfg cin_error cin_ctx[*] cin_llr[*] cin_frozen[*] cin_tag[*] cin_last}
  credit_return {cin_credit cin_credit_ctx[*]}
  result_output {res_valid res_data[*] res_last}
  result_credit {res_credit}
  reset {rst_n}
  scan_input {scan_in[*]}
  scan_output {scan_out[*]}
}

# one path comes back for each path group, so the worst is the least of them
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc worst_through {pins side corner} {
  set path [worst_path [find_timing_paths -through $pins -path_delay $side -corner $corner -group_path_count 1]]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

set report [open $report_file w]
set table [open $table_file w]
set columns {mode corner instance group setup_ps hold_ps budget_late_ps budget_early_ps inside_late_ps inside_early_ps outside_late_ps outside_early_ps}
puts $table [join $columns \t]
set row_format "%-5s %-3s %-11s %-16s %9s %9s %9s %9s %9s %9s %9s %9s"
puts $report [format $row_format mode cor instance group setup hold budget_l budget_e inside_l inside_e used_l used_e]
set worst_setup 1e9
set worst_hold 1e9
set worst_budget_late 1e9
set worst_budget_early 1e9
set worst_place ""
set instance_worst {}
set instance_budget {}
# port groups without a path and ports without a budget slack: each is a part that the check
# cannot time, such as an engine pin that lost its connection, and fails it by name
set untimed {}
proc figure {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}
foreach corner $corners {
  foreach engine $engines {
    foreach {group ports} $groups {
      set pins [get_pins [lmap port $ports {string cat $engine/ $port}]]
      set setup [worst_through $pins max $corner]
      set hold [worst_through $pins min $corner]
      foreach {slack kind} [list $setup setup $hold hold] {
        if {$slack eq ""} {
          lappend untimed "$corner $engine $group: no $kind path"
        }
      }

      # budget slacks: the least over the group's ports, and the most outside use
      set budget {}
      foreach pin $pins {
        set port [get_property $pin lib_pin_name]
        if {[catch {port_slacks $engine $port [get_property $pin direction] $corner} slacks]} {
          close $report
          verdict FAIL "cannot run: $slacks"
        }
        if {$slacks eq ""} {
          lappend untimed "$corner $engine/$port: no budget slack"
          continue
        }
        if {$budget eq ""} {
          set budget $slacks
        } else {
          set budget [lmap old $budget new $slacks position {0 1 2 3 4 5} {
            expr {$position < 4 ? min($old, $new) : ($position == 4 ? max($old, $new) : min($old, $new))}
          }]
        }
      }
      if {$budget eq ""} {
        set budget {"" "" "" "" "" ""}
      }
      lassign $budget budget_late budget_early inside_late inside_early outside_late outside_early
      puts $report [format $row_format $mode $corner $engine $group [figure $setup] [figure $hold] \
        [figure $budget_late] [figure $budget_early] [figure $inside_late] [figure $inside_early] \
        [figure $outside_late] [figure $outside_early]]
      puts $table [join [concat [list $mode $corner $engine $group] [lmap value [concat [list $setup $hold] $budget] {figure $value}]] \t]

      foreach {slack kind} [list $setup setup $hold hold $budget_late "budget late" $budget_early "budget early"] {
        if {$slack eq ""} continue
        set worst_dict [expr {[string match budget* $kind] ? "instance_budget" : "instance_worst"}]
        if {![dict exists [set $worst_dict] $engine] || $slack < [dict get [set $worst_dict] $engine]} {
          dict set $worst_dict $engine $slack
        }
        switch -- $kind {
          setup { set worst_setup [expr {min($worst_setup, $slack)}] }
          hold { set worst_hold [expr {min($worst_hold, $slack)}] }
          "budget late" { set worst_budget_late [expr {min($worst_budget_late, $slack)}] }
          "budget early" { set worst_budget_early [expr {min($worst_budget_early, $slack)}] }
        }
        if {$slack < 0} {
          lappend worst_place "$corner $engine $group $kind [format %.1f $slack] ps"
        }
      }
    }
  }
}
close $table

# whole design: paths inside it are judged; paths from or to the top's ports only reported, because
# the flat mean arrival takes in the engines' registers, so the top's port budgets count from a later
# edge than in the top's own sign-off, which judges them
group_path -name top_inputs -from [all_inputs]
group_path -name top_outputs -to [all_outputs]
proc is_port {point} {
  expr {[llength [get_ports -quiet [get_full_name $point]]] > 0}
}
foreach corner $corners {
  foreach {side kind} {max setup min hold} {
    set inner ""
    set outer ""
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set at_port [expr {[is_port [get_property $path startpoint]] || [is_port [get_property $path endpoint]]}]
      if {$at_port} {
        if {$outer eq "" || [get_property $path slack] < [get_property $outer slack]} {
          set outer $path
        }
      } elseif {$inner eq "" || [get_property $path slack] < [get_property $inner slack]} {
        set inner $path
      }
    }
    foreach {path label} [list $inner "design worst" $outer "top ports"] {
      set slack [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
      set endpoint [expr {$path eq "" ? "" : [get_full_name [get_property $path endpoint]]}]
      puts $report [format "%-4s %-3s %-12s %-5s %10s  %s" $mode $corner $label $kind $slack $endpoint]
    }
    if {$inner eq ""} {
      close $report
      verdict FAIL "cannot run: no $kind path inside the design at $corner"
    }
    if {[get_property $inner slack] < 0} {
      lappend worst_place "$corner design $kind [format %.1f [get_property $inner slack]] ps at [get_full_name [get_property $inner endpoint]]"
    }
  }
}
puts $report "top ports: reported only; their budgets count from the flat mean arrival, and the top's sign-off judges them"
puts $report "instance worst path slack at a port: [join [lmap {engine slack} $instance_worst {format {%s %.1f} $engine $slack}] {, }]"
puts $report "instance worst budget slack: [join [lmap {engine slack} $instance_budget {format {%s %.1f} $engine $slack}] {, }]"
puts $report "budget slack: the engine constraint set's budget less the time used outside the engine, counted from the instance's mean clock arrival; inputs at the engine's first cell, outputs at its last, so the engine's own wire to that cell counts as outside use"
foreach item $untimed {
  puts $report "cannot be timed: $item"
}
close $report

set basis [expr {$with_parasitics ? "with SPEF" : "no parasitics, ideal clock"}]
set figure [format "port path slack setup %.1f ps, hold %.1f ps, budget slack late %.1f ps, early %.1f ps, 6 instances at SS and FF, %s" \
  $worst_setup $worst_hold $worst_budget_late $worst_budget_early $basis]
if {[llength $untimed]} {
  verdict FAIL "$figure; [llength $untimed] parts cannot be timed: [join [lrange $untimed 0 4] {, }][expr {[llength $untimed] > 5 ? ", ..." : ""}]"
}
if {[llength $worst_place]} {
  verdict FAIL "$figure; [llength $worst_place] negative, such as [lindex $worst_place 0]"
}
verdict PASS $figure
