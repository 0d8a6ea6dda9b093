# Fluting-DFE routed ECO: threshold-voltage swaps on the routed database
#
# Every change here swaps a cell for its twin of another threshold voltage
# (the _R, _L and _SL cells of a function share their footprint and pins),
# so no wire moves: the stage needs no routing, only a new GDS. New cells
# would need the detailed router, and on run 8's routed database it swept
# the whole die again instead of the changed nets (1.19 million markers
# and 41 GB in one try, 28 GB at a fifth of the die in another). Those
# sessions had extracted parasitics and run the global router's incremental
# mode; trials since showed that the extraction drops the router's patches
# from every net's wire, and that ending the incremental global route
# destroys the wires of every net on a changed cell. The resizer's
# repair_timing stopped in the global router's bookkeeping when it swapped
# a cell with no global routes loaded, so the swaps are made here with
# odb's swapMaster, which leaves every wire as it was.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join $::env(FLOW_SCRIPTS) clock_common.tcl]

# Time the routed wires at both corners, from the parasitics that the
# final report extracted from the same wires. Extracting here instead would
# rewrite every net's wire for the extractor and drop the router's patches
# (a trial on run 8 lost 83,000 of them on M2 to M7).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc footprints {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set found [$inst getName] [list [$master getWidth] [$master getHeight] [$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# The twin of a cell at another threshold voltage, or NULL
proc twin {inst flavour} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$flavour" other] || $other eq $name} {
        return NULL
    }
    return [[ord::get_db] findMaster $other]
}

proc flavour {inst} {
    regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> found
    return $found
}

proc ps {value} {
    return [format %.1f $value]
}

proc summary {when} {
    puts "eco: $when: setup [ps [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [ps [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

set before [footprints $block]
set swaps 0
summary "routed design"

# Swap cells along the worst paths of one side until each path has its
# margin. A cell is swapped only where the other side keeps its own margin
# through the cell's outputs. The paths are read before the first swap,
# which leaves the timer's path objects behind.
proc swap_along {side margin other guard} {
    set paths {}
    foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_driver] && [$pin instance] ne "NULL"} {
                lappend cells [$pin instance]
            }
        }
        lappend paths [list [get_property $path endpoint] [lreverse $cells]]
    }
    set label [dict get {max setup min hold} $side]
    set count 0
    foreach entry $paths {
        lassign $entry end cells
        foreach cell $cells {
            set slack [get_property $end slack_$side]
            if {$slack >= $margin} {
                break
            }
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} {
                continue
            }
            set kept {}
            set pins [$cell pin_iterator]
            while {[$pins has_next]} {
                set output [$pins next]
                if {[$output is_driver]} {
                    lappend kept [get_property $output slack_$other]
                }
            }
            $pins finish
            if {![llength $kept] || [tcl::mathfunc::min {*}$kept] < $guard} {
                continue
            }
            set now [flavour $inst]
            if {$side eq "max"} {
                set master [twin $inst [expr {$now eq "R" ? "L" : "SL"}]]
            } else {
                set master [twin $inst [expr {$now eq "SL" ? "L" : "R"}]]
            }
            if {$master eq "NULL"} {
                continue
            }
            puts "eco: $label [ps $slack] ps at [get_full_name $end], [$inst getName] [[$inst getMaster] getName] -> [$master getName]"
            $inst swapMaster $master
            incr count
        }
        puts "eco: $label [ps [get_property $end slack_$side]] ps at [get_full_name $end] after its swaps"
    }
    return $count
}

# Setup: paths under 10 ps of slack at SS take faster twins, where hold
# keeps 15 ps
incr swaps [swap_along max 10 min 15]
summary "after setup swaps"

# Slew: a net whose loads see a slower edge than Liberty's 320 ps, less 5%,
# gets the fastest twin of its driver
set limit [expr {320 * 0.95}]
set slow_nets {}
foreach net [get_nets -hierarchical *] {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        foreach corner $::env(CORNERS) {
            set worst [expr {max($worst, [pin_slew $pin $corner])}]
        }
    }
    if {$worst > $limit} {
        lappend slow_nets [list $net $worst]
    }
}
foreach entry $slow_nets {
    lassign $entry net worst
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "eco: net [get_full_name $net] at [ps $worst] ps has no single driving pin, left"
        continue
    }
    set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
    set master [twin $inst SL]
    if {$master eq "NULL"} {
        puts "eco: net [get_full_name $net] at [ps $worst] ps, driver [$inst getName] has no faster twin, left"
        continue
    }
    puts "eco: net [get_full_name $net] at [ps $worst] ps, driver [$inst getName] [[$inst getMaster] getName] -> [$master getName]"
    $inst swapMaster $master
    incr swaps
}
summary "after slew swaps"

# Hold: paths under 5 ps of slack at FF take slower twins, where setup
# keeps 25 ps
incr swaps [swap_along min 5 max 25]
summary "after hold swaps"

# No cell may move, change size, appear or go: the wires stay as routed
set after [footprints $block]
if {[dict size $after] != [dict size $before]} {
    error "eco: the cell count changed from [dict size $before] to [dict size $after]"
}
dict for {name shape} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $shape} {
        error "eco: $name changed its footprint or place"
    }
}
puts "eco: [llength [dict keys $after]] cells in place, $swaps threshold-voltage swaps"
report_check_types -max_slew -max_capacitance -violators

write_db [file join $::env(ECO_RESULTS) 6_1_fill.odb]
write_sdc -no_timestamp [file join $::env(ECO_RESULTS) 6_1_fill.sdc]
