# Bad input for the floorplan check's routing_layers item: a copy of a routed database in which one
# signal net's wire is replaced by a single segment on M8, a supply-only layer.
#
# Usage: DAMAGE_DB=routed.odb DAMAGE_OUT=damaged.odb openroad -no_splash -exit scripts/damage_wire_layer.tcl

read_db $::env(DAMAGE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        break
    }
}
set box [[lindex [$net getITerms] 0] getBBox]
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + 10000}] [$box yMin]
$encoder end
puts "damage_wire_layer: net [$net getName] rewired on M8"
write_db $::env(DAMAGE_OUT)
