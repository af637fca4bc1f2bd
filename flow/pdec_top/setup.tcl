set block pdec_top
set build_dir build/$block
set sdc_file constraints/pdec_top_func.sdc
set sdc_files [dict create func $sdc_file shift constraints/pdec_top_shift.sdc]
set engine_views build/pdec_engine/views
set extra_libs [list $engine_views/pdec_engine_CORNER.lib]
lappend lef_files $engine_views/pdec_engine.lef

# outline, frozen at RTL freeze (797.472 x 398.520 um die)
set frozen_core_width 795.312
set frozen_core_height 396.360
set aspect_ratio 2.0
set core_margin 1.08
set keep_out {0 0 60 60}
set lower_row_x 62.0
set engine_channel 10.0
set merger_spine_length 40.0

# layers: M1 carries the cells' pins and no routing, because a wire over a pin widens its M1
# beyond the V0 under it (V0.M1.AUX.3)
set signal_layers M2-M7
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

# clock trunk: buffers along the spine at most a step apart, taps just off each engine's clock pin
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_step 90.0
set tap_offset 3.0
set tap_delay_buffer BUFx4_ASAP7_75t_R
set tap_delay_guess 30.0

# repair: a tenth of every slew and capacitance limit stays in hand
set slew_margin 10
set cap_margin 10
set hold_margin 10
# the sign-off timer reads the scan and port paths at the merger up to 17 ps slower than the
# router's extraction
set routed_setup_margin 20
set routed_clock_slew 55

# routing: the top fills under 4% of its tracks but at the spine's east end, where the results
# enter the merger and the spine's edge rows lose tracks to the engines; there global routing
# may use every track below M7, and the detailed router, with the rest of the die nearly empty,
# has room to spare
set routing_adjustments {M2-M6 0.0 M7 0.25}
