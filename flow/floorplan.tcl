# Floorplan: scan flops and constraint checks

# Check the endpoints before the swap, because the timer keeps stale constants on the rebuilt flops until the
# design is read again. Global placement checks them once more with the scan flops in place.
source $::env(PROJECT_ROOT)/flow/flow_checks.tcl
check_endpoints

source $::env(PROJECT_ROOT)/flow/scan_swap.tcl

# Check the constraints of every mode against the synthesized netlist
foreach mode {high_rate low_rate scan_shift} {
    set failed [catch {
        exec env CHECK_DB=$::env(RESULTS_DIR)/1_synth.odb CHECK_SDC=constraints/$mode.sdc \
            $::env(OPENROAD_EXE) -no_splash -exit $::env(PROJECT_ROOT)/scripts/check_constraints.tcl 2>@1
    } output]
    foreach line [split $output "\n"] {
        if {![string match {\[*} $line]} {
            puts $line
        }
    }
    if {$failed} {
        utl::error FLW 933 "the $mode constraints do not hold on this netlist"
    }
}
