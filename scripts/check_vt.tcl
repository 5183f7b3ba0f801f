# Threshold-voltage mix

puts "check_vt: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)

# Count standard cells by flavour, leaving out macros, taps, fill and decap
set counts [dict create R 0 L 0 SL 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    } else {
        incr other
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + $other}]

# Report each share and hold SLVT to at most 28% of the standard cells
foreach {flavor label} {R RVT L LVT SL SLVT} {
    puts [format "check_vt: %-4s %7d cells  %5.1f%%" $label [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > 28.0} {
    puts [format "check_vt: FAIL  SLVT is %.1f%% of %d standard cells, above 28%%" $share $total]
    exit 1
}
puts [format "check_vt: PASS  SLVT is %.1f%% of %d standard cells" $share $total]
