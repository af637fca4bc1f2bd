set_thread_count $::env(THREADS)
set report_dir $build_dir/reports
file mkdir $report_dir

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [corner_libraries SS] {
  read_liberty $lib
}
foreach lib $extra_libs {
  read_liberty $lib
}

if {$load_from eq "netlist"} {
  read_verilog $build_dir/1_synth.v
  link_design $block
} else {
  read_db $load_from
}

# every query of the constraints must find something
namespace eval sdc_query {
  variable empty {}
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::sdc_query::$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_query::QUERY {*}$args]
    set patterns [lindex $args end]
    if {"-quiet" ni $args && "-of_objects" ni $args && ![string match -* $patterns]} {
      foreach pattern $patterns {
        if {![llength [::sdc_query::QUERY {*}[lrange $args 0 end-1] $pattern]]} {
          lappend ::sdc_query::empty "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::sdc_query::$query ::$query
}
if {[llength $::sdc_query::empty]} {
  error "constraints that match nothing: [join $::sdc_query::empty {; }]"
}

source $platform/setRC.tcl
set_dont_use $dont_use_cells
