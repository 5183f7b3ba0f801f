# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

source $::env(PROJECT_ROOT)/flow/clock_root.tcl

# Sort the scan flops by clock domain
set domains(core) {}
set domains(fabric_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists domains($root)]} {
        utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$root', not from the core mux or fabric_clk."
    }
    lappend domains($root) $inst
}
utl::info FLW 945 "Scan stitch: [llength $domains(core)] core and [llength $domains(fabric_clk)] fabric flops."
set total [expr {[llength $domains(core)] + [llength $domains(fabric_clk)]}]

# The fabric chains take fixed scan ports, which the mode constraints time on the fabric clock
# (the port constraints name the same two). The core chains take the rest.
set fabric_ports {14 15}
set fabric_chains [llength $fabric_ports]
set chain_domain {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend chain_domain [expr {$index < $chain_count - $fabric_chains ? "core" : "fabric_clk"}]
}

# Cut each domain into horizontal bands of equal count. A chain runs east along the
# lower half of its band and back west along the upper half, so it starts and ends
# near the scan ports on the west edge.
proc scan_location {inst axis} {
    set box [$inst getBBox]
    if {$axis eq "x"} {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_sort {insts axis order} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [scan_location $inst $axis] $inst]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $order $keyed] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

set chains {}
foreach domain {core fabric_clk} {
    set bands [llength [lsearch -all $chain_domain $domain]]
    set flops [scan_sort $domains($domain) y -increasing]
    set count [llength $flops]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set outbound [scan_sort [lrange $members 0 [expr {$half - 1}]] x -increasing]
        set inbound [scan_sort [lrange $members $half end] x -decreasing]
        lappend chains [concat $outbound $inbound]
    }
}

# End no chain on a synchronizer, so that scan_out never carries a first stage
proc scan_is_synchronizer {inst} {
    return [regexp {_sync\.} [$inst getName]]
}

set ordered {}
foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [scan_is_synchronizer [lindex $chain $end]]} {
        incr end -1
    }
    if {$end < 0} {
        utl::error FLW 941 "A scan chain holds only synchronizer flops."
    }
    set tail [lindex $chain $end]
    set chain [linsert [lreplace $chain $end $end] end $tail]
    lappend ordered $chain
}

# In each domain, give the lowest chain the lowest scan port pair of that domain
proc scan_port_y {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chain_order {}
set port_order {}
foreach domain {core fabric_clk} {
    set keyed {}
    for {set index 0} {$index < $chain_count} {incr index} {
        if {[lindex $chain_domain $index] ne $domain} {
            continue
        }
        set mean 0
        foreach inst [lindex $ordered $index] {
            set mean [expr {$mean + [scan_location $inst y]}]
        }
        lappend keyed [list [expr {$mean / [llength [lindex $ordered $index]]}] $index]
    }
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend chain_order [lindex $pair 1]
    }
    set ports {}
    for {set port 0} {$port < $chain_count} {incr port} {
        if {($port in $fabric_ports) == ($domain eq "fabric_clk")} {
            lappend ports [list [scan_port_y $block "scan_in\[$port\]"] $port]
        }
    }
    foreach pair [lsort -integer -index 0 $ports] {
        lappend port_order [lindex $pair 1]
    }
}

# Place a port buffer beside the chain's end flop, where the legalizer finds room outside the SRAM keep-outs
proc scan_port_buffer {block master name input output neighbour} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set box [$neighbour getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Stitch each chain from scan_in through its flops to scan_out
foreach index $chain_order port $port_order {
    set chain [lindex $ordered $index]
    set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]

    # Remove the tie cell that held scan_out low
    set tie_term [$out_net getFirstOutput]
    if {$tie_term ne "NULL"} {
        set tie [$tie_term getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            utl::error FLW 942 "scan_out\[$port\] is driven by [$tie getName], not by a tie cell."
        }
        odb::dbInst_destroy $tie
    }

    set shift_net [odb::dbNet_create $block "scan_in_buffered_$port"]
    scan_port_buffer $block $buffer_master "scan_in_buffer_$port" $in_net $shift_net [lindex $chain 0]
    foreach flop $chain {
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $shift_net
        set shift_net [[$flop findITerm QN] getNet]
    }
    scan_port_buffer $block $buffer_master "scan_out_buffer_$port" $shift_net $out_net [lindex $chain end]
    utl::info FLW 943 [format "Scan chain %d: %d %s flops, ends on %s." $port [llength $chain] \
        [lindex $chain_domain $index] [[lindex $chain end] getName]]
    if {([lindex $chain_domain $index] eq "fabric_clk") != ($port in $fabric_ports)} {
        utl::error FLW 946 "Scan chain $port holds [lindex $chain_domain $index] flops, against the fixed fabric ports $fabric_ports."
    }
}
utl::info FLW 944 "Scan stitch: $total flops in $chain_count chains, $fabric_chains on the fabric clock."
