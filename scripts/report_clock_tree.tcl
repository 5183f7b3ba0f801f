# Clock tree skew and insertion

set script [file normalize [info script]]
set database $::env(CLOCK_DB)
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350.0}]

# Domains measured in each mode, as name, SDC clock and the root cell of its tree. The scan clock runs both
# trees, which are judged apart because no chain crosses between them.
set domains {
    high_rate  {core_high_rate clk_core {} fabric clk_fabric {}}
    low_rate   {core_low_rate clk_core {}}
    scan_shift {scan_core clk_scan clock_mux* scan_fabric clk_scan fabric_clock_select*}
}

# Session: one mode at one corner
proc statistics {values} {
    if {![llength $values]} {
        return {0 0 0}
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return $names
}

# Walk the clock net from its source through every cell that passes the clock on, stopping at register clock
# pins. With a pattern, only the part of the tree behind a cell that matches it is kept.
proc walk_tree {clock stops through} {
    set frontier {}
    foreach source [get_property [get_clocks $clock] sources] {
        lappend frontier [list $source 0 [expr {$through eq ""}]]
    }
    set cells 0
    set gates 0
    set levels 0
    set fanout 0
    set seen [dict create]
    set reached [dict create]
    while {[llength $frontier]} {
        lassign [lindex $frontier end] driver depth inside
        set frontier [lrange $frontier 0 end-1]
        set net [get_nets -quiet -of_objects $driver]
        if {$net in {"" NULL}} {
            set net [get_nets -quiet [get_full_name $driver]]
        }
        if {$net in {"" NULL}} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {$inside} {
            set fanout [expr {max($fanout, [llength $loads])}]
            set levels [expr {max($levels, $depth)}]
        }
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            set cell_name [get_full_name $cell]
            set behind [expr {$inside || [string match $through $cell_name]}]
            if {$behind} {
                dict set reached [get_full_name $load] 1
            }
            if {[dict exists $stops [get_full_name $load]] || [dict exists $seen $cell_name]} {
                continue
            }
            dict set seen $cell_name 1
            set passed 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {$clock in [clock_names $output]} {
                    lappend frontier [list $output [expr {$depth + 1}] $behind]
                    set passed 1
                }
            }
            if {$passed && $behind && [string match ICG* [get_property $cell ref_name]]} {
                incr gates
            } elseif {$passed && $behind} {
                incr cells
            }
        }
    }
    return [list $cells $gates $levels $fanout $reached]
}

# Latest rising arrival of one clock at a pin, over the timer's path tags for that clock
proc clock_arrival {pin clock} {
    set latest ""
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

proc measure {domain clock through stops} {
    global mode corner parasitics
    set arrivals [dict create flop {} sram {} gate {}]
    set unreached {}
    set latest {}
    set earliest {}

    # Collect register clock pins and clock gate inputs on this clock, within the root's tree if one is given
    lassign [walk_tree $clock $stops $through] cells gates levels fanout reached
    set sinks {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {$through ne "" && ![dict exists $reached [get_full_name $pin]]} {
            continue
        }
        set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "flop"}]
        lappend sinks $pin $kind
    }
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        if {$clock in [clock_names $pin] && ($through eq "" || [dict exists $reached [get_full_name $pin]])} {
            lappend sinks $pin gate
        }
    }

    # Late arrival of this clock's rising edge, from the clock source port. The pin's own arrival property is
    # the latest over every clock and tag that reaches it, which in scan shift, with test_mode free, read about
    # 1 ns above the scan clock's own latency.
    foreach {pin kind} $sinks {
        set arrival [clock_arrival $pin $clock]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unreached [get_full_name $pin]
            continue
        }
        dict lappend arrivals $kind $arrival
        if {$kind eq "gate"} {
            continue
        }
        if {![llength $latest] || $arrival > [lindex $latest 1]} {
            set latest [list [get_full_name $pin] $arrival]
        }
        if {![llength $earliest] || $arrival < [lindex $earliest 1]} {
            set earliest [list [get_full_name $pin] $arrival]
        }
    }

    set registers [concat [dict get $arrivals flop] [dict get $arrivals sram]]
    return [dict create domain $domain mode $mode corner $corner clock $clock parasitics $parasitics \
        flops [llength [dict get $arrivals flop]] gates [llength [dict get $arrivals gate]] \
        srams [llength [dict get $arrivals sram]] unreached [llength $unreached] \
        first_unreached [lrange $unreached 0 2] \
        all [statistics $registers] flop [statistics [dict get $arrivals flop]] \
        sram [statistics [dict get $arrivals sram]] gate [statistics [dict get $arrivals gate]] \
        earliest $earliest latest $latest cells $cells tree_gates $gates levels $levels fanout $fanout]
}

