# Fluting-DFE clock tree report

# Run: openroad -no_init -threads 4 -exit scripts/clock_report.tcl, once for
# each corner and mode, because with several corners in one session OpenSTA
# mixes their clock latencies.
# Settings from the environment: CLOCK_CORNER (SS, TT or FF), CLOCK_MODE
# (func or shift), CLOCK_SDC (default: constraints/MODE.sdc), CLOCK_DB
# (default: the ECO's 6_final.odb), CLOCK_SPEF (default: sign-off's extracted
# parasitics of the corner) and CLOCK_OUT (default: build/own_checks/clock_report).

set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/flow/results/asap7/fluting_dfe/eco
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set clocks {clk reg_clk}
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
set problems {}

proc say {message} {
    puts "clock_report: $message"
    flush stdout
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc existing {path what} {
    if {![file isfile $path]} {
        error "$what $path does not exist"
    }
    return $path
}

proc stamp {path} {
    return "[file tail $path] ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}])"
}

# Budgets of the tree from the layout settings, in ps
proc budget {name} {
    global root
    set handle [open $root/flow/layout.mk]
    set text [read $handle]
    close $handle
    if {![regexp -line "^export $name = (\\S+)\\s*$" $text -> value] || ![string is double -strict $value]} {
        error "flow/layout.mk sets no $name"
    }
    return $value
}

# Register clock latencies and pin slews
source [file join $root flow clock_common.tcl]

# Clock-path slew limits
proc clock_slew_limits {sdc clocks} {
    set text [string map [list "\\\n" " "] [read [set handle [open $sdc]]]]
    close $handle
    set limits {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {![string match set_max_transition* $line]} {
            continue
        }
        if {[string first -clock_path $line] < 0} {
            continue
        }
        if {![regexp {^set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)\s+(?:-\S+\s+)*\[(all_clocks|get_clocks\s+([^\]]+))\]} $line -> value kind names]} {
            error "unparsed clock-path slew limit in $sdc: $line"
        }
        set targets [expr {$kind eq "all_clocks" ? $clocks : [string map {\{ "" \} ""} $names]}]
        foreach clock $targets {
            if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
                dict set limits $clock $value
            }
        }
    }
    return $limits
}

# Clock tree pins
proc tree_pins {clock} {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set pending [list [get_nets [$port_net getName]]]
    set pins {}
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set iterator [$net pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            lappend pins $pin
            if {![$pin is_load]} {
                continue
            }
            set cell [[$pin instance] liberty_cell]
            if {$cell eq "NULL"} {
                continue
            }
            if {[$cell is_buffer] || [$cell is_inverter] || [string match ICG* [$cell name]]} {
                set outputs [[$pin instance] pin_iterator]
                while {[$outputs has_next]} {
                    set output [$outputs next]
                    if {[$output is_driver] && [$output net] ne "NULL"} {
                        lappend pending [$output net]
                    }
                }
                $outputs finish
            }
        }
        $iterator finish
    }
    return $pins
}

