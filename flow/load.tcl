set_thread_count $::env(THREADS)
set report_dir $build_dir/reports
file mkdir $report_dir

foreach lef $lef_files {
  read_lef $lef
}

# placement times the functional mode at SS; later stages name their corners and modes, the
# first corner being the slow one, and time each pair as a scene of its own
if {![info exists corners]} {
  set corners SS
}
if {![info exists modes]} {
  set modes func
}
set scenes_apart [expr {[llength $corners] > 1 || [llength $modes] > 1}]
foreach corner $corners {
  set corner_files($corner) [corner_libraries $corner]
  foreach lib $extra_libs {
    lappend corner_files($corner) [string map [list CORNER $corner] $lib]
  }
  foreach lib $corner_files($corner) {
    read_liberty $lib
  }
}

if {$load_from eq "netlist"} {
  read_verilog $build_dir/1_synth.v
  link_design $block
} else {
  read_db $load_from
}

# the scene of a mode and corner, empty where the session has one scene
proc scene_of {mode corner} {
  expr {$::scenes_apart ? "${mode}_$corner" : ""}
}

# every query of the constraints must find something
proc read_constraints {} {
  global modes corners corner_files sdc_files scenes_apart
  namespace eval ::sdc_query {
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
  foreach mode $modes {
    set mode_option [expr {$scenes_apart ? [list -mode $mode] : {}}]
    read_sdc {*}$mode_option [dict get $sdc_files $mode]
  }
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::sdc_query::$query ::$query
  }
  if {[llength $::sdc_query::empty]} {
    error "constraints that match nothing: [join $::sdc_query::empty {; }]"
  }
  if {$scenes_apart && ![info exists ::scenes_defined]} {
    foreach mode $modes {
      foreach corner $corners {
        define_scene [scene_of $mode $corner] -mode $mode -liberty $corner_files($corner)
      }
    }
    set ::scenes_defined 1
  }
}
read_constraints

source $platform/setRC.tcl
set_dont_use $dont_use_cells
