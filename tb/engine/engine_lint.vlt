`verilator_config

// shared constants that the engine does not use
lint_off -rule UNUSEDPARAM -file "*rtl/pdec_pkg.sv"

// scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/pdec_engine.sv" -match "*scan_in*"

// the macro and ICG models carry the kit's cell names
lint_off -rule DECLFILENAME -file "*tb/macros/*"
