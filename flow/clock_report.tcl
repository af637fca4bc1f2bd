# clock arrival at the registers on port paths, and at the blocks' clock pins, for each corner;
# an arrival is midway between its early and late value, as the port budgets count it
proc clock_arrival {pin scene} {
  set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$scene_option -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock report: no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# a register's clock pin; macros and clock gates are no registers of the tree
proc clock_pin_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set master [[[ord::get_db_block] findInst $name] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return ""
  }
  get_pins -quiet $name/CLK
}

# registers that launch to an output or capture from an input
set port_clock_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [clock_pin_of [get_property $path endpoint]]
  if {$pin ne ""} {
    dict set port_clock_pins [get_full_name $pin] $pin
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [clock_pin_of [get_property $path startpoint]]
  if {$pin ne ""} {
    dict set port_clock_pins [get_full_name $pin] $pin
  }
}

# clock pins of macros: memories in the engine, engines at the top
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk wclk rclk} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {$pin ne ""} {
      lappend macro_clock_pins $pin
    }
  }
}

set report [open $report_dir/${stage}_clock.txt w]
puts $report [format "%-4s %-14s %6s %8s %8s %8s %8s" corner pins count min max mean spread]
foreach corner $corners {
  set scene [scene_of func $corner]
  foreach {label pins} [list port_registers [dict values $port_clock_pins] macros $macro_clock_pins] {
    if {![llength $pins]} continue
    set times [lmap pin $pins {clock_arrival $pin $scene}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-4s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $corner $label [llength $times] $low $high $mean [expr {$high - $low}]]
  }
}
puts $report ""
foreach corner $corners {
  set scene [scene_of func $corner]
  set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  puts $report "all registers, $corner"
  with_output_to_variable text {report_clock_latency {*}$scene_option -digits 1}
  puts $report $text
}
close $report
