# Clock tree preparation

# Estimate clock wires on M5, where the trunks run, instead of the platform's default
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree builder, which would put them on a macro tree of
# their own, clocked well ahead of the registers around them. They join the register tree after.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm clk]
        lappend ::sram_clocks [list $inst [$clock_pin getNet]]
        $clock_pin disconnect
    }
}
utl::info FLW 950 "Took [llength $::sram_clocks] SRAM clock pins off the tree."
