# ECO stage on the routed database: repair the last timing and electrical misses, route again
# the nets that the repair touched, and repair the router's remaining markers.
#
# With ECO_WIRE_NEUTRAL set to 1, the default, the stage only swaps threshold-voltage flavours, which
# changes no wire, and writes the database without routing; with 0 it also adds and resizes cells.
#
# Reads ECO_SOURCE/6_final.odb and .sdc (relative to the stage's results folder) and, where
# ECO_SPEF_DIR holds slow.spef and fast.spef from sign-off's extraction, those parasitics;
# otherwise it extracts its own. Writes 6_1_fill.odb and 6_1_fill.sdc of its own flow variant,
# from which the stock final report and GDS steps run.

source $::env(SCRIPTS_DIR)/load.tcl

# The constraints are read once the parasitics are in, so load the database with none
file mkdir $::env(RESULTS_DIR)
set handle [open $::env(RESULTS_DIR)/eco_no_constraints.sdc w]
puts $handle "# The ECO stage reads its constraints after the parasitics."
close $handle
load_design $::env(ECO_SOURCE)/6_final.odb eco_no_constraints.sdc
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(PROJECT_ROOT)/flow/flow_checks.tcl
source $::env(PROJECT_ROOT)/flow/vt_swap.tcl
source $::env(PROJECT_ROOT)/flow/clock_slew.tcl
source $::env(PROJECT_ROOT)/flow/closure.tcl

# Parasitics at each corner
# With extract 0 a swap of flavours, which moves no wire, only reads the last extraction again
proc eco_parasitics {{extract 1}} {
    set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
    if {$spef_dir ne "" && [file exists $spef_dir/slow.spef] && [file exists $spef_dir/fast.spef]} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef_dir/$corner.spef
        }
        utl::info FLW 990 "ECO parasitics: sign-off's extraction from $spef_dir."
    } else {
        if {![info exists ::eco_extraction_corner]} {
            define_process_corner -ext_model_index 0 X
            set ::eco_extraction_corner X
        }
        # The timer takes extracted parasitics only through a SPEF: left in the database they annotate
        # nothing, and the ECO's first report read 73 ps of setup slack where sign-off read -81 ps
        if {$extract || ![file exists $::env(RESULTS_DIR)/eco_own.spef]} {
            extract_parasitics -ext_model_file $::env(RCX_RULES)
            write_spef $::env(RESULTS_DIR)/eco_own.spef
        }
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/eco_own.spef
        }
        utl::info FLW 990 "ECO parasitics: own extraction with the platform's rules."
    }
}

