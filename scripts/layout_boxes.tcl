# Instance boxes for the layout picture

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

# Write the outline, then one line per instance with its group
set die [$block getDieArea]
puts $out "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || ![$inst isPlaced]} {
        continue
    }
    set name [$inst getName]
    if {[$master isBlock]} {
        set group macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        continue
    } elseif {[regexp {^([a-z_]+)(\[[0-9]+\])?[./]} $name -> module]} {
        set group $module
    } else {
        set group logic
    }
    set box [$inst getBBox]
    puts $out "$group $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "fence [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
puts "layout_boxes: wrote $::env(IMAGE_BOXES)"
