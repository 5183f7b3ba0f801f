# Threshold-voltage swap with equal footprints, for the ECO stage
#
# The library's L, R and SL flavours of a cell share their outline, pins and wiring shapes and differ only
# in the implant layers, so a swap between them moves no cell and needs no new routing; only the GDS
# changes. ::vt_swap::setup swaps the combinational cells of the worst setup paths to the SL flavour, round
# after round, and reports what it did; the clock network, sequential cells, macros and cells marked
# dont_touch (the port buffers) are left alone.
# ::vt_swap::hold takes cells of hold-failing paths that have setup slack to spare to the R flavour.

namespace eval ::vt_swap {
    variable flavour_pattern {^(.*)_ASAP7_75t_(L|R|SL)$}
}

# The twin of a master in another flavour, or "" where there is none to use
proc ::vt_swap::twin {master_name flavour} {
    variable flavour_pattern
    if {![regexp $flavour_pattern $master_name -> base from] || $from eq $flavour} {
        return ""
    }
    set name ${base}_ASAP7_75t_$flavour
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    if {[info exists ::env(DONT_USE_CELLS)]} {
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                return ""
            }
        }
    }
    return $name
}

# Swap by odb rather than replace_cell: the resizer's command marks the nets' estimated parasitics
# invalid, and its next repair then stops on EST-0104, while a twin keeps every wire and pin shape
proc ::vt_swap::swap {inst master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# Combinational standard cells on the data part of a path, as pairs of an odb instance and its output pin
proc ::vt_swap::path_cells {path_end} {
    set block [ord::get_db_block]
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend cells [list $inst $pin]
        }
    }
    return $cells
}

proc ::vt_swap::slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {$total ? 100.0 * $slvt / $total : 0.0}]
}

# Times are in the library's unit, ps. Swap the cells of every path under margin_ps at the corner to SL, for up to `rounds` rounds, while the
# SL share stays under max_share percent. Returns the number of cells swapped.
# A swap can leave the swapped cells' nets without parasitics in the timer, which then reads them
# optimistically, so the command in refresh, where given, annotates them again after each round.
proc ::vt_swap::setup {corner margin_ps rounds max_paths max_share {refresh {}}} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -corner $corner -slack_max $margin_ps \
            -group_path_count $max_paths -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            break
        }
        set chosen [dict create]
        foreach path_end $ends {
            foreach cell [path_cells $path_end] {
                dict set chosen [[lindex $cell 0] getName] [lindex $cell 0]
            }
        }
        set count 0
        dict for {name inst} $chosen {
            set target [twin [[$inst getMaster] getName] SL]
            if {$target ne ""} {
                swap $inst $target
                incr count
            }
        }
        uplevel #0 $refresh
        set share [slvt_share]
        utl::info FLW 970 [format "Vt swap round %d: %d paths under %.0f ps at %s, %d cells to SL; setup WNS %.1f ps, TNS %.1f ps; SL share %.1f%%." \
            $round [llength $ends] $margin_ps $corner $count [sta::worst_slack -corner $corner -max] \
            [sta::total_negative_slack -corner $corner -max] $share]
        incr swapped $count
        if {$count == 0 || $share > $max_share} {
            break
        }
    }
    return $swapped
}

# Swap SL or L cells of hold-failing paths at the corner to R where the cell's own worst setup slack at
# setup_corner exceeds setup_reserve_ps. Returns the number of cells swapped.
proc ::vt_swap::hold {corner setup_corner setup_reserve_ps max_paths {refresh {}}} {
    set ends [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
        -group_path_count $max_paths -endpoint_path_count 1 -sort_by_slack]
    set chosen [dict create]
    foreach path_end $ends {
        foreach cell [path_cells $path_end] {
            dict set chosen [[lindex $cell 0] getName] $cell
        }
    }
    set count 0
    dict for {name cell} $chosen {
        lassign $cell inst pin
        set target [twin [[$inst getMaster] getName] R]
        if {$target eq ""} {
            continue
        }
        if {[get_property $pin slack_max] > $setup_reserve_ps} {
            swap $inst $target
            incr count
        }
    }
    uplevel #0 $refresh
    utl::info FLW 971 [format "Vt swap for hold: %d paths under 0 ps at %s, %d cells to R; hold WNS %.1f ps, setup WNS at %s %.1f ps." \
        [llength $ends] $corner $count [sta::worst_slack -corner $corner -min] $setup_corner \
        [sta::worst_slack -corner $setup_corner -max]]
    return $count
}
