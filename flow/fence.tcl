# Pass-through fence

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height 0.27
set site_width 0.054

# Fence the pass-through flops into a strip at the die centre, level with their pins.
# The strip is 5.4 um wide and 38 um tall, about half full with 288 scan flops.
# Global placement counts every placement blockage of the core against a fence and then diverges (GPL-0305),
# so the fence is drawn after it, and the detailed placer moves the flops in.
set centre [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set fence_left [expr {$core_left + round(($centre - 2.7 - $core_left) / $site_width) * $site_width}]
set fence_right [expr {$fence_left + 100 * $site_width}]
set middle [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]
set fence_bottom [expr {$core_bottom + round(($middle - 18.9 - $core_bottom) / $row_height) * $row_height}]
set fence_top [expr {$fence_bottom + 140 * $row_height}]

set region [odb::dbRegion_create $block pass_through_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $fence_left] [ord::microns_to_dbu $fence_bottom] \
    [ord::microns_to_dbu $fence_right] [ord::microns_to_dbu $fence_top]
set group [odb::dbGroup_create $region pass_through]
set fenced 0
foreach inst [$block getInsts] {
    if {[regexp {^pass_through[./]} [$inst getName]] && [[$inst getMaster] isSequential]} {
        $group addInst $inst
        incr fenced
    }
}
if {$fenced != 288} {
    utl::error FLW 930 "expected 288 pass-through flops, found $fenced"
}
utl::info FLW 931 "Fenced $fenced pass-through flops at x $fence_left to $fence_right, y $fence_bottom to $fence_top um."
