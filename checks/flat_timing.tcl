set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set with_parasitics [expr {$::env(FLAT_PARASITICS) eq "spef"}]
set report_file $::env(FLAT_REPORT)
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
foreach path [list $top_netlist $engine_netlist constraints/pdec_top_$mode.sdc constraints/pdec_engine_$mode.sdc] {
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
set source [open constraints/pdec_engine_$mode.sdc]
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

# worst slack through each port group of each instance, setup and hold at both corners
set groups {
  candidate_input {cin_valid cin_cfg cin_error cin_ctx[*] cin_llr[*] cin_frozen[*] cin_tag[*] cin_last}
  credit_return {cin_credit cin_credit_ctx[*]}
  result_output {res_valid res_data[*] res_last}
  result_credit {res_credit}
  reset {rst_n}
  scan {scan_in[*] scan_out[*]}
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
puts $report [format "%-4s %-3s %-11s %-16s %10s %10s" mode cor instance group setup_ps hold_ps]
set worst_setup 1e9
set worst_hold 1e9
set worst_place ""
set instance_worst {}
foreach corner $corners {
  foreach engine $engines {
    foreach {group ports} $groups {
      set pins [get_pins [lmap port $ports {string cat $engine/ $port}]]
      set setup [worst_through $pins max $corner]
      set hold [worst_through $pins min $corner]
      puts $report [format "%-4s %-3s %-11s %-16s %10s %10s" $mode $corner $engine $group \
        [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
      foreach {slack kind} [list $setup setup $hold hold] {
        if {$slack eq ""} continue
        if {![dict exists $instance_worst $engine] || $slack < [dict get $instance_worst $engine]} {
          dict set instance_worst $engine $slack
        }
        if {$kind eq "setup" && $slack < $worst_setup} {
          set worst_setup $slack
        }
        if {$kind eq "hold" && $slack < $worst_hold} {
          set worst_hold $slack
        }
        if {$slack < 0} {
          lappend worst_place "$corner $engine $group $kind [format %.1f $slack] ps"
        }
      }
    }
  }
}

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
puts $report "instance worst port slack: [join [lmap {engine slack} $instance_worst {format {%s %.1f} $engine $slack}] {, }]"
close $report

set basis [expr {$with_parasitics ? "with SPEF" : "no parasitics, ideal clock"}]
set figure [format "port slack setup %.1f ps, hold %.1f ps, 6 instances at SS and FF, %s" $worst_setup $worst_hold $basis]
if {[llength $worst_place]} {
  verdict FAIL "$figure; [llength $worst_place] negative, such as [lindex $worst_place 0]"
}
verdict PASS $figure