if {[info exists ::env(CLOCK_SESSION)]} {
    set mode $::env(CLOCK_MODE)
    set corner $::env(CLOCK_CORNER)
    puts "report_clock_tree: session $mode at the $corner corner"

    # Read the corner's cells and the macros' typical views
    suppress_message STA 1212
    suppress_message STA 1111
    set process [dict get {slow SS fast FF} $corner]
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach flavor {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib*]] 0]
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
        read_liberty $libraries/$macro.lib
    }
    read_db $database

    # Read the SDC before the parasitics and propagate the clocks after them, because any other order makes
    # the first clock query take minutes on this design
    read_sdc constraints/$mode.sdc

    # Read the parasitics, or estimate them from placement. The estimator gives the nets of an ideal clock
    # no wire at all, so the clocks are propagated ahead of it there.
    if {$::env(CLOCK_SPEF) ne ""} {
        read_spef $::env(CLOCK_SPEF)
        set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
        set_propagated_clock [all_clocks]
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    # OpenSTA gives no arrival past an ICG whose SE is held at 1, so test_mode is released from its case value in
    # scan shift. The PLL inputs of the mux gate stay cut by the mode's own set_disable_timing.
    if {$mode eq "scan_shift"} {
        unset_case_analysis [get_ports test_mode]
    }

    # Stop the tree walk at every register clock pin
    set stops [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set stops [get_full_name $pin] 1
    }

    set handle [open $::env(CLOCK_SESSION) w]
    foreach {domain clock through} [dict get $domains $mode] {
        puts "report_clock_tree: measuring $clock ($domain)"
        puts $handle [measure $domain $clock $through $stops]
    }
    close $handle
    exit 0
}

# Driver: one session per mode and corner, because the timer reports a pin's arrival over every loaded corner at once
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/views/clock_tree.rpt"}]
set work [file rootname $report]
file mkdir $work
set openroad [expr {[info exists ::env(OPENROAD_EXE)] && $::env(OPENROAD_EXE) ne "" ? $::env(OPENROAD_EXE) : "openroad"}]
puts "report_clock_tree: $database"

# Use the flow's SPEF beside the database, or extract a routed database once for all sessions
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "[file rootname $database].spef"}]
if {$spef ne "" && [file exists $spef]} {
    set source_note "the flow's SPEF ($spef)"
} else {
    read_db $database
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        puts "report_clock_tree: no SPEF found, extracting the routed database"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
        set spef $work/extracted.spef
        write_spef $spef
        set source_note "extracted with OpenRCX from the routed database ($spef)"
    } else {
        set spef ""
        set source_note "estimated from placement, as the database has no routing"
    }
}
puts "report_clock_tree: parasitics $source_note"

# Run the sessions
set results {}
foreach mode {high_rate low_rate scan_shift} {
    foreach corner {slow fast} {
        set result $work/${mode}_$corner.txt
        set log $work/${mode}_$corner.log
        file delete $result
        set ::env(CLOCK_SESSION) $result
        set ::env(CLOCK_MODE) $mode
        set ::env(CLOCK_CORNER) $corner
        set ::env(CLOCK_SPEF) $spef
        set start [clock seconds]
        set status [catch {exec $openroad -threads 2 -no_splash -exit $script > $log 2>@1}]
        set seconds [expr {[clock seconds] - $start}]
        if {$status || ![file exists $result]} {
            puts "report_clock_tree: $mode $corner session FAILED after $seconds s, see $log"
            foreach {domain clock through} [dict get $domains $mode] {
                lappend results [dict create domain $domain mode $mode corner $corner clock $clock failed 1]
            }
            continue
        }
        puts "report_clock_tree: $mode $corner done in $seconds s"
        set handle [open $result]
        foreach line [split [string trim [read $handle]] "\n"] {
            lappend results [dict merge {failed 0} $line]
        }
        close $handle
    }
}

# Tabulate, judging skew over flops and SRAM clock pins together
set lines {}
lappend lines "Clock tree report for $database"
lappend lines "Limits: skew $skew_limit ps, insertion $insertion_limit ps per domain, at both corners"
lappend lines "Parasitics: $source_note"
lappend lines "Arrivals are late rising-edge arrivals from the clock source port, with the SDC's 5% OCV derate."
lappend lines "Insertion and skew count flop and SRAM clock pins. Clock gate inputs are counted and listed, not judged."
lappend lines ""
set header [format "%-15s %-10s %-4s %6s %5s %4s %5s  %7s %7s %7s  %7s %7s  %6s %6s" \
    Domain Mode Cnr Flops Gates SRAM Miss "Ins min" "Ins avg" "Ins max" "Skew" "NoSRAM" Cells Levels]
