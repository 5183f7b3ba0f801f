# Flow gate checks

# Stop on a macro that is loose, off the grid, outside the core, rotated or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            utl::error FLW 940 "macro $name is [$inst getPlacementStatus], not fixed in place"
        }
        if {[$inst getOrient] ni {R0 MX MY}} {
            utl::error FLW 941 "macro $name is turned to [$inst getOrient]; macros may be flipped but never rotated"
        }
        set box [$inst getBBox]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            utl::error FLW 942 "macro $name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 943 "macro $name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                utl::error FLW 944 "macro $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    utl::info FLW 945 "Macros: [expr {[llength $boxes] / 5}] placed legally."
}

# Stop on a supply pin without a net, or on a supply net that the grid does not reach everywhere
proc check_supplies {{stage placed}} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                utl::error FLW 950 "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
            }
        }
    }
    # Until detailed placement the standard cells are off the rows, so only the grid and macros are judged.
    set scope {}
    if {$stage eq "floorplan"} {
        set scope -floorplanning
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$scope
    }
    utl::info FLW 951 "Supplies: every supply pin is on a connected grid."
}

# Stop on an unconstrained endpoint, a missing port delay or an unclocked register
proc check_endpoints {} {
    if {![check_setup -verbose]} {
        utl::error FLW 960 "check_setup found unconstrained logic"
    }
    utl::info FLW 961 "Constraints: every endpoint is constrained."
}
