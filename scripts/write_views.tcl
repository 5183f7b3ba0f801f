# Hand-off views

set database $::env(VIEWS_DB)
set out $::env(VIEWS_OUT)
set design matutum_amo

# Physical session: abstract, netlists and parasitics
if {$::env(VIEWS_STEP) eq "physical"} {
    read_db $database
    set block [ord::get_db_block]

    puts "write_views: abstract LEF"
    write_abstract_lef -bloat_occupied_layers $out/$design.lef

    # Leave cells without signal pins (taps, decaps, fill) out of the logical netlist, and only fill out of the
    # netlist with supply pins
    set physical {}
    set fill {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            if {!$signal} {
                lappend physical [$master getName]
            }
            if {[$master isFiller]} {
                lappend fill [$master getName]
            }
        }
    }
    puts "write_views: netlists"
    write_verilog -remove_cells $physical $out/$design.v
    write_verilog -include_pwr_gnd -remove_cells $fill $out/$design.pg.v

    # Take the flow's SPEF, or extract a routed database. A placed one gets its estimate from the timing sessions.
    set spef $::env(VIEWS_FLOW_SPEF)
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[file exists $spef]} {
        puts "write_views: SPEF copied from $spef"
        file copy -force $spef $out/$design.spef
    } elseif {$routed} {
        puts "write_views: SPEF extracted with OpenRCX"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        write_spef $out/$design.spef
    } else {
        puts "write_views: no routing in $database, SPEF left to the placement estimate"
    }
    exit 0
}

# Read the corner's cells and the macros' typical views
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
suppress_message STA 1212
suppress_message STA 1111
set process [dict get {slow SS fast FF} $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $libraries/$macro.lib
}
read_db $database

# Constraints session: the mode's SDC as read
if {$::env(VIEWS_STEP) eq "constraints"} {
    puts "write_views: constraints ${design}_$mode.sdc"
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $out/${design}_$mode.sdc
    exit 0
}

# Timing session: one mode at one corner
puts "write_views: $mode at the $corner corner"

# Skip the port drivers and loads, because write_timing_model counts the BUFx4 driver into every arc from an
# input (the clock inputs too) and the 4 fF into every output arc, and the top level adds its own
proc set_driving_cell {args} {}
proc set_load {args} {}

# Read the SDC before the parasitics and propagate the clocks after them, because any other order makes the
# first clock query take minutes on this design
read_sdc constraints/$mode.sdc
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {$mode eq "high_rate" && $corner eq "slow"} {
        estimate_parasitics -placement -spef_file $out/$design.spef
    } else {
        estimate_parasitics -placement
    }
}

# Time the core registers from the mode's PLL pin instead of clk_core, because a timing model can relate its
# arcs only to clocks defined on the block's ports. The idle PLL input of the mux gate is cut to keep its clock
# out of the model.
set mux_gate [get_full_name [get_cells -filter "ref_name =~ AO222x2*" clock_mux*]]
if {$mode eq "high_rate"} {
    delete_clock [get_clocks clk_core]
    set_disable_timing [get_pins $mux_gate/B1]
} elseif {$mode eq "low_rate"} {
    delete_clock [get_clocks clk_core]
    set_disable_timing [get_pins $mux_gate/A1]
}
set_propagated_clock [all_clocks]

puts "write_views: timing model ${design}_${mode}_$corner.lib"
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out/${design}_${mode}_$corner.lib
