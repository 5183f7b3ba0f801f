# Clock gate branch balance
#
# The tree builder builds each clock gate's output net as a tree of its own and does not balance it
# against the register tree around it: in run 21 the read return's operand registers, seven buffers
# from the clock mux through their gate, arrived about 57 ps before the register tree's leaves, nine
# buffers deep, and set the core tree's skew. ::clock_balance::gates puts buffers in front of each
# gate's clock pin, one a round, while the gate's registers arrive earlier on average than the
# ungated registers of the same root by more than half the delay that the last buffer added.

namespace eval ::clock_balance {
    variable count 0
}

# Clock pins of the registers and SRAMs below a net, through the tree's buffers; clock gates are
# collected apart and not followed
proc ::clock_balance::sinks {net pins_var gates_var} {
    upvar 1 $pins_var pins $gates_var gates
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend gates $inst
        } elseif {[$master isSequential] || [$master isBlock]} {
            lappend pins "[$inst getName]/[[$term getMTerm] getName]"
        } elseif {[string match BUF* [$master getName]]} {
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                ::clock_balance::sinks [$out getNet] pins gates
            }
        }
    }
}

# Latest arrival of a rising clock edge at a pin, over the loaded corners
proc ::clock_balance::arrival {pin_name} {
    set latest ""
    set vertex [lindex [[sta::get_port_pin_error pin [get_pins $pin_name]] vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set time [sta::time_sta_ui [[$paths next] arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

proc ::clock_balance::mean_arrival {pins} {
    # Bring the arrivals up to date, which the path iterator does not do
    sta::worst_slack -max
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [::clock_balance::arrival $pin]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Balance the gates below one root net, with estimate run after each round of buffers
proc ::clock_balance::gates {root_net buffer_cell max_buffers estimate} {
    set registers {}
    set gates {}
    ::clock_balance::sinks $root_net registers gates
    set reference [::clock_balance::mean_arrival $registers]
    if {$reference eq ""} {
        utl::error FLW 963 "No register below [$root_net getName] has a clock arrival."
    }
    foreach gate $gates {
        set gate_name [$gate getName]
        set gated {}
        set nested {}
        set gate_out [$gate findITerm GCLK]
        if {$gate_out eq "NULL" || [$gate_out getNet] eq "NULL"} {
            continue
        }
        ::clock_balance::sinks [$gate_out getNet] gated nested
        set early [expr {$reference - [::clock_balance::mean_arrival $gated]}]
        set step ""
        set added 0
        while {$added < $max_buffers && ($step eq "" ? $early > 10.0 : $early > $step / 2.0)} {
            set clock_pin [get_pins "$gate_name/CLK"]
            set name "clock_balance_$::clock_balance::count"
            incr ::clock_balance::count
            insert_buffer -buffer_cell $buffer_cell -load_pins [list $clock_pin] -buffer_name $name -net_name ${name}_net
            [[$gate findITerm CLK] getNet] setSigType CLOCK
            {*}$estimate
            set before $early
            set early [expr {$reference - [::clock_balance::mean_arrival $gated]}]
            set step [expr {$before - $early}]
            incr added
        }
        utl::info FLW 964 [format "Clock gate %s: %d registers, %d buffers ahead of it, %.1f ps earlier than the %d ungated registers." \
            $gate_name [llength $gated] $added $early [llength $registers]]
    }
}
