# Clock root tracing

# Trace a clock pin back through clock gates and buffers to the core mux gate or a clock port
proc scan_clock_root {net} {
    set key [$net getId]
    if {![info exists ::scan_roots($key)]} {
        set ::scan_roots($key) [scan_trace_root $net]
    }
    return $::scan_roots($key)
}

proc scan_trace_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver_term [$net getFirstOutput]
        if {$driver_term eq "NULL"} {
            return ""
        }
        set driver [$driver_term getInst]
        set master [[$driver getMaster] getName]
        if {[string match AO222* $master] && [string match clock_mux* [$driver getName]]} {
            return core
        } elseif {[string match AO22x* $master] && [string match fabric_clock_select* [$driver getName]]} {
            set net [[$driver findITerm A1] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
