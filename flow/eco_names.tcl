# Bus-free names for the scan port buffers and their nets, on the ECO stage's database
#
# The scan stitch once named the port buffers scan_in_buffer[N] and scan_out_buffer[N] and the first shift
# net scan_in_buffered[N]. A SPEF reader takes such a name for a bus bit, so sign-off's power analysis
# found no instance for their parasitics. The stitch now writes scan_in_buffer_N and the like; this step
# renames what a database stitched before still holds, in place.
#
# Usage: NAMES_DB=6_1_fill.odb openroad -no_splash -exit flow/eco_names.tcl

read_db $::env(NAMES_DB)
set block [ord::get_db_block]
set renamed 0
set pattern {^(scan_(?:in|out)_buffer(?:ed)?)\[([0-9]+)\]$}
foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> stem index]} {
        $inst rename ${stem}_$index
        incr renamed
    }
}
foreach net [$block getNets] {
    if {[regexp $pattern [$net getName] -> stem index]} {
        $net rename ${stem}_$index
        incr renamed
    }
}
utl::info FLW 995 "Scan port buffers and nets: $renamed names without bus brackets."
write_db $::env(NAMES_DB)
