# Closure repairs shared by global route and the ECO stage

namespace eval ::closure {}

proc ::closure::setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Electrical repair in every mode. The flow holds the test pins at 0, so their nets count as constants and
# are never buffered for slew, and buffer_ports leaves the scan clock's pin wired straight to the clock mux
# gates. Sign-off judges every mode, so the constants are lifted here and the scan clock gets an input
# buffer at its pin.
proc ::closure::electrical {clock_slew_limit {estimate {estimate_parasitics -placement}}} {
    set block [ord::get_db_block]
    unset_case_analysis [get_ports {test_mode scan_clk}]
    if {[$block findInst scan_clk_input] eq "NULL"} {
        set scan_clk_term [$block findBTerm scan_clk]
        set scan_clk_box [[lindex [$scan_clk_term getBPins] 0] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [[$scan_clk_term getNet] getName] \
            -location [list [expr {([$scan_clk_box xMin] + [$scan_clk_box xMax]) / 2.0 / $dbu}] \
                [expr {([$scan_clk_box yMin] + [$scan_clk_box yMax]) / 2.0 / $dbu - 2.0}]] \
            -buffer_name scan_clk_input -net_name scan_clk_buffered
    }
    ::clock_slew::repair $clock_slew_limit BUFx12_ASAP7_75t_SL 20 $estimate
    repair_design -verbose
    set_case_analysis 0 [get_ports {test_mode scan_clk}]
}

# Hold repair with the kept port cells released. Where a kept port cell is the only load on a failing path,
# repair_timing stops with RSZ-3009 (no loads) instead of passing the cell by: run 24's RTL did so with the
# fabric outputs' scan shift offset (ahb_hrdata[22], whose inverter also feeds the flop's hold multiplexer),
# and run 25 in the stock repair at global route (dfi_pc0_wrdata[25], whose inverter drives the port cell
# alone). Hold repair only adds buffers, so the cells and their annotated delays stay as they are, and the
# port nets stay kept.
proc ::closure::repair_hold {args} {
    set released {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isDoNotTouch]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
                lappend released $inst
                break
            }
        }
    }
    foreach inst $released {
        $inst setDoNotTouch 0
    }
    repair_timing -hold {*}$args -verbose
    foreach inst $released {
        $inst setDoNotTouch 1
    }
    utl::info FLW 984 "Hold repaired with [llength $released] kept port cells released."
}

# Hold repair with the scan shift check emulated, then the constraints read again.
#
# Scan shift clocks both trees from scan_clk, and the core tree, behind the clock mux, reaches its flops
# later than the fabric tree (the clock tree report of run 11: 109 ps on average at the slow corner, 66 ps
# at the fast one). Paths from fabric flops into core flops, crossings whose hold check the functional
# modes drop, then miss hold in scan shift, which a flow session does not time. For repair they get the
# same-edge hold check between clk_fabric and clk_core back, shifted by a minimum delay. In the session
# clk_core is a plain clock on the mux output (plain_core_clock.tcl), so its latency leaves out the path
# from the clock pin through the mux gate, about 85 ps from scan_clk at the slow corner, while the fabric
# clock's latency keeps its pin and select gate as in scan shift; the minimum delay puts those 85 ps back.
# At the fast corner, where the mux path is shorter, the check asks about 30 ps more than scan shift.
#
# Scan shift also counts the fabric outputs' budgets from the mean arrival of all its registers, most of
# them on the core tree, so their minimum side asks about 70 ps more than in the functional modes (run
# 23's tree at the fast corner: reference at 224.0 ps against 147.5 ps, AHB read data -19.3 ps against
# +50.6 ps). Those outputs ask output_offset_ps more while the check is emulated.
proc ::closure::hold {offset_ps output_offset_ps margin_ps swap estimate} {
    set ::numeric_budgets::fabric_output_reserve $output_offset_ps
    source $::env(MATUTUM_SDC)
    set_propagated_clock [all_clocks]
    uplevel #0 $estimate

    set emulated [expr {![catch {
        unset_path_exceptions -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
        set_min_delay $offset_ps -from [get_clocks clk_fabric] -to [get_clocks clk_core]
    } message]}]
    if {!$emulated} {
        utl::warn FLW 996 "The scan shift hold check could not be emulated ($message); fabric to core hold is left as it is."
    }

    # Swap hold-failing cells to R where setup keeps 30 ps, then buffer the rest
    if {$swap} {
        ::vt_swap::hold fast slow 30 5000
    }
    ::closure::repair_hold -hold_margin $margin_ps

    if {$emulated} {
        report_checks -path_delay min -from [get_clocks clk_fabric] -to [get_clocks clk_core] -format end -group_path_count 5
    }
    report_checks -path_delay min -to [get_ports -filter "direction == output" {ahb_* rsp_* req_* pass_out*}] \
        -format end -group_path_count 5

    # Read the constraints again: with the emulation in place the crossings from clk_fabric to clk_core
    # lose their 1 ns bound for setup (run 17 read -333.3 ps at SS there, a single-cycle check)
    set ::numeric_budgets::fabric_output_reserve 0
    source $::env(MATUTUM_SDC)
    set_propagated_clock [all_clocks]
    uplevel #0 $estimate
    utl::info FLW 997 [format "Constraints read again after the scan shift hold repair; setup WNS at slow %.1f ps." \
        [sta::worst_slack -corner slow -max]]
}
