add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the M5 and M6 straps of the top's own cells, M7 straps over everything, and the M8 and M9 mesh
# that stands for the modem's upper grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 carries no signal, so a strap of 1.6 um lies over every M6 pin of the engines, VDD and VSS in
# turn every 2.7 um as the pins are (1.1 um apart, the deck's spacing for wide M8). Each pin's share
# of its engine's current then rises straight from the pin to M8, where the straps of the earlier
# mesh, 21.6 um apart for each net, left it to run up to 10.8 um along an M7 strap of 0.544 um and
# dropped 4.5% against 2.5%. The two rows' pins lie 0.54 um apart in phase, since the lower row is
# mirrored, so the straps are centred between them.
set pin_pitch 5.4
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($units)}]
set phases {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "pdec_engine"} continue
  set box [lindex [lindex [[$inst findITerm VDD] getGeometries] 0] 1]
  lappend phases [expr {fmod(([$box yMin] + [$box yMax]) / 2.0 / $units - $core_bottom, $pin_pitch)}]
}
set first_phase [lindex $phases 0]
set shift_sum 0.0
foreach phase $phases {
  set shift [expr {$phase - $first_phase}]
  set shift [expr {$shift - $pin_pitch * round($shift / $pin_pitch)}]
  set shift_sum [expr {$shift_sum + $shift}]
}
set vdd_offset [expr {fmod($first_phase + $shift_sum / [llength $phases] + $pin_pitch, $pin_pitch)}]
set vss_offset [expr {fmod($vdd_offset + $pin_pitch / 2.0, $pin_pitch)}]
if {$vdd_offset < $vss_offset} {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch $pin_pitch -offset $vdd_offset -starts_with POWER
} else {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch $pin_pitch -offset $vss_offset -starts_with GROUND
}

# M9 straps as wide as the deck allows (under 2 um), 10.8 um apart, VDD and VSS in turn: the first
# mesh, of 1.6 um straps at 43.2 um, fed every 86.4 um, dropped 16% where the sign-off asks for 2.5%
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 9.0 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# cut pitches keep the V6 and V8 arrays to the kit's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# engines: their M6 pins meet the M7 straps that cross them; over an engine the M7 straps are its
# grid's own, every 10.8 um as elsewhere but placed so that a VDD and a VSS strap stand 0.35 um either
# side of the engine's centre line, where the sign-off's analysis feeds each M6 pin of a hardened
# block with its share of the block's current: with the nearest strap 3.6 um off, that share ran
# along the 0.288 um pin and cost about 20 mV
set engine_centre [expr {[[[ord::get_db] findMaster pdec_engine] getWidth] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set centre_strap [expr {$engine_centre - 0.35 - 0.272}]
define_pdn_grid -name engines -voltage_domains CORE -macro -cells pdec_engine -orient {R0 MX} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid engines -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 \
  -offset [expr {fmod($centre_strap, 10.8)}] -starts_with POWER
add_pdn_stripe -grid engines -layer M7 -width 0.544 -pitch 400.0 -offset [expr {$centre_strap + 0.7}] -nets VSS
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engines -layers {M7 M8}

pdngen
