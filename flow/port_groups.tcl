source flow/libraries.tcl
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set_thread_count $::env(THREADS)
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db build/pdec_engine/6_final.odb
read_spef build/pdec_engine/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/pdec_engine_$mode.sdc
set_propagated_clock [all_clocks]

# the engine's own slack through each port group against its budgets, the side of the rebudget
# that the engine's port registers hold
set groups {
  candidate_input {cin_valid cin_cfg cin_error cin_ctx[*] cin_llr[*] cin_frozen[*] cin_tag[*] cin_last}
  credit_return {cin_credit cin_credit_ctx[*]}
  result_output {res_valid res_data[*] res_last}
  result_credit {res_credit}
  reset {rst_n}
  scan_input {scan_in[*]}
  scan_output {scan_out[*]}
}
set report [open $::env(PORT_REPORT) w]
puts $report [format "%-5s %-3s %-16s %9s %9s  %s" mode cor group setup_ps hold_ps "worst setup end"]
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  set direction [get_property [lindex $ports 0] direction]
  set figures {}
  set place ""
  foreach side {max min} {
    if {$direction eq "output"} {
      set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      error "no $side path through $group"
    }
    lappend figures [format %.1f [get_property $worst slack]]
    if {$side eq "max"} {
      set place [get_full_name [get_property $worst [expr {$direction eq "output" ? "endpoint" : "startpoint"}]]]
    }
  }
  puts $report [format "%-5s %-3s %-16s %9s %9s  %s" $mode $corner $group {*}$figures $place]
}
close $report
