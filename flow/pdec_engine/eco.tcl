source flow/libraries.tcl
source flow/pdec_engine/setup.tcl
set level_hooks {}
source flow/eco.tcl