proc run {} {
    global root results platform clocks macros problems

    # Input files
    set corner [setting CLOCK_CORNER ""]
    if {$corner ni {SS TT FF}} {
        error "CLOCK_CORNER is '$corner', not SS, TT or FF"
    }
    set mode [setting CLOCK_MODE func]
    set database [existing [setting CLOCK_DB $results/6_final.odb] database]
    set sdc [existing [setting CLOCK_SDC $root/constraints/$mode.sdc] constraints]
    set spef [existing [setting CLOCK_SPEF $root/build/signoff/fluting_dfe/parasitics/$corner.spef] parasitics]
    set out [setting CLOCK_OUT $root/build/own_checks/clock_report]
    file mkdir $out
    set report [open $out/clock_$mode\_$corner.txt w]
    say "database [stamp $database]"
    say "constraints [stamp $sdc], mode $mode"
    say "parasitics [stamp $spef]"

    # Libraries of the corner
    define_corners $corner
    if {[file isfile $platform/liberty_suppressions.tcl]} {
        source $platform/liberty_suppressions.tcl
    }
    suppress_message STA 1111
    suppress_message STA 1140
    set count 0
    foreach flavour {L R SL} {
        foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
            read_liberty [existing $platform/lib/NLDM/asap7sc7p5t_[format $group ${flavour}VT_${corner}_nldm] library]
            incr count
        }
    }
    foreach macro $macros {
        read_liberty [existing $platform/lib/NLDM/$macro.lib library]
        incr count
    }
    say "corner $corner: $count libraries"

    # Layout, parasitics and constraints
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    set here [pwd]
    cd $root
    source $sdc
    cd $here
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    say "constraints read with the clock tree built, clocks propagated, extracted parasitics"

    # Every register clock pin has a clock
    # A register that the mode's constraints leave without a clock has no
    # setup or hold check in sign-off.
    set registers [all_registers -clock_pins]
    set unclocked {}
    foreach pin $registers {
        set latencies {}
        foreach clock $clocks {
            set latencies [dict merge $latencies [clock_latencies $pin $clock]]
        }
        if {![dict size $latencies]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    if {[llength $unclocked]} {
        lappend problems "[llength $unclocked] of [llength $registers] register clock pins have no clock in $mode, such as [join [lrange $unclocked 0 2] {, }]"
    }
    say "[expr {[llength $registers] - [llength $unclocked]}] of [llength $registers] register clock pins have a propagated clock in $mode"

    # Insertion delay and skew
    if {$corner ne "TT"} {
        set insertion_budget [budget CLOCK_INSERTION_$corner]
        set skew_budget [budget CLOCK_SKEW_$corner]
    }
    foreach clock $clocks {
        set sinks [all_registers -clock $clock -clock_pins]
        set macro_sinks 0
        foreach pin $sinks {
            if {[[[$pin instance] liberty_cell] name] in $macros} {
                incr macro_sinks
            }
        }
        if {![llength $sinks]} {
            lappend problems "$clock reaches no register"
            continue
        }
        set nominal {}
        set early {}
        set late {}
        foreach pin $sinks {
            set sides [clock_latencies $pin $clock]
            if {![dict exists $sides $corner min] || ![dict exists $sides $corner max]} {
                lappend problems "$clock at $corner: no propagated latency at [get_full_name $pin]"
                continue
            }
            set low [dict get $sides $corner min]
            set high [dict get $sides $corner max]
            lappend early $low
            lappend late $high
            lappend nominal [expr {($low + $high) / 2}]
            puts $report [format "latency %-7s %8.2f ps  %s" $clock [lindex $nominal end] [get_full_name $pin]]
        }
        if {![llength $nominal]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$nominal]
        set high [tcl::mathfunc::max {*}$nominal]
        set mean [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
        set skew [expr {$high - $low}]
        set line [format "%-7s %-5s %-2s %6d sinks (%d macros)  latency mean %6.1f min %6.1f max %6.1f ps  skew %5.1f ps  derated %6.1f to %6.1f ps" \
            $clock $mode $corner [llength $sinks] $macro_sinks $mean $low $high $skew \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        say $line
        puts $report $line
        if {$corner ne "TT"} {
            if {$high > $insertion_budget} {
                lappend problems [format "%s %s at %s: insertion delay %.1f ps over the budget of %s ps" $clock $mode $corner $high $insertion_budget]
            }
            if {$skew > $skew_budget} {
                lappend problems [format "%s %s at %s: skew %.1f ps over the budget of %s ps" $clock $mode $corner $skew $skew_budget]
            }
            say [format "%-7s %-5s %-2s budget: insertion %s ps, skew %s ps" $clock $mode $corner $insertion_budget $skew_budget]
        }
    }
    say "latency: rising edge at the register and macro clock pins, midway between the early and late derates"

    # Clock-path slew
    set limits [clock_slew_limits $sdc $clocks]
    if {![dict size $limits]} {
        say "[file tail $sdc] sets no clock-path slew limit (set_max_transition -clock_path): slews are reported, not judged"
    }
    foreach clock $clocks {
        set pins [tree_pins $clock]
        set limit [expr {[dict exists $limits $clock] ? [dict get $limits $clock] : ""}]
        foreach corner [list $corner] {
            set over 0
            set worst 0.0
            set worst_pin ""
            foreach pin $pins {
                set slew [pin_slew $pin $corner]
                set name [get_full_name $pin]
                set flag ""
                if {$limit ne "" && $slew > $limit} {
                    incr over
                    set flag " OVER $limit"
                    if {$over <= 10} {
                        lappend problems [format "%s at %s: slew %.1f ps at %s, limit %s ps" $clock $corner $slew $name $limit]
                    }
                }
                puts $report [format "slew %-7s %-4s %8.2f ps  %s%s" $clock $corner $slew $name $flag]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $name
                }
            }
            if {$over > 10} {
                lappend problems "$clock at $corner: [expr {$over - 10}] more pins over the slew limit"
            }
            set judged [expr {$limit eq "" ? "no limit" : "limit $limit ps, $over over"}]
            say [format "%-7s %-4s %6d tree pins, worst slew %.1f ps at %s (%s)" $clock $corner [llength $pins] $worst $worst_pin $judged]
        }
    }
    close $report
    say "per-pin latencies and slews in $out/clock_$mode\_$corner.txt"
    return "clk and reg_clk in $mode at $corner within budget"
}

# Final verdict
if {[catch {run} summary]} {
    lappend problems "cannot run: $summary"
}
if {[llength $problems]} {
    foreach problem $problems {
        puts "    $problem"
    }
    puts "clock_report FAIL: [llength $problems] problem(s)"
    exit 1
}
puts "clock_report PASS: $summary"
exit 0
