# Floorplan and scan check

set failures 0
set open_items 0

# Read the open items, a key and its reason on each line
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $handle
}

# A miss listed in signoff/pending as floorplan_NAME stays open and does not fail the run
proc verdict {name passed detail} {
    global failures open_items pending
    if {$passed} {
        puts [format "check_floorplan: %-22s PASS  %s" $name $detail]
    } elseif {[dict exists $pending floorplan_$name]} {
        puts [format "check_floorplan: %-22s OPEN  %s (pending: %s)" $name $detail [dict get $pending floorplan_$name]]
        incr open_items
    } else {
        puts [format "check_floorplan: %-22s FAIL  %s" $name $detail]
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

puts "check_floorplan: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set centre_x [expr {($core_left + $core_right) / 2.0}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]

# Sort the instances into macros, standard cells and flops
set macros [dict create]
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        regexp {(sram_[a-z_0-9]+)[./]macro$} [$inst getName] -> wrapper
        dict set macros $wrapper $inst
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    if {[string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
        if {[string match SDF* [$master getName]]} {
            incr scan_flops
        } else {
            lappend plain_flops "[$inst getName] ([$master getName])"
        }
    }
}

# Utilization of the core: standard cells with taps, plus macros
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set row_fill [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]

# Judge a routed database by its own bounds. The core is sized for 52% once routed. Below 45% it is more than
# 15% larger than that rule needs, area that a block repeated in 128 channels should give back. Above 60% the
# rows beside the macros are about 55% full, too close to the flow's 0.62 placement density to leave room for
# ECO and hold buffers. A placed design still lacks the tree, hold buffers and repair, so it is held to 44 to 53%.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
lassign [expr {$routed ? {45.0 60.0 routed} : {44.0 53.0 placed}}] lowest highest stage
verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%.1f%% %s, bounds %.0f to %.0f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2, rows %.1f%% full; target 52%% routed)" \
        $utilization $stage $lowest $highest $cell_area $macro_area $core_area $row_fill]

# Outline: about 1.7 to 1, taken as within 0.1 either way, long sides north and south
set aspect [expr {$core_width / $core_height}]
verdict outline [expr {$aspect >= 1.6 && $aspect <= 1.8}] \
    [format "core %.2f x %.2f um, %.2f to 1, long sides north and south" $core_width $core_height $aspect]

# Macros: eight, flipped but never rotated, pins facing the logic, at their planned places
set touch 0.5
proc near {a b} {
    return [expr {abs($a - $b) <= $::touch}]
}
set placed_right 1
set details {}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set orientation [$inst getOrient]
    set west [expr {($left + $right) / 2.0 < $centre_x}]
    if {$orientation ni {R0 MY MX}} {
        set placed_right 0
        lappend details "$wrapper rotated ($orientation)"
    }
    switch $wrapper {
        sram_merge0 { set wanted [expr {[near $left $core_left] && [near $bottom $core_bottom]}] }
        sram_merge1 { set wanted [expr {[near $right $core_right] && [near $bottom $core_bottom]}] }
        sram_operand0 { set wanted [expr {[near $left $core_left] && $west && $bottom > $core_bottom + 40.0}] }
        sram_operand1 { set wanted [expr {[near $right $core_right] && !$west && $bottom > $core_bottom + 40.0}] }
        sram_header - sram_byte_enable - sram_row_link { set wanted [expr {[near $top $core_top] && $west}] }
        sram_old_value { set wanted [expr {[near $top $core_top] && !$west}] }
        default { set wanted 0 }
    }
    if {!$wanted} {
        set placed_right 0
        lappend details "$wrapper at ($left, $bottom)"
    }
}
verdict macro_count [expr {[dict size $macros] == 8}] "[dict size $macros] SRAM macros: [lsort [dict keys $macros]]"
verdict macro_places $placed_right [expr {[llength $details] ? [join $details {, }] : "each at its planned edge or corner, R0, MX or MY only"}]

