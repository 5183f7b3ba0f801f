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

if {[info commands ::matutum_stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::matutum_stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        set ::clock_tree_built 1
        source $::env(PROJECT_ROOT)/flow/numeric_budgets.tcl
        source $::env(PROJECT_ROOT)/flow/plain_core_clock.tcl
        source $::env(MATUTUM_SDC)
        set_propagated_clock [all_clocks]
        # A load set after the parasitics is timed wrongly until they are estimated again
        estimate_parasitics -global_routing
        ::numeric_budgets::annotate_corners $::env(RESULTS_DIR)/5_1_grt_port_delays.tcl
        foreach corner {slow fast} {
            utl::info FLW 981 [format "Port budgets on global-route parasitics at %s: setup WNS %.1f ps, hold WNS %.1f ps." \
                $corner [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
        }
        uplevel 1 [list ::matutum_stock_repair_timing_helper {*}$args]
    }
}
