set block pdec_engine
set build_dir build/$block
set sdc_file constraints/pdec_engine_func.sdc
set sdc_files [dict create func $sdc_file shift constraints/pdec_engine_shift.sdc]
set extra_libs {}

# outline, frozen at RTL freeze (238.032 x 159.300 um die)
set frozen_core_width 235.872
set frozen_core_height 157.140
set target_utilization 0.53
set cell_growth 1.08
set aspect_ratio 1.5
set core_margin 1.08

# hold buffers at the memories' inputs: five each, of the platform's hold buffer
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_R

# layers: M1 carries the cells' pins and no routing, because a wire over a pin widens its M1
# beyond the V0 under it (V0.M1.AUX.3)
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# macros
set macro_halo 2.0
set macro_channel 10.0
set macro_gap 2.16
set psum_channel 6.0

# scan
set scan_chains 8
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set port_buffer BUFx12f_ASAP7_75t_R

# placement
set place_density 0.62

# spare cells: one kit a cluster, every site within reach of a cluster's centre; the lattice's rows
# stand a pitch apart, so its points cover the rows with 5 um to spare for the moves off macros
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
# the crossbar's densest region, in the gap between bank_3 and bank_4 and the band below it
set spare_avoid {{110 105 125 125}}

# repair: a tenth of every slew and capacitance limit stays in hand
set slew_margin 10
set cap_margin 10
set hold_margin 25
# the input ports keep release 1.1's margin, since their hold buffers cost the scan-input budgets'
# setup, the engine's thinnest
set port_hold_margin 15
# repair on routed wires aims 25 ps over the limit: at 5 ps a lane path came out at +6 ps at sign-off,
# under release 1.1's +15.2 ps
set routed_setup_margin 25

# routing: a fifth of the tracks below M6 stay with the detailed router, which is enough at the
# banks' and the partial-sum memory's pins; M6 keeps most of its tracks in global routing, because
# its supply straps already take a third of them
set routing_adjustments {M2-M5 0.20 M6 0.10}
