add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 columns and M6 pins; VDD and VSS straps on M6 alternate at half the pitch,
# centred on the core's middle, so that a mirrored engine shows the same pins
set strap_pitch 5.4
set strap_width 0.288
set core_box [[ord::get_db_block] getCoreArea]
set core_height_grid [expr {([$core_box yMax] - [$core_box yMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set half_pitches [expr {int(floor($core_height_grid / $strap_pitch))}]
set strap_offset [expr {$core_height_grid / 2.0 - $half_pitches * $strap_pitch / 2.0}]
set first_net [expr {$half_pitches % 2 ? "GROUND" : "POWER"}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps of 0.312 um rather than the narrowest 0.12, for the cuts they give the via stacks down to
# the rails and up to M6: the narrow ones left 0.75% of drop beside the memories at the die's edges
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset -starts_with $first_net
add_pdn_connect -grid core -layers {M1 M2}
# the stacks keep to the kit's own vias: the arrays made for wide straps widen their M4 pads to an
# even number of minimum widths, which the deck forbids (M4.W.3)
add_pdn_connect -grid core -layers {M2 M5} -fixed_vias {VIA23 VIA34 VIA45}
add_pdn_connect -grid core -layers {M5 M6}

# memories: their M4 rails meet the M5 columns
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY MX R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5} -fixed_vias {VIA45}

pdngen
