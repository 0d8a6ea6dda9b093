# Fluting-DFE clock tree finish

set block [ord::get_db_block]

# Take the registers off the trunk
# The tree builder can leave a register on a net that drives leaf buffers,
# where it sees the trunk's slow edge: run 17's u_stage2.p1_valid, 39 um
# from a BUFx24 on a level-5 net, read 67.9 ps at TT against the limit of
# 60 ps. Each such register moves to the leaf below that net whose buffer
# is nearest to it.
set lifted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaves {}
    set registers {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves [list $inst $output]
            }
        } elseif {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
            lappend registers $term
        }
    }
    if {![llength $leaves] || ![llength $registers]} {
        continue
    }
    foreach term $registers {
        lassign [[$term getInst] getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [lindex $leaf 1]]
            }
        }
        $term disconnect
        $term connect [lindex $best 1]
        incr lifted
        puts [format "cts: %s moved from trunk net %s to %s (%.1f um)" [[$term getInst] getName] [$net getName] \
            [[lindex $best 1] getName] [ord::dbu_to_microns [lindex $best 0]]]
    }
}
puts "cts: $lifted registers taken off the trunk"

# Find each leaf net of a clock that no clock gate stops, by its driver
proc free_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [$clock getNet]
        if {[dict exists $leaves [$net getName]]} {
            continue
        }
        set port ""
        set driver NULL
        set trace $net
        while {$trace ne "NULL"} {
            if {[llength [$trace getBTerms]]} {
                set port [[lindex [$trace getBTerms] 0] getName]
                break
            }
            set source NULL
            foreach term [$trace getITerms] {
                if {[$term isOutputSignal]} {
                    set source [$term getInst]
                }
            }
            if {$source eq "NULL" || [string match ICG* [[$source getMaster] getName]]} {
                break
            }
            if {$driver eq "NULL"} {
                set driver $source
            }
            set trace [[$source findITerm A] getNet]
        }
        if {$port ne "" && $driver ne "NULL"} {
            dict set leaves [$net getName] [list $port $net {*}[$driver getLocation]]
        }
    }
    return $leaves
}

# The buffer that drives a leaf net, or NULL
proc leaf_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# A buffer like a leaf buffer, on the same input net, placed at x y, with
# a clock net of its own for the pins that leave the leaf
proc sibling_buffer {block leaf_buffer buffer_name net_name x y} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Hang each SRAM clock pin on the nearest free leaf of its clock
set leaves [free_leaves $block]
set ::sram_clock_buffers {}
foreach entry $::sram_clock_pins {
    lassign $entry inst clock
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf port net leaf_x leaf_y
        if {$port ne $clock} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "no free leaf of $clock for [$inst getName]"
    }

    # Drive the pin from a buffer of its own beside the leaf buffer
    # Hung on the leaf itself, the macro pin was its far load and slowed the
    # whole leaf: on run 9's placement the context memory's leaf read 44.7 ps
    # at SS, and 18.8 ps with the pin on a buffer of its own. The buffer
    # shares the leaf buffer's input net, so the pin stays within about 10 ps
    # of the leaf's registers.
    set leaf_buffer [leaf_driver [lindex $best 1]]
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    set index [llength $::sram_clock_buffers]
    set buffer [sibling_buffer $block $leaf_buffer sram_clkbuf_$index sram_clknet_$index \
        [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]]
    $pin connect [[$buffer findITerm Y] getNet]
    lappend ::sram_clock_buffers $buffer
    puts "cts: [$inst getName] clocked from [$buffer getName] beside [$leaf_buffer getName], [format %.1f [ord::dbu_to_microns [lindex $best 0]]] um away"
}

# Order each scan chain leaf by leaf
# Stitched by location after global placement, neighbouring flops in a chain
# often hang on different leaves of the tree, and in shift mode every such
# hop needs hold delay as large as the skew between the leaves. Flops on one
# leaf net see nearly the same edge, and a flop's clock-to-output at FF
# exceeds the scan input's hold time, uncertainty and margin together. So
# each chain keeps its members, its first and its last flop, and visits its
# leaves in the order in which the placed chain passed them (the mean of
# their flops' positions), each leaf's flops nearest first.
proc read_chains {path} {
    set chains {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        # names keep their backslashes, so the line is not read as a list
        lassign [regexp -all -inline {\S+} $line] index clock position name
        dict lappend chains $index [list $clock $name]
    }
    close $file
    return $chains
}

