add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $power_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
lassign $m6_strap strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
lassign $m8_strap strap_width strap_pitch strap_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -offset $strap_offset

lassign $m9_strap strap_width strap_pitch
set offset [expr {fmod([lindex $bump_origin(VDD) 0] - $core_lx + 10 * $bump_pitch, $strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# stacks from M6 to M9 pass beside M8, which runs between the M6 pairs, and their V8 cuts need the wider pitch
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch [expr {max($cut_pitch_m6_m7, $cut_pitch_m8_m9)}]

# M5 straps cross every macro and reach its M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
