source flow/libraries.tcl
source flow/pdec_top/setup.tcl
source flow/pdec_top/groups.tcl
source flow/macros.tcl

# M8 and M9 carry the top's grid and need their resistance for the extraction
set level_hooks {flow/pdec_top/upper_layers.tcl}
source flow/eco.tcl
