# Pin placement

# Spread ports evenly over one stretch of an edge, in order, one per track.
proc place_ports {ports edge from to layer_name} {
    set block [ord::get_db_block]
    set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set pitch [ord::dbu_to_microns [$layer getPitch]]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set length [expr {4 * $pitch}]
    if {$edge eq "north" || $edge eq "south"} {
        set tracks [$grid getGridX]
        set size [list $width $length]
    } else {
        set tracks [$grid getGridY]
        set size [list $length $width]
    }
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    if {$step < $pitch} {
        utl::error FLW 901 "[llength $ports] pins do not fit between $from and $to um on $layer_name"
    }
    set track_start [ord::dbu_to_microns [lindex $tracks 0]]
    set index 0
    foreach port $ports {
        set wanted [expr {$from + ($index + 0.5) * $step}]
        set position [expr {$track_start + round(($wanted - $track_start) / $pitch) * $pitch}]
        switch $edge {
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
            west { set location [list 0 $position] }
            east { set location [list $die_width $position] }
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# List ports of a group in bus order
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_name $port]
        }
        set matched [lsort -dictionary $matched]
        if {![llength $matched]} {
            utl::error FLW 902 "no port matches $pattern"
        }
        lappend names {*}$matched
    }
    return $names
}

# Stretches are measured from the die centre, so they follow the outline
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set centre [expr {$width / 2.0}]
set middle [expr {$height / 2.0}]

# North edge: request link west, AHB, fabric clock and resets in the middle, response link east
place_ports [ports_of {req_valid req_ready req_header* req_operand* req_byte_enable*}] north 24 [expr {$centre - 9.5}] M5
place_ports [ports_of {ahb_h*}] north [expr {$centre - 8.5}] [expr {$centre + 8.5}] M5
place_ports [ports_of {fabric_clk scan_clk core_rst_n fabric_rst_n}] north [expr {$centre - 1.5}] [expr {$centre + 1.5}] M7
place_ports [ports_of {rsp_valid rsp_ready rsp_tag* rsp_status* rsp_data*}] north [expr {$centre + 10.5}] [expr {$width - 24}] M5

# South edge: pseudo-channel 0 west, PLL clocks and shared DFI in the middle, pseudo-channel 1 east
place_ports [ports_of {dfi_pc0_*}] south 36 [expr {$centre - 4.5}] M5
place_ports [ports_of {dfi_init_start dfi_init_complete dfi_frequency*}] south [expr {$centre - 4}] [expr {$centre - 1}] M5
place_ports [ports_of {phy_clk_high phy_clk_low}] south [expr {$centre - 0.5}] [expr {$centre + 1}] M7
place_ports [ports_of {dfi_pc1_*}] south [expr {$centre + 4.5}] [expr {$width - 36}] M5

# Pass-through at mid-height, between the M6 supply straps
place_ports [ports_of {pass_in*}] west [expr {$middle - 19}] [expr {$middle + 19}] M6
place_ports [ports_of {pass_out*}] east [expr {$middle - 19}] [expr {$middle + 19}] M6

# Test pins at the south end of the west edge, over the merge macro
place_ports [ports_of {test_mode scan_enable scan_in* scan_out*}] west 4 40 M6
