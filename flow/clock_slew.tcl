# Clock sink slew repair for the ECO stage
#
# The tree builder clusters sinks by location, but a few clusters keep a register far from its leaf
# buffer: in run 16, request_fifo.fifo.push_stage.stage_data[72] sat 110 um west of its leaf buffer and
# read 103.4 ps of clock slew at TT in sign-off, against the 60 ps limit, and two leaves of the read
# return's operand clock had registers 50 to 90 um away. ::clock_slew::repair finds the sinks of each
# clock net that read more than limit_ps (the worst corner) and gives those far from the net's driver a
# buffer for each group of them, placed at the group's centroid, so that the long wire drives one buffer
# input instead of the registers' clock pins. Distances are Manhattan, in um.

namespace eval ::clock_slew {}

proc ::clock_slew::centre {inst dbu} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc ::clock_slew::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc ::clock_slew::repair {limit_ps buffer_cell near_um} {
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
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [::clock_slew::centre [$iterm getInst] $dbu]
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
            insert_buffer -load_pins $loads -buffer_cell $buffer_cell -location [list $x $y] \
                -buffer_name clock_slew_$index -net_name clock_slew_net_$index
            utl::info FLW 976 [format "Clock net %s: %d sinks get buffer clock_slew_%d at (%.1f, %.1f) um, %.1f um from the driver." \
                $net_name $count $index $x $y [::clock_slew::distance [list $x $y] $driver]]
            incr index
        }
    }
    set worst 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    utl::info FLW 977 [format "Clock sinks after the repair: worst slew %.1f ps." $worst]
    return $index
}