proc leaf_order {block insts} {
    set first [lindex $insts 0]
    set last [lindex $insts end]
    set leaves {}
    set position 0
    foreach inst [lrange $insts 1 end-1] {
        incr position
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set total 0
        foreach member $members {
            incr total [lindex $member 0]
        }
        lappend groups [list [expr {double($total) / [llength $members]}] [lmap member $members {lindex $member 1}]]
    }
    set order [list $first]
    lassign [$first getLocation] x y
    foreach group [lsort -real -index 0 $groups] {
        set left [lindex $group 1]
        while {[llength $left]} {
            set best 0
            set best_distance ""
            set index 0
            foreach inst $left {
                lassign [$inst getLocation] inst_x inst_y
                set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $inst
            lassign [$inst getLocation] x y
        }
    }
    lappend order $last
    return $order
}

# Remove the buffers that drove only relinked scan inputs, back to the flop
proc drop_idle_buffers {nets} {
    set dropped 0
    set gone {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $gone $net]} {
            continue
        }
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || ![[$inst findITerm Y] isOutputSignal]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict set gone $net 1
        incr dropped
        if {$input ne "NULL"} {
            lappend nets $input
        }
    }
    return $dropped
}

proc chain_length {insts} {
    set total 0
    foreach previous [lrange $insts 0 end-1] inst [lrange $insts 1 end] {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [format %.0f [ord::dbu_to_microns $total]]
}

proc leaf_hops {insts} {
    set hops 0
    foreach previous [lrange $insts 0 end-1] inst [lrange $insts 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr hops
        }
    }
    return $hops
}

set report {}
set relinked {}
dict for {index entries} [read_chains $::env(SCAN_CHAINS_FILE)] {
    set clock [lindex $entries 0 0]
    set insts [lmap entry $entries {$block findInst [lindex $entry 1]}]
    if {"NULL" in $insts} {
        error "scan chain $index names a flop that the database does not hold"
    }
    set order [leaf_order $block $insts]
    set before [leaf_hops $insts]
    set after [leaf_hops $order]
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        set input [$inst findITerm SI]
        lappend relinked [$input getNet]
        $input disconnect
        $input connect [[$previous findITerm QN] getNet]
    }
    set position 0
    foreach inst $order {
        lappend report "$index $clock $position [$inst getName]"
        incr position
    }
    puts "cts: chain $index on $clock, [llength $order] flops, hops between leaves $before before and $after after ordering, [chain_length $insts] um before and [chain_length $order] um after"
}
puts "cts: removed [drop_idle_buffers [lsort -unique $relinked]] buffers left without a load by the new chain order"
set file [open $::env(SCAN_CHAINS_CTS_FILE) w]
puts $file "# chain clock position instance (every stage inverts: SI to QN), ordered by clock leaf after the tree"
puts $file [join $report \n]
close $file

# Double spacing on the trunk, the clock nets that feed no sink
# The rule keeps the default width, because ASAP7 allows only the widths of
# each layer's width table, and twice the minimum is not among them.
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] in {CLK clk}} {
            incr sinks
        }
    }
    if {!$sinks} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "cts: clock_trunk rule on $trunk trunk nets"

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# Clock the port registers near the mean arrival
# Port budgets count from the mean clock arrival at the registers, so a
# register on a port path that the tree clocks far from the mean spends the
# difference out of its port's budget, and sign-off holds such registers to
# the mean. Each free-running one more than 10 ps from the mean at SS moves
# to the free leaf net within 60 um whose arrival lies nearest the mean, at
# most ten to a leaf so that its edge stays sharp. A gated register stays
# behind its gate.
source [file join $::env(FLOW_SCRIPTS) clock_common.tcl]

