# Clock sink slew repair for the ECO stage
#
# The tree builder clusters sinks by location, but a few clusters keep a register far from its leaf
# buffer: in run 16, request_fifo.fifo.push_stage.stage_data[72] sat 110 um west of its leaf buffer and
# read 103.4 ps of clock slew at TT in sign-off, against the 60 ps limit, and two leaves of the read
# return's operand clock had registers 50 to 90 um away. ::clock_slew::repair finds the sinks of each
# clock net that read more than limit_ps (the worst corner) and moves those far from the net's driver,
# in groups, onto a copy of that driver placed at the group's centroid and fed from the driver's own
# input net, so that the long wire drives one buffer input instead of the registers' clock pins. A buffer
# inserted after the driver instead put those sinks one stage deeper, about 30 ps late, which set run
# 19's skew. A net whose driver is no buffer gets the inserted buffer. Distances are Manhattan, in um.

namespace eval ::clock_slew {}

proc ::clock_slew::centre {inst dbu} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc ::clock_slew::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Copy of a leaf driver for the given loads, on the driver's input net
proc ::clock_slew::clone {block master input_net loads x y index} {
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block $master clock_slew_$index]
    set net [odb::dbNet_create $block clock_slew_net_$index]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    foreach pin $loads {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $net
    }
}

proc ::clock_slew::repair {limit_ps buffer_cell near_um {estimate {estimate_parasitics -placement}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set groups [dict create]
    set worst 0.0
    set over 0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $limit_ps} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        dict lappend groups [$net getName] $pin
        incr over
    }
    utl::info FLW 975 [format "Clock sinks over %.0f ps: %d on %d nets, worst %.1f ps." $limit_ps $over [dict size $groups] $worst]
    # Sinks within near_um of the net's driver keep it: their slew follows the net's whole load, which the
    # new buffers take away. The others go into groups of radius near_um, the farthest sink first.
    set index 0
    dict for {net_name pins} $groups {
        set driver ""
        set clone_master ""
        set clone_input ""
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_inst [$iterm getInst]
                set driver [::clock_slew::centre $driver_inst $dbu]
                set input [$driver_inst findITerm A]
                if {[string match BUF* [[$driver_inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
                    set clone_master [$driver_inst getMaster]
                    set clone_input [$input getNet]
                }
            }
        }
        if {$driver eq ""} {
            continue
        }
        set far {}
        foreach pin $pins {
            set at [::clock_slew::centre [[sta::sta_to_db_pin $pin] getInst] $dbu]
            set distance [::clock_slew::distance $at $driver]
            if {$distance > $near_um} {
                lappend far [list $pin {*}$at $distance]
            }
        }
        set far [lsort -real -decreasing -index 3 $far]
        if {![llength $far]} {
            utl::warn FLW 978 "Clock net $net_name: [llength $pins] sinks over the limit, all within $near_um um of the driver; left as they are."
        }
        while {[llength $far]} {
            set seed [lindex $far 0]
            set group {}
            set rest {}
            foreach sink $far {
                if {[::clock_slew::distance [lrange $sink 1 2] [lrange $seed 1 2]] <= $near_um} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set far $rest
            set sum_x 0.0
            set sum_y 0.0
            set loads {}
            foreach sink $group {
                lappend loads [lindex $sink 0]
                set sum_x [expr {$sum_x + [lindex $sink 1]}]
                set sum_y [expr {$sum_y + [lindex $sink 2]}]
            }
            set count [llength $group]
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
            if {$clone_master ne ""} {
                ::clock_slew::clone $block $clone_master $clone_input $loads $x $y $index
            } else {
                insert_buffer -load_pins $loads -buffer_cell $buffer_cell -location [list $x $y] \
                    -buffer_name clock_slew_$index -net_name clock_slew_net_$index
            }
            utl::info FLW 976 [format "Clock net %s: %d sinks get buffer clock_slew_%d at (%.1f, %.1f) um, %.1f um from the driver." \
                $net_name $count $index $x $y [::clock_slew::distance [list $x $y] $driver]]
            incr index
        }
    }
    # Time the copies made in the database
    if {$index} {
        uplevel #0 $estimate
        sta::find_delays
    }
    set worst 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    utl::info FLW 977 [format "Clock sinks after the repair: worst slew %.1f ps." $worst]
    return $index
}
