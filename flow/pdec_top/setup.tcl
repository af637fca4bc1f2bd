set block pdec_top
set build_dir build/$block
set sdc_file constraints/pdec_top_func.sdc
set engine_views build/pdec_engine/views
set extra_libs [list $engine_views/pdec_engine_SS.lib]
lappend lef_files $engine_views/pdec_engine.lef

# outline
set aspect_ratio 2.0
set core_margin 1.08
set keep_out {0 0 60 60}
set lower_row_x 62.0
set engine_channel 10.0

# layers
set signal_layers M1-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M9

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0

# scan
set scan_chains 8
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# placement
set place_density 0.55
