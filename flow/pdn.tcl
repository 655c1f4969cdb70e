add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with GROUND
# Rails run to the die edge, where the next slice abuts.
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins -extend_to_boundary
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins -extend_to_boundary
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
# As supply pins, the M7 straps run past the core to the north edge.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock vias between M6 and M7 stand too close for the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM GRID
# Wide M5 straps take the SRAM supply from its M4 pins up to the M6 straps,
# because the fill bus needs most M6 tracks over the SRAM row.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SUPPLY PINS
# Straps that reach the die edge become pins. Only the M7 straps and the
# rails at the abutting edges stay pins; the SRAM straps reach the south edge.
keep_supply_pin_shapes $supply_pin_layers