# Bypass the tree builder's surplus delay buffers
# Latency balancing put 0 to 10 delay buffers (about 25 ps each at SS) on
# the branches, and in run 9 the branches' mean arrivals at SS then spread
# from 428 ps behind the nested clock gates to 520 ps, 113 ps of skew. The
# latest delay buffer goes while every leaf below it stays at or above the
# first percentile of the register arrivals at SS. One clock pin stands for
# each leaf, and each round of bypasses counts 25 ps a buffer before the
# timer reads the tree again, because reading it after every buffer took
# 40 s a buffer.
proc term_pin {term} {
    return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc sinks_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$current eq "NULL"} {
            continue
        }
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                if {[[$term getMTerm] getName] eq "CLK"} {
                    lappend pending [[$inst findITerm GCLK] getNet]
                }
            } elseif {[[$term getMTerm] getName] in {CLK clk}} {
                lappend found $term
            }
        }
    }
    return $found
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set times {}
foreach pin [all_registers -clock clk -clock_pins] {
    set time [clock_arrival $pin clk slow]
    if {$time ne ""} {
        lappend times $time
    }
}
set times [lsort -real $times]
set floor [lindex $times [expr {[llength $times] / 100}]]
set bypassed 0
set below {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
        set sampled {}
        foreach term [sinks_below [[$inst findITerm Y] getNet]] {
            if {![dict exists $sampled [$term getNet]]} {
                dict set sampled [$term getNet] [term_pin $term]
            }
        }
        dict set below $inst [dict values $sampled]
    }
}
while 1 {
    set known {}
    set round 0
    while 1 {
        set best ""
        dict for {inst pins} $below {
            set earliest ""
            foreach pin $pins {
                if {![dict exists $known $pin]} {
                    dict set known $pin [clock_arrival $pin clk slow]
                }
                set time [dict get $known $pin]
                if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
                    set earliest $time
                }
            }
            if {$earliest eq "" || $earliest - 25 < $floor} {
                continue
            }
            if {$best eq "" || $earliest > [lindex $best 1]} {
                set best [list $inst $earliest]
            }
        }
        if {$best eq ""} {
            break
        }
        set inst [lindex $best 0]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach term [$output getITerms] {
            if {[$term getInst] ne $inst} {
                $term disconnect
                $term connect $input
            }
        }
        puts [format "cts: delay buffer %s bypassed, earliest clock pin below it at %.1f ps at SS" [$inst getName] [lindex $best 1]]
        foreach pin [dict get $below $inst] {
            if {[dict get $known $pin] ne ""} {
                dict set known $pin [expr {[dict get $known $pin] - 25}]
            }
        }
        set below [dict remove $below $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr bypassed
        incr round
    }
    if {!$round} {
        break
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
puts [format "cts: %d delay buffers bypassed above a floor of %.1f ps at SS" $bypassed $floor]

proc port_registers {block} {
    set inputs {}
    foreach port [all_inputs] {
        if {![string match scan_* [get_name $port]] && [get_name $port] ni {clk reg_clk}} {
            lappend inputs $port
        }
    }
    set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_name $port}] scan_*]
    set found {}
    foreach end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
        dict set found [get_full_name [[get_property $end endpoint] instance]] 1
    }
    foreach end [find_timing_paths -to [get_ports $outputs] -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint -path_delay max] {
        set start [get_property $end startpoint]
        if {[$start instance] ne "NULL"} {
            dict set found [get_full_name [$start instance]] 1
        }
    }
    set registers {}
    foreach name [dict keys $found] {
        # the database keeps the brackets of a name escaped
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend registers $inst
        }
    }
    return $registers
}

# The arrivals are read from the timer's paths, which a slack query computes
sta::worst_slack_cmd max
set mean_pins [all_registers -clock clk -clock_pins]
set total 0.0
set counted 0
foreach pin $mean_pins {
    set time [clock_arrival $pin clk slow]
    if {$time ne ""} {
        set total [expr {$total + $time}]
        incr counted
    }
}
if {!$counted} {
    error "no clock arrival at the register clock pins of clk"
}
set mean [expr {$total / $counted}]
puts [format "cts: clk arrives at %d register clock pins at a mean of %.1f ps at SS" $counted $mean]

# Candidate nets: each free leaf of clk, with the arrival at one of its loads
# and the place of its driver. The nets above the leaves drive the large leaf
# buffers over long wires, and a register there would see their slow edges.
set candidates {}
dict for {name leaf} [free_leaves $block] {
    lassign $leaf port net x y
    if {$port ne "clk"} {
        continue
    }
    set time ""
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            set time [clock_arrival [term_pin $term] clk slow]
            break
        }
    }
    lappend candidates [list $net $x $y $time]
}

