# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 straps and an M8 and M9 mesh, fed over the M9 straps, which end on the die edge as pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.4 -spacing 5.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 10.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Each M5 strap rises to every M8 strap that it crosses, in stacks of two cuts a layer. A stack's pads on
# M6 and M7 are as long as the M8 strap is wide, so M8 stays narrow and M6 and M7 keep their tracks for
# signals. The cuts are spread, since the default arrays break the V6 spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2

# The default via arrays break the V8 cut spacing of the kit's rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps at half the core pitch over each macro, clear of its pin edges, cross its M4
# supply pins. A 8.36 um macro would otherwise meet only one core strap of each supply.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