lappend lines $header
lappend lines [string repeat - [string length $header]]
set verdicts [dict create]
foreach row $results {
    set domain [dict get $row domain]
    if {![dict exists $verdicts $domain]} {
        dict set verdicts $domain {}
    }
    if {[dict get $row failed]} {
        lappend lines [format "%-15s %-10s %-4s  session failed" $domain [dict get $row mode] [dict get $row corner]]
        dict lappend verdicts $domain "[dict get $row corner] session failed"
        continue
    }
    lassign [dict get $row all] low high mean
    lassign [dict get $row flop] flop_low flop_high
    set skew [expr {$high - $low}]
    set flop_skew [expr {$flop_high - $flop_low}]
    set registers [expr {[dict get $row flops] + [dict get $row srams]}]
    lappend lines [format "%-15s %-10s %-4s %6d %5d %4d %5d  %7.1f %7.1f %7.1f  %7.1f %7.1f  %6d %6d" \
        $domain [dict get $row mode] [dict get $row corner] [dict get $row flops] [dict get $row gates] \
        [dict get $row srams] [dict get $row unreached] $low $mean $high $skew $flop_skew \
        [dict get $row cells] [dict get $row levels]]
    if {$registers == 0} {
        dict lappend verdicts $domain "[dict get $row corner] no sinks found"
    }
    if {[dict get $row unreached]} {
        dict lappend verdicts $domain "[dict get $row corner] [dict get $row unreached] sinks without an arrival"
    }
    if {$registers && $skew > $skew_limit} {
        dict lappend verdicts $domain [format "%s skew %.1f ps" [dict get $row corner] $skew]
    }
    if {$registers && $high > $insertion_limit} {
        dict lappend verdicts $domain [format "%s insertion %.1f ps" [dict get $row corner] $high]
    }
}

# Check that the scan clock reaches every register of the functional trees
foreach corner {slow fast} {
    set functional 0
    set scan 0
    foreach row $results {
        if {[dict get $row corner] ne $corner || [dict get $row failed]} {
            continue
        }
        set registers [expr {[dict get $row flops] + [dict get $row srams]}]
        switch [dict get $row domain] {
            core_high_rate - fabric { incr functional $registers }
            scan_core - scan_fabric { incr scan $registers }
        }
    }
    if {$scan != $functional} {
        foreach domain {scan_core scan_fabric} {
            dict lappend verdicts $domain "$corner scan trees reach $scan registers, functional trees $functional"
        }
    }
}

# Detail of each domain
lappend lines ""
foreach row $results {
    if {[dict get $row failed]} {
        continue
    }
    lassign [dict get $row sram] sram_low sram_high
    lassign [dict get $row gate] gate_low gate_high
    lappend lines [format "%s, %s, %s corner, %s" [dict get $row domain] [dict get $row mode] [dict get $row corner] [dict get $row clock]]
    lappend lines "  parasitics: [dict get $row parasitics]"
    lappend lines [format "  tree: %d buffers and select gates, %d clock gates, %d levels, largest fanout %d" \
        [dict get $row cells] [dict get $row tree_gates] [dict get $row levels] [dict get $row fanout]]
    if {[llength [dict get $row earliest]]} {
        lappend lines [format "  earliest sink: %s at %.1f ps" {*}[dict get $row earliest]]
        lappend lines [format "  latest sink: %s at %.1f ps" {*}[dict get $row latest]]
    }
    if {[dict get $row srams]} {
        lappend lines [format "  SRAM clock pins: %.1f to %.1f ps" $sram_low $sram_high]
    }
    if {[dict get $row gates]} {
        lappend lines [format "  clock gate inputs: %.1f to %.1f ps" $gate_low $gate_high]
    }
    if {[dict get $row unreached]} {
        lappend lines "  without an arrival: [dict get $row first_unreached]"
    }
}

# Verdict per domain and overall
lappend lines ""
set failures 0
dict for {domain misses} $verdicts {
    if {[llength $misses]} {
        incr failures
        lappend lines "report_clock_tree: $domain FAIL ([join $misses {, }])"
    } else {
        lappend lines "report_clock_tree: $domain PASS"
    }
}
if {$failures} {
    lappend lines "report_clock_tree: FAIL, $failures of [dict size $verdicts] domains missed"
} else {
    lappend lines "report_clock_tree: PASS, all [dict size $verdicts] domains within $skew_limit ps skew and $insertion_limit ps insertion"
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts "report_clock_tree: report written to $report"
if {$failures} {
    exit 1
}