set taken {}
set moves {}
set moved 0
set kept 0
set gated 0
foreach inst [port_registers $block] {
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set time [clock_arrival [term_pin $clock] clk slow]
    if {$time eq "" || abs($time - $mean) <= 10} {
        continue
    }
    if {[lsearch -exact -index 0 $candidates $net] < 0} {
        incr gated
        puts [format "cts: port register %s is %+.1f ps from the mean behind a clock gate, left in place" [$inst getName] [expr {$time - $mean}]]
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate $candidates {
        lassign $candidate other other_x other_y other_time
        if {$other_time eq "" || abs($other_x - $x) + abs($other_y - $y) > [ord::microns_to_dbu 60]} {
            continue
        }
        if {[dict exists $taken $other] && [dict get $taken $other] >= 10} {
            continue
        }
        if {[llength [$other getITerms]] > 24} {
            continue
        }
        if {$best eq "" || abs($other_time - $mean) < abs([lindex $best 1] - $mean)} {
            set best [list $other $other_time]
        }
    }
    if {$best eq "" || abs([lindex $best 1] - $mean) >= abs($time - $mean) - 10} {
        incr kept
        puts [format "cts: port register %s is %+.1f ps from the mean with no nearer net within 60 um" [$inst getName] [expr {$time - $mean}]]
        continue
    }
    dict set moves $inst [list $net [lindex $best 0]]
    $clock disconnect
    $clock connect [lindex $best 0]
    dict incr taken [lindex $best 0]
    incr moved
    puts [format "cts: port register %s moved from %+.1f ps to about %+.1f ps, onto %s" [$inst getName] \
        [expr {$time - $mean}] [expr {[lindex $best 1] - $mean}] [[lindex $best 0] getName]]
}
puts "cts: $moved port registers moved nearer the mean, $kept without a nearer net, $gated gated"

# Keep the edges sharp on the leaves that took registers
# A register moved up to 60 um from its new leaf's driver, or a leaf loaded
# with ten more, can see a clock edge slower than sign-off's limit of 60 ps
# at the typical corner (run 8: 15 pins at up to 70 ps). On the leaves that
# took registers in run 9, sign-off's routed slew at TT exceeded the
# placement estimate at SS by up to 9.2 ps (leaf 95, 28 loads), so each such
# leaf is read at SS, and while any of its register clock pins is over 42 ps,
# the moved register farthest from its driver goes back to its own leaf.
# That leaves 54 ps at TT with 2.8 ps to spare.
proc leaf_slew {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
            set worst [expr {max($worst, [pin_slew [term_pin $term] slow])}]
        }
    }
    return $worst
}

proc driver_distance {net inst} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] x y
            lassign [$inst getLocation] inst_x inst_y
            return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        }
    }
    error "clock net [$net getName] has no driver"
}

set returned 0
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {leaf count} $taken {
    while {[set slew [leaf_slew $leaf]] > 42} {
        set farthest ""
        dict for {inst move} $moves {
            lassign $move home onto
            if {$onto ne $leaf} {
                continue
            }
            set distance [driver_distance $leaf $inst]
            if {$farthest eq "" || $distance > [lindex $farthest 1]} {
                set farthest [list $inst $distance]
            }
        }
        if {$farthest eq ""} {
            puts [format "cts: leaf %s at %.1f ps at SS with no moved register left on it" [$leaf getName] $slew]
            break
        }
        set inst [lindex $farthest 0]
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect [lindex [dict get $moves $inst] 0]
        set moves [dict remove $moves $inst]
        incr returned
        puts [format "cts: leaf %s at %.1f ps at SS, port register %s (%.1f um from its driver) returned to its own leaf" \
            [$leaf getName] $slew [$inst getName] [ord::dbu_to_microns [lindex $farthest 1]]]
        estimate_parasitics -placement
        sta::worst_slack_cmd max
    }
}
puts "cts: [dict size $moves] port registers stay moved, $returned returned for clock slew"

