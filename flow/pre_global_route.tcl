# Global route preparation
#
# The port budgets count from the clock's arrival at a reference pin, so they follow the tree. The
# stage's constraints hold them as the numbers that the clock tree stage measured with parasitics
# estimated from placement; with global-route parasitics the tree arrives later, so an input's fixed
# number reads that many picoseconds early for hold and late for setup, and an output's the other way
# round. In run 14 the stage's hold repair began with 1,831 endpoints under its margin, mostly SRAM data
# inputs and input-port registers, and spent about an hour adding one buffer an endpoint.
#
# The stock stage calls repair_timing_helper once, after estimating global-route parasitics. Ahead of
# that call, the budgets are measured again on those parasitics, as after the tree, and the port cells'
# minimum delays are annotated afresh (written to 5_1_grt_port_delays.tcl). The tree stage's
# annotations are not applied first: the new ones add a corner's difference to the arc delay that the
# timer reports, which would then already hold the old difference.

#
# The closure repairs of the ECO stage run here too, ahead of detailed routing, so that their cells are
# routed with the rest. In run 17 the same repairs on the routed database left 3,419 router markers.
# Slew in every mode and the far clock sinks are repaired before global routing, on placement parasitics,
# since a buffer inserted between global_route -start_incremental and -end_incremental around the
# resizer's own incremental routing left the estimator inconsistent (EST-0104). After global routing
# come setup by threshold voltage, the stock repair, and hold with the scan shift check emulated.

source $::env(PROJECT_ROOT)/flow/vt_swap.tcl
source $::env(PROJECT_ROOT)/flow/clock_slew.tcl
source $::env(PROJECT_ROOT)/flow/closure.tcl

# Repair slew in every mode and the far clock sinks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::closure::electrical [::closure::setting GRT_CLOCK_SLEW_LIMIT 56]
detailed_placement
check_placement

if {[info commands ::matutum_stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::matutum_stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        set ::clock_tree_built 1
        source $::env(PROJECT_ROOT)/flow/numeric_budgets.tcl
        source $::env(PROJECT_ROOT)/flow/plain_core_clock.tcl
        # Sign-off's routed port hold read up to 18 ps below global route's in run 16
        set ::numeric_budgets::hold_reserve [::closure::setting GRT_PORT_HOLD_RESERVE 12]
        source $::env(MATUTUM_SDC)
        set_propagated_clock [all_clocks]
        # A load set after the parasitics is timed wrongly until they are estimated again
        estimate_parasitics -global_routing
        ::numeric_budgets::annotate_corners $::env(RESULTS_DIR)/5_1_grt_port_delays.tcl
        foreach corner {slow fast} {
            utl::info FLW 981 [format "Port budgets on global-route parasitics at %s: setup WNS %.1f ps, hold WNS %.1f ps." \
                $corner [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
        }

        # Repair setup by the stock step, then hold with the kept port cells released
        uplevel 1 [list ::matutum_stock_repair_timing_helper -setup {*}$args]
        ::closure::repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN)

        # Repair hold in scan shift; the stock stage legalizes and routes the new buffers after this
        ::closure::hold [::closure::setting GRT_SCAN_HOLD_OFFSET 85] [::closure::setting GRT_SCAN_OUTPUT_HOLD_OFFSET 80] \
            [::closure::setting GRT_HOLD_MARGIN 10] 0 {estimate_parasitics -global_routing}

        # Swap the setup paths left to SL, last: after a flavour swap on global-route parasitics, the
        # next repair in the session stops on EST-0104 (inconsistent parasitics state). Sign-off read
        # routed setup 81 ps below global route's in run 16 and 71 ps below in run 19, so the swap keeps a
        # margin of that size.
        ::vt_swap::setup slow [::closure::setting GRT_VT_SETUP_MARGIN 75] 6 5000 [::closure::setting GRT_SL_SHARE 20] \
            {estimate_parasitics -global_routing}
    }
}
