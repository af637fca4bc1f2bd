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
set channel_row_width 12.0

# spare cells: the engine's kit, reach and lattice
set spare_kit {
  register SDFHx2_ASAP7_75t_L 1
  mux AO22x2_ASAP7_75t_L 2
  inverter INVx2_ASAP7_75t_L 3
  buffer BUFx4_ASAP7_75t_L 1
  nand NAND2x2_ASAP7_75t_L 1
  nor NOR2x2_ASAP7_75t_L 1
  and AND2x2_ASAP7_75t_L 1
  andor AO21x2_ASAP7_75t_L 1
  orand OA21x2_ASAP7_75t_L 1
  andor32 AO32x2_ASAP7_75t_L 2
  andor332 AO332x2_ASAP7_75t_L 1
  orand332 OA332x2_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_inputs_per_tie 16
set spare_reach 30.0
set spare_pitch 25.0
set spare_cluster_rows 3
set spare_cluster_width 4.0
# the corner where the spine meets the column east of engine 2, the merger's mouth, where the
# first global route read 411% of capacity
set spare_avoid {{722 229 742 249}}

# clock trunk: buffers along the spine at most a step apart, taps just off each engine's clock pin
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_step 90.0
set tap_offset 3.0
set tap_delay_buffer BUFx4_ASAP7_75t_R
set tap_delay_guess 30.0

# repair: a tenth of every slew and capacitance limit stays in hand
set slew_margin 10
set cap_margin 10
# hold repair leaves many scan hops at its margin, which sign-off reads about a picosecond lower;
# release 1.1's margin of 10 ps left the hops at +9.2 ps at FF
set hold_margin 20
# the input ports' hold at FF reads up to 12 ps worse at sign-off than here, bit by bit; at 30 ps they
# came out at +34 ps and left an ingress path +46.5 ps of setup at SS (release 1.2's layouts)
set port_hold_margin 25
# the scan outputs come straight from engine 5's chain ends, whose clock-to-output at FF leaves them
# about +47 ps of hold at the ports after global routing; the repair padded them by 40 to 55 ps more
# all the same, which cost engine 5's scan output 50 ps of its budget in flat timing
set unrepaired_hold_outputs {scan_out[*]}
# the sign-off timer reads the scan and port paths at the merger up to 17 ps slower than the
# router's extraction, and release 1.1 signed off with +46.9 ps, which no later layout may undercut
set routed_setup_margin 60
set routed_clock_slew 55

# routing: the top fills under 4% of its tracks but at the spine's east end, where the results
# enter the merger and the spine's edge rows lose tracks to the engines; there global routing
# may use every track below M7, and the detailed router, with the rest of the die nearly empty,
# has room to spare
set routing_adjustments {M2-M6 0.0 M7 0.25}

# boundary hold: every hold path through an engine's pin keeps this much at FF, by buffers added on
# the routed layout; flat timing read those paths 1.3 ps under the top's own timing (release 1.2's
# first layout) and release 1.1's least was +64.9 ps, while the hold repair's margin and its padding
# left engine 5's result word at +62.3 ps; an endpoint takes a buffer only with this much setup at SS
set boundary_hold_margin 70
set boundary_hold_buffer BUFx2_ASAP7_75t_R
set boundary_hold_rounds 3
set boundary_setup_room 120
