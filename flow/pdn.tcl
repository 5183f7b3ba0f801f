# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed over the M9 straps, which end on the die edge as pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps stand 21.6 um above and below mid-height, to leave the pass-through band free.
set core [[ord::get_db_block] getCoreArea]
set core_height [ord::dbu_to_microns [$core dy]]
set strap_offset [expr {fmod($core_height / 2.0 + 21.6, 43.2)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 43.2 -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 43.2 -offset 10.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 43.2 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 43.2 -offset 10.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 cut spacing of the kit's rules, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the core M5 straps cross their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