proc eco_report {label} {
    foreach corner {slow fast} {
        utl::info FLW 991 [format "ECO %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps." $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]]
    }
    # The fanout count is left out: OpenSTA's fanout check stops this build with a segmentation fault
    utl::info FLW 992 [format "ECO %s: %d slew and %d capacitance misses." $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Constraints as after the tree: numeric port budgets and a plain core clock, measured on the parasitics.
# A load set after the parasitics is timed wrongly until they are read again, so they are read twice.
source $::env(MATUTUM_SDC)
eco_parasitics
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/numeric_budgets.tcl
# Each port budget's minimum side asks for this much more than the budget. Run 16's port hold read
# -0.5 ps at the fast corner in this session and -9.6 ps in sign-off, which counts each budget from the
# routed tree's mean arrival rather than from one register; its output hold in scan shift read -10.9 ps,
# a mode that this session does not time.
proc eco_setting {name default} {
    return [::closure::setting $name $default]
}
set ::numeric_budgets::hold_reserve [eco_setting ECO_PORT_HOLD_RESERVE 12]
source $::env(PROJECT_ROOT)/flow/plain_core_clock.tcl
source $::env(MATUTUM_SDC)
set_propagated_clock [all_clocks]
eco_parasitics
# The port cells' minimum delays are annotated afresh on these parasitics, as at global route
::numeric_budgets::annotate_corners [file join $::env(RESULTS_DIR) eco_port_delays.tcl]
eco_report before

# Snapshot of every instance, to find what the repair changed. A cell counts by its footprint, the
# master's name without the threshold-voltage flavour, so a swap between flavours touches no wire.
proc eco_footprint {inst} {
    return [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [eco_footprint $inst]
}

# Setup first by threshold voltage, which moves nothing and changes no wire: the combinational cells of
# every path under the margin go to their SL twins, round by round, within the SL share's limit of 28%
set wire_neutral [eco_setting ECO_WIRE_NEUTRAL 1]
if {$wire_neutral} {
    ::vt_swap::setup slow [eco_setting ECO_SETUP_MARGIN 5] [eco_setting ECO_VT_ROUNDS 6] 5000 [eco_setting ECO_SL_SHARE 24] \
        {eco_parasitics 0}
    ::vt_swap::hold fast slow 30 5000 {eco_parasitics 0}
} else {
    remove_fillers
    global_route -start_incremental

    # Sign-off limits clock slew to 60 ps at TT; the slow corner reads about 8% more than TT on these pins
    ::closure::electrical [eco_setting ECO_CLOCK_SLEW_LIMIT 56] {estimate_parasitics -global_routing}
    ::vt_swap::setup slow [eco_setting ECO_SETUP_MARGIN 5] [eco_setting ECO_VT_ROUNDS 6] 5000 [eco_setting ECO_SL_SHARE 24]
    # Setup repair on the whole block manages about two iterations a minute, so it is bounded; hold repair is not
    repair_timing -setup -setup_margin [eco_setting ECO_SETUP_MARGIN 5] -repair_tns [eco_setting ECO_TNS_PERCENT 100] \
        -max_iterations [eco_setting ECO_SETUP_ITERATIONS 200] -verbose
    # Run 12 used -35 ps as the scan shift offset, from a count that left the plain clock out, and asked
    # about 120 ps too little
    ::closure::hold [eco_setting ECO_SCAN_HOLD_OFFSET 85] [eco_setting ECO_SCAN_OUTPUT_HOLD_OFFSET 80] \
        [eco_setting ECO_HOLD_MARGIN 5] 1 {eco_parasitics 0}

    # Legalize only what the repair added or resized: the other cells stay locked where they are
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [eco_footprint $inst]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend touched $inst
        }
    }
    set touched_names [dict create]
    foreach inst $touched {
        dict set touched_names [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $touched_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets whose pins changed or moved lose their wires and are routed again
    set nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    # Nets that sign-off's extraction found open or unrouted, listed one a line in ECO_SPEF_DIR/open_nets,
    # lose their wires too and are routed again
    set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
    set open_nets 0
    if {$spef_dir ne "" && [file exists $spef_dir/open_nets]} {
        set handle [open $spef_dir/open_nets]
        foreach name [split [string trim [read $handle]] "\n"] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![dict exists $nets $name]} {
                dict set nets $name $net
                incr open_nets
            }
        }
        close $handle
    }
    utl::info FLW 994 "ECO: $open_nets nets that sign-off's extraction found open are routed again."
    # Route again the nets of pins where the router found no access point once the repair's cells stood
    # beside them, listed in ECO_REROUTE_PINS (run 17 listed request_fifo.fifo.store[804]$_DFFE_PP_/SE and
    # batch_table.next[351]$_DFFE_PP_/D, nets of run 16's layout that the stage had not touched)
    proc eco_pin_net {block pin_name} {
        set separator [string last / $pin_name]
        # The database keeps a register's bus brackets escaped, as the router prints them
        set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 998 "ECO: no instance for the pin $pin_name."
        }
        return [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    }
    set blocked_pins 0
    foreach pin_name [eco_setting ECO_REROUTE_PINS {}] {
        set net [eco_pin_net $block $pin_name]
        if {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            incr blocked_pins
        }
    }
    utl::info FLW 999 "ECO: $blocked_pins nets of pins without access point are routed again."
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 993 "ECO: [llength $touched] instances added, resized or moved; [dict size $nets] nets routed again."

    global_route -end_incremental
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_global_route.odb

    # Find the standard cells' pins that the router's pin access leaves without an access point, and route
    # their nets again, since the router stops on such a pin in a later pass (DRT-1231) when it rips up a
    # net that still has its wires
    set_thread_count $::env(NUM_CORES)
    pin_access -verbose 0
    set no_access 0
    set new_with_access 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[llength [$iterm getPrefAccessPoints]] == 0} {
                incr no_access
                if {![dict exists $nets [$net getName]]} {
                    dict set nets [$net getName] $net
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                    utl::info FLW 989 "ECO: no access point on [$inst getName]/[[$iterm getMTerm] getName], its net [$net getName] is routed again."
                }
            } elseif {![dict exists $before [$inst getName]]} {
                incr new_with_access
            }
        }
    }
    utl::info FLW 988 "ECO: $no_access standard-cell pins without access point after pin access; $new_with_access pins of new cells with one."

    # The router keeps every net that still has wires: its first three passes route only the nets without,
    # and its later passes repair markers, those left by the routed database too. Each of the first passes
    # still visits the whole block (about 50 minutes and 45 GB on eight threads in run 12), and the first of
    # them alone left 1,588 shorts in run 12's GDS, so the router runs to 31 passes as the flow's own route
    # does, and stops earlier once no marker is left (ECO_ROUTE_END_ITERATION counts passes from 0).
    # A pin left without access point stops it (DRT-1231): that pin's net loses its wires and the router
    # starts again, up to ECO_ROUTE_RETRIES times. Such a restart keeps the first attempt's markers and
    # does not repair them (3,419 in run 17), so its result needs a router session of its own.
    set route_retries [eco_setting ECO_ROUTE_RETRIES 3]
    for {set attempt 0} {1} {incr attempt} {
        set route_log $::env(LOG_DIR)/6_0_eco_route_$attempt.log
        utl::teeFileBegin $route_log
        set failed [catch {
            detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
                -droute_end_iter [eco_setting ECO_ROUTE_END_ITERATION 30]
        } message]
        utl::teeFileEnd
        if {!$failed} {
            break
        }
        set handle [open $route_log]
        set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
        close $handle
        if {$blocked eq "" || $attempt >= $route_retries} {
            error $message
        }
        foreach {line pin_name} $blocked {
            set net [eco_pin_net $block $pin_name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            utl::warn FLW 987 "ECO: the router stopped on $pin_name; its net [$net getName] is routed again."
        }
    }
    if {[env_var_exists_and_non_empty FILL_CELLS]} {
        filler_placement $::env(FILL_CELLS)
    }
    global_connect
    check_supplies

    eco_parasitics
}

# The sourced stage ends here in both branches: ORFS runs it as the session's script, where a return
# outside a procedure stops it with an error
eco_report after
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