# Macro signal pins on the routing tracks of their layer, where the detailed router reaches them
set off_track {}
set pin_count 0
dict for {wrapper inst} $macros {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                set grid [$block findTrackGrid $layer]
                set box [$iterm getBBox]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                    set tracks [$grid getGridY]
                } else {
                    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                    set tracks [$grid getGridX]
                }
                incr pin_count
                if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
                    dict incr off_track $wrapper
                }
            }
        }
    }
}
verdict macro_pins_on_track [expr {$pin_count > 0 && ![dict size $off_track]}] \
    [expr {[dict size $off_track] ? "signal pins off their layer's tracks: $off_track" : "$pin_count signal pins, each on a track of its layer"}]

# Pins of each macro face the logic: the column macros face the die centre, and no macro stands within two
# pin keep-outs (12 um) in front of any pin edge
set facing 1
set details {}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            lappend pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        }
    }
    set east [expr {abs([tcl::mathfunc::max {*}$pin_x] - $right) < 0.2 && abs([tcl::mathfunc::min {*}$pin_x] - $right) < 0.2}]
    set west [expr {abs([tcl::mathfunc::max {*}$pin_x] - $left) < 0.2 && abs([tcl::mathfunc::min {*}$pin_x] - $left) < 0.2}]
    set column [expr {[near $left $core_left] || [near $right $core_right]}]
    set toward_centre [expr {($east && $right < $centre_x) || ($west && $left > $centre_x)}]
    if {!$east && !$west} {
        set facing 0
        lappend details "$wrapper pins not on one vertical edge"
        continue
    }
    if {$column && !$toward_centre} {
        set facing 0
        lappend details "$wrapper faces the die edge"
    }
    set edge [expr {$east ? $right : $left}]
    dict for {other other_inst} $macros {
        if {$other eq $wrapper} {
            continue
        }
        set other_box [$other_inst getBBox]
        set x0 [microns [$other_box xMin]]
        set x1 [microns [$other_box xMax]]
        set y0 [microns [$other_box yMin]]
        set y1 [microns [$other_box yMax]]
        set overlaps_y [expr {$y0 < $top && $y1 > $bottom}]
        set gap [expr {$east ? $x0 - $edge : $edge - $x1}]
        if {$overlaps_y && $gap >= 0 && $gap < 12.0 - 0.01} {
            set facing 0
            lappend details "$other stands [format %.1f $gap] um in front of $wrapper"
        }
    }
}
verdict macro_pins_facing $facing [expr {$facing ? "column macros face the centre, every pin edge has 12 um clear in front" : [join $details {, }]}]

# Keep-outs: a soft blockage at least 6 um deep along each pin edge, and no standard cell within 2 um of a macro
set soft_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set guarded 1
set details {}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    set pin_edge [expr {[$inst getOrient] eq "MY" ? $right : $left}]
    set found 0
    foreach soft $soft_boxes {
        lassign $soft x0 y0 x1 y1
        set touches [expr {[near $x0 $pin_edge] || [near $x1 $pin_edge]}]
        if {$touches && $x1 - $x0 >= 6.0 - 0.01 && $y0 <= $bottom + 0.01 && $y1 >= $top - 0.01} {
            set found 1
        }
    }
    if {!$found} {
        set guarded 0
        lappend details "$wrapper has no 6 um pin-edge keep-out"
    }
}
set crowded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    dict for {wrapper macro} $macros {
        set halo [$macro getBBox]
        if {$x1 > [microns [$halo xMin]] - 2.0 + 0.01 && $x0 < [microns [$halo xMax]] + 2.0 - 0.01 &&
            $y1 > [microns [$halo yMin]] - 2.0 + 0.01 && $y0 < [microns [$halo yMax]] + 2.0 - 0.01} {
            incr crowded
            if {$crowded <= 3} {
                lappend details "[$inst getName] within 2 um of $wrapper"
            }
        }
    }
}
verdict keep_outs [expr {$guarded && !$crowded}] \
    [expr {$guarded && !$crowded ? "6 um soft keep-out on every pin edge, no cell within 2 um of a macro" : "[join $details {, }] ($crowded cells too close)"}]

