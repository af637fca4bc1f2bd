set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set handoff $::env(TIMING_HANDOFF)
set out_file $::env(TIMING_OUT)
source flow/handoff_liberty.tcl

# the kit's libraries, and the hand-off views of the blocks that the level places
read_corner_liberty $corner [file rootname $out_file]
foreach block $::env(TIMING_BLOCKS) {
  read_liberty $handoff/lib/${block}_$corner.lib
}
read_verilog $handoff/netlist/$level.v
link_design $level

# the corner's own file where the corners pick different reference pins, else the mode's
set sdc_files [glob -nocomplain $handoff/sdc/${level}_${mode}_$corner.sdc $handoff/sdc/${level}_$mode.sdc]
if {[llength $sdc_files] != 1} {
  error "the hand-off holds [llength $sdc_files] SDC files for $level $mode at $corner"
}
read_sdc [lindex $sdc_files 0]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $handoff/spef/${level}_$corner.spef

report_checks -path_delay max -digits 3 > [file rootname $out_file].setup.rpt
report_checks -path_delay min -digits 3 > [file rootname $out_file].hold.rpt
set sink [open $out_file w]
puts $sink [join [list $level $mode $corner [file tail [lindex $sdc_files 0]] \
  [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]]] \t]
close $sink
