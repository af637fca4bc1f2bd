if {![info exists parasitics] || $parasitics eq "placement"} {
  estimate_parasitics -placement
}
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/${stage}_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/${stage}_hold_ends.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_hold_paths.txt
report_design_area > $report_dir/${stage}_area.txt
report_wns -digits 1 > $report_dir/${stage}_wns.txt
report_tns -digits 1 > $report_dir/${stage}_tns.txt
report_worst_slack -min -digits 1 > $report_dir/${stage}_hold.txt

# worst end of each mode and corner, setup and hold
set corner_file [open $report_dir/${stage}_corners.txt w]
foreach mode $modes {
  foreach corner $corners {
    set scene [scene_of $mode $corner]
    set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    foreach {check side} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $side {*}$scene_option -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        puts $corner_file [format "%-5s %-3s %-5s no path" $mode $corner $check]
        continue
      }
      puts $corner_file [format "%-5s %-3s %-5s %8.1f  %s" $mode $corner $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $corner_file