# Pin sides: each interface on its own edge and stretch
proc pin_side {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] >= [$die yMax]} {
        return [list north $x]
    } elseif {[$box yMin] <= [$die yMin]} {
        return [list south $x]
    } elseif {[$box xMin] <= [$die xMin]} {
        return [list west $y]
    }
    return [list east $y]
}
set third_x [expr {$core_width / 3.0}]
set third_y [expr {$core_height / 3.0}]
set rules [list \
    {req_*}       north [expr {$core_left}] $centre_x \
    {rsp_*}       north $centre_x $core_right \
    {ahb_*}       north [expr {$centre_x - $third_x / 2}] [expr {$centre_x + $third_x / 2}] \
    {fabric_clk scan_clk core_rst_n fabric_rst_n} north [expr {$centre_x - $third_x / 2}] [expr {$centre_x + $third_x / 2}] \
    {dfi_pc0_*}   south $core_left $centre_x \
    {dfi_pc1_*}   south $centre_x $core_right \
    {phy_clk_*}   south [expr {$centre_x - $third_x / 2}] [expr {$centre_x + $third_x / 2}] \
    {dfi_init_* dfi_frequency*} south [expr {$centre_x - $third_x / 2}] [expr {$centre_x + $third_x / 2}] \
    {pass_in*}    west [expr {$centre_y - $third_y / 2}] [expr {$centre_y + $third_y / 2}] \
    {pass_out*}   east [expr {$centre_y - $third_y / 2}] [expr {$centre_y + $third_y / 2}] \
    {test_mode scan_enable scan_in* scan_out*} west $core_bottom [expr {$core_bottom + $third_y}]]
set misplaced {}
set checked 0
foreach {patterns edge from to} $rules {
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            incr checked
            lassign [pin_side [$bterm getName]] side position
            if {$side ne $edge || $position < $from || $position > $to} {
                lappend misplaced "[$bterm getName] $side [format %.1f $position]"
            }
        }
    }
}
set total [llength [$block getBTerms]]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        incr signal_ports
    }
}
verdict pin_sides [expr {![llength $misplaced] && $checked == $signal_ports}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first: [lrange $misplaced 0 2]" : "$checked of $signal_ports signal pins on their planned edge and stretch"}]

# Routing layers: signals on M2 to M7 in the flow settings, supply straps and pins up to M9
set settings [read [open flow/config.mk]]
regexp {MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> min_layer
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set high_signal {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend high_signal [$bterm getName]
            }
        }
    }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    set top 0
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        set top [expr {max($top, [[$path cget -layer] getRoutingLevel])}]
        while {[$paths getNextShape $piece]} {
            set top [expr {max($top, [[$piece cget -layer] getRoutingLevel])}]
        }
    }
    if {$top > $top_signal} {
        lappend high_signal [$net getName]
    }
}
set supply_layers {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                dict set supply_layers [$layer getName] 1
            }
        }
    }
}
set supply_pin_layers {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            dict set supply_pin_layers [[$box getTechLayer] getName] 1
        }
    }
}
set layers_right [expr {$min_layer eq "M2" && $max_layer eq "M7" && ![llength $high_signal]
    && [dict exists $supply_layers M8] && [dict exists $supply_layers M9] && [dict keys $supply_pin_layers] eq "M9"}]
verdict routing_layers $layers_right \
    "signals $min_layer to $max_layer, [llength $high_signal] signal shapes above M7, supply on [lsort [dict keys $supply_layers]], supply pins on [dict keys $supply_pin_layers]"