# Move far clock pins to a nearer leaf of the same branch
# The placement estimate misses the routed slew most where a clock pin lies
# far from its leaf buffer (run 9: up to 3.7 ps under 10 um, 11.2 ps at 30
# to 40 um, 22.8 ps at 40 to 50 um). A register more than 40 um from its leaf
# buffer moves to the nearest leaf behind the same clock gate or port whose
# buffer is within 20 um of it, has at most 24 loads and arrives within
# 20 ps at SS. Port registers moved above stay where they are.
proc leaf_root {net} {
    set trace $net
    while {$trace ne "NULL"} {
        if {[llength [$trace getBTerms]]} {
            return [[lindex [$trace getBTerms] 0] getName]
        }
        set source NULL
        foreach term [$trace getITerms] {
            if {[$term isOutputSignal]} {
                set source [$term getInst]
            }
        }
        if {$source eq "NULL"} {
            return ""
        }
        if {[string match ICG* [[$source getMaster] getName]]} {
            return [$source getName]
        }
        set trace [[$source findITerm A] getNet]
    }
    return ""
}

proc leaf_time {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
            return [clock_arrival [term_pin $term] clk slow]
        }
    }
    return ""
}

set branches {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [leaf_driver $net] eq "NULL"} {
        continue
    }
    set registers 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers} {
        dict lappend branches [leaf_root $net] $net
    }
}
set rehomed 0
set stranded {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [dict exists $moves $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [$clock getNet]
    set driver [leaf_driver $net]
    if {$driver eq "NULL" || ![dict exists $branches [leaf_root $net]] || [driver_distance $net $inst] <= [ord::microns_to_dbu 40]} {
        continue
    }
    set time [clock_arrival [term_pin $clock] clk slow]
    lassign [$inst getLocation] x y
    set best ""
    foreach other [dict get $branches [leaf_root $net]] {
        if {$other eq $net || [llength [$other getITerms]] > 24} {
            continue
        }
        lassign [[leaf_driver $other] getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance > [ord::microns_to_dbu 20]} {
            continue
        }
        set other_time [leaf_time $other]
        if {$time ne "" && $other_time ne "" && abs($other_time - $time) > 20} {
            continue
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    if {$best eq ""} {
        puts [format "cts: %s is %.1f um from its leaf buffer with no nearer leaf of its branch" [$inst getName] [ord::dbu_to_microns [driver_distance $net $inst]]]
        dict lappend stranded [$net getName] $inst
        continue
    }
    $clock disconnect
    $clock connect [lindex $best 1]
    incr rehomed
    puts [format "cts: %s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
        [ord::dbu_to_microns [driver_distance $net $inst]] [[lindex $best 1] getName] [ord::dbu_to_microns [lindex $best 0]]]
}
puts "cts: $rehomed far clock pins moved to a nearer leaf of their branch"

# Give the far clock pins left on a leaf a buffer of their own
# Where no nearer leaf of the branch can take them, a leaf's far pins go on a
# buffer at their centre that shares the leaf buffer's input net, as the
# SRAM clock pins do. They keep the leaf's arrival without its long wire,
# on which run 10's estimate read 59.7 ps at SS for five packer registers
# 68 um from their leaf buffer.
set split 0
dict for {name registers} $stranded {
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [sibling_buffer $block [leaf_driver [$block findNet $name]] far_clkbuf_$split far_clknet_$split \
        [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
    foreach inst $registers {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect [[$buffer findITerm Y] getNet]
    }
    puts "cts: [llength $registers] far clock pins of $name on [$buffer getName]"
    incr split
}
puts "cts: $split leaves gave their far clock pins a buffer of their own"
estimate_parasitics -placement

# Read the constraints again on the finished tree
# The port budgets count from a reference register that at_mean_arrival
# picks when the constraints are read. Picked above, before the delay
# buffers were bypassed and registers moved, run 10's reference arrived
# 15.5 ps after the mean at FF by the end of this stage (13.5 ps after
# routing), so the port paths were repaired short, and sign-off, which
# picks again, read -16.1 ps of hold from sw_wide to u_control.request_wide.
source $::env(FUNC_SDC)

# Repair setup and hold at both corners
# The platform bars the HB delay cells with every other weak cell. Hold
# repair may use them: one gives about 35 ps at FF, what an SRAM input lacks
# (50 ps of hold against a pin register's clock-to-output), where two to
# three buffers would otherwise crowd each macro's pin face.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supply pins of the new cells
global_connect
