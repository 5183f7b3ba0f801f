# SRAM clocks, port budgets and repair after the clock tree

set block [ord::get_db_block]

# Follow a leaf net up through the tree's buffers to the net that the tree was built on
proc tree_source_net {net} {
    set key [$net getId]
    if {[info exists ::tree_sources($key)]} {
        return $::tree_sources($key)
    }
    set source $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
        set source [tree_source_net [[[$driver getInst] findITerm A] getNet]]
    }
    set ::tree_sources($key) $source
    return $source
}

# List the registers' clock pins by the net that their tree was built on
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set leaf [$clock_pin getNet]
    set box [$inst getBBox]
    dict lappend registers [[tree_source_net $leaf] getId] [list [$box xMin] [$box yMin] $leaf]
}

# The tree builder buffers each PLL pin's net up to the clock mux gate, which it takes for a macro sink:
# two buffers of about 28 ps each, ahead of the whole core tree. Drive the gate from the pin's net again
# and delete those buffers; the buffers to the mux's own registers stay.
proc buffers_to_gate {net gate} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {$inst eq $gate} {
            return [list $term]
        }
        if {[string match clkbuf* [$inst getName]]} {
            set path [buffers_to_gate [[$inst findITerm Y] getNet] $gate]
            if {[llength $path]} {
                return [linsert $path 0 $inst]
            }
        }
    }
    return {}
}
set mux_gate [$block findInst clock_mux.output_gate]
if {$mux_gate eq "NULL"} {
    utl::error FLW 958 "No clock mux gate clock_mux.output_gate."
}
foreach port {phy_clk_high phy_clk_low} {
    set port_net [[$block findBTerm $port] getNet]
    set path [buffers_to_gate $port_net $mux_gate]
    if {![llength $path]} {
        utl::error FLW 959 "No path from $port to the clock mux gate."
    }
    set gate_pin [lindex $path end]
    set buffers [lrange $path 0 end-1]
    $gate_pin disconnect
    $gate_pin connect $port_net
    foreach inst [lreverse $buffers] {
        set out_net [[$inst findITerm Y] getNet]
        set loads 0
        foreach term [$out_net getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            utl::error FLW 960 "[$inst getName] still drives $loads pins after the mux gate moved to $port."
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
    }
    utl::info FLW 961 "Clock mux gate driven from $port directly; [llength $buffers] tree buffers removed."
}

# Buffer each PLL pin where it enters the die. Wired straight to the mux gate, 115 um away, the pin's net
# loaded the port's driver with 23 fF and its 100 ps of slew; run 24's tree reached the core registers
# about 10 ps earlier at SS with the buffer.
set input_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach port {phy_clk_high phy_clk_low} {
    set port_net [[$block findBTerm $port] getNet]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $input_master ${port}_input]
    set buffer_net [odb::dbNet_create $block ${port}_buffered]
    $buffer_net setSigType CLOCK
    foreach term [$port_net getITerms] {
        $term disconnect
        $term connect $buffer_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 1000}]
    $buffer setPlacementStatus PLACED
}

# Give each SRAM clock pin a buffer of its own beside the pin, fed from the net above the leaf buffer of
# the nearest register of its own tree, so that the pin's load and wire stay off the registers' leaf net
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
foreach entry $::sram_clocks {
    lassign $entry sram root
    if {![dict exists $registers [$root getId]]} {
        utl::error FLW 951 "No register of the tree on [$root getName] is left for [$sram getName]."
    }
    set pin_box [[$sram findITerm clk] getBBox]
    set best ""
    set best_distance 1e18
    foreach register [dict get $registers [$root getId]] {
        lassign $register x y leaf
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_driver [$best getFirstOutput]
    if {$leaf_driver eq "NULL" || ![string match clkbuf* [[$leaf_driver getInst] getName]]} {
        [$sram findITerm clk] connect $best
        utl::info FLW 952 [format "%s clock on %s, %.1f um from its register." [$sram getName] [$best getName] \
            [ord::dbu_to_microns $best_distance]]
        continue
    }
    set parent [[[$leaf_driver getInst] findITerm A] getNet]
    set name "[$sram getName]_clkbuf"
    set buffer [odb::dbInst_create $block $sram_buffer_master $name]
    set buffer_net [odb::dbNet_create $block "[$sram getName]_clock"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $buffer_net
    [$sram findITerm clk] connect $buffer_net
    set width [$sram_buffer_master getWidth]
    $buffer setLocation [expr {[$pin_box xMin] - $width - 1000}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 952 [format "%s clock from its own buffer on %s, above the leaf of a register %.1f um away." \
        [$sram getName] [$parent getName] [ord::dbu_to_microns $best_distance]]
}

# Read the constraints again, so that the port budgets follow the built tree, as numbers for repair
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/numeric_budgets.tcl
source $::env(PROJECT_ROOT)/flow/plain_core_clock.tcl
source $::env(MATUTUM_SDC)
estimate_parasitics -placement
::numeric_budgets::annotate_corners $::env(RESULTS_DIR)/4_cts_port_delays.tcl

# Delay the clock gates' branches that arrive ahead of the register tree
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
::clock_balance::gates [[[$block findInst clock_mux.output_gate] findITerm Y] getNet] BUFx12_ASAP7_75t_SL 4 \
    {estimate_parasitics -placement}

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    utl::info FLW 953 [format "After the tree at %s: setup WNS %.1f ps, hold WNS %.1f ps." $corner $setup $hold]
}