# Pass-through fence at the die centre, holding all 288 flops
set fenced 0
set fence_right 0
foreach region [$block getRegions] {
    if {[$region getName] ne "pass_through_fence"} {
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set fx0 [microns [$box xMin]]
    set fy0 [microns [$box yMin]]
    set fx1 [microns [$box xMax]]
    set fy1 [microns [$box yMax]]
    set fence_right [expr {abs(($fx0 + $fx1) / 2.0 - $centre_x) < 5.0 && abs(($fy0 + $fy1) / 2.0 - $centre_y) < 5.0}]
    foreach inst [$block getInsts] {
        if {[regexp {^pass_through[./]} [$inst getName]] && [[$inst getMaster] isSequential]} {
            set location [$inst getBBox]
            if {[microns [$location xMin]] >= $fx0 && [microns [$location xMax]] <= $fx1 &&
                [microns [$location yMin]] >= $fy0 && [microns [$location yMax]] <= $fy1} {
                incr fenced
            }
        }
    }
}
verdict pass_through_fence [expr {$fence_right && $fenced == 288}] "$fenced of 288 pass-through flops inside a fence at the die centre"

# Scan: every flop is a scan flop except the set/reset flops of the clock mux and reset synchronizers
set stray {}
foreach flop $plain_flops {
    if {![string match "*DFFASRHQN*" $flop]} {
        lappend stray $flop
    }
}
set share [expr {$flops ? 100.0 * $scan_flops / $flops : 0.0}]
verdict scan_flops [expr {$flops > 0 && ![llength $stray]}] \
    [format "%d of %d flops scanned (%.2f%%), %d set/reset flops left plain%s" $scan_flops $flops $share \
        [expr {[llength $plain_flops] - [llength $stray]}] [expr {[llength $stray] ? ", unscanned: [lrange $stray 0 2]" : ""}]]

# Scan chains: walk each from scan_in through the shift pins to scan_out
source flow/clock_root.tcl
set chained [dict create]
set chain_faults {}
set lengths {}
set chain_ports 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
        continue
    }
    incr chain_ports
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= 30000} {
        set next "NULL"
        set shift_pins {}

        # Follow the net through port and repair buffers, and inverters, to the next shift pin
        set frontier [list $net]
        set seen [dict create]
        while {[llength $frontier]} {
            set current [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {[dict exists $seen [$current getId]]} {
                continue
            }
            dict set seen [$current getId] 1
            foreach output [$current getBTerms] {
                if {[$output getName] eq "scan_out\[$port\]"} {
                    set ended 1
                }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend shift_pins $inst
                } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend frontier [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$ended} {
            break
        }
        if {[llength $shift_pins] > 1} {
            lappend chain_faults "chain $port forks after [llength $shift_pins] shift pins"
            break
        }
        if {[llength $shift_pins] == 1} {
            set flop [lindex $shift_pins 0]
            if {[dict exists $chained [$flop getName]]} {
                lappend chain_faults "[$flop getName] is in two chains"
                break
            }
            dict set chained [$flop getName] $port
            lappend domains [scan_clock_root [[$flop findITerm CLK] getNet]]
            set last $flop
            incr length
            set next [[$flop findITerm QN] getNet]
        }
        set net $next
    }
    if {!$ended} {
        lappend chain_faults "chain $port does not reach scan_out\[$port\] after $length flops"
    } elseif {[llength [lsort -unique $domains]] != 1} {
        lappend chain_faults "chain $port mixes clock domains [lsort -unique $domains]"
    } elseif {[regexp {_sync\.} [$last getName]]} {
        lappend chain_faults "chain $port ends on synchronizer flop [$last getName]"
    } elseif {([lindex $domains 0] eq "fabric_clk") != ($port in {14 15})} {
        # The port constraints time scan ports 14 and 15 on the fabric clock and the rest on the core clock
        lappend chain_faults "chain $port holds [lindex $domains 0] flops, but only ports 14 and 15 are fabric ports"
    }
    lappend lengths $length
}
set unchained [expr {$scan_flops - [dict size $chained]}]
if {$unchained} {
    lappend chain_faults "$unchained scan flops in no chain"
}
verdict scan_chains [expr {$chain_ports == 16 && ![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {, }] : \
        "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, one clock domain each, none ending on a synchronizer"}]

if {$failures} {
    puts "check_floorplan: $failures checks failed, $open_items open"
    exit 1
}
if {$open_items} {
    puts "check_floorplan: no check failed, $open_items open"
} else {
    puts "check_floorplan: all checks passed"
}
