source flow/libraries.tcl

# The kit's clock gate has a falling arc from CLK to GCLK under the condition ENA or SE beside its
# unconditional arc. Once SE is tied high (shift mode) OpenSTA takes that condition as true and
# disables the unconditional arc, so no rising edge reaches the gated registers. The copy read here
# drops that one condition, as the sign-off's timer does.
proc read_corner_liberty {corner folder} {
  file mkdir $folder
  foreach lib [corner_libraries $corner] {
    if {![string match *_SEQ_* [file tail $lib]]} {
      read_liberty $lib
      continue
    }
    set source [open $lib]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set gate 0
    set falling 0
    set dropped 0
    foreach line $lines {
      if {[regexp {^\s*cell\s*\(\s*"?(\w+)} $line -> cell]} {
        set gate [string match ICG* $cell]
      }
      if {$gate && $falling && [regexp {^\s*when\s*:.*(^|[^!])\mSE\M} $line]} {
        incr dropped
        set falling 0
        continue
      }
      if {[regexp {^\s*timing_type\s*:\s*combinational_fall\s*;} $line]} {
        set falling 1
      } elseif {[regexp {^\s*(timing|cell_fall|fall_transition)\s*\(} $line]} {
        set falling 0
      }
      lappend kept $line
    }
    if {!$dropped} {
      error "$lib: no conditional falling arc of a clock gate found to mend"
    }
    set copy [file join $folder [file tail $lib]]
    set sink [open $copy w]
    puts -nonewline $sink [join $kept \n]
    close $sink
    read_liberty $copy
    file delete $copy
  }
  file delete $folder
}
