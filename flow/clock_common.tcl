# Fluting-DFE clock arrival and slew readings
# Shared by the clock tree stage (flow/cts_finish.tcl) and the clock report
# (scripts/clock_report.tcl), so that both read a register's clock edge the
# same way.

# Rising-edge clock latency at a pin, in ps, for each corner and each of the
# early (min) and late (max) derates. A path's tag reads "index corner
# edge-and-side clock source-edge (clock prop) ...". The timer fills the
# paths only once a slack query has run.
proc clock_latencies {pin clock} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set source [sta::find_clock $clock]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark]} {
                continue
            }
            if {$name ne $clock} {
                continue
            }
            set edge_time [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]
            dict set found $corner $side [expr {([$path arrival] - $edge_time) * 1e12}]
        }
        $paths finish
    }
    return $found
}

# Latency midway between the early and late derates at one corner, in ps,
# or "" where the pin has no propagated clock
proc clock_arrival {pin clock corner} {
    set found [clock_latencies $pin $clock]
    if {![dict exists $found $corner min] || ![dict exists $found $corner max]} {
        return ""
    }
    return [expr {([dict get $found $corner min] + [dict get $found $corner max]) / 2}]
}

# Worst rising or falling slew at a pin at one corner, in ps
proc pin_slew {pin corner} {
    set scene [sta::find_scene $corner]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
        }
    }
    return $worst
}
