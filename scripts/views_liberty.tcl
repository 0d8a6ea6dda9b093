# Fluting-DFE timing model of one mode at one corner

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views_liberty: $name is not set"
    }
    return $::env($name)
}

proc say {text} {
    puts "views_liberty: $text"
    flush stdout
}

set database [setting VIEWS_DB]
set spef [setting VIEWS_SPEF]
set sdc [setting VIEWS_SDC]
set corner [setting VIEWS_CORNER]
set mode [setting VIEWS_MODE]
set library [setting VIEWS_LIBRARY]
set out [setting VIEWS_LIB_OUT]
set facts [setting VIEWS_FACTS]

# Read the libraries of the corner
suppress_message STA 1212
foreach file [setting VIEWS_LIBS] {
    read_liberty $file
}
say "$mode $corner: [llength [setting VIEWS_LIBS]] libraries"

# Read the final layout and its parasitics
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
say "read [file tail $database] and [file tail $spef]"

# Read the constraints with the clock tree built
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
say "read [file tail $sdc], clocks propagated"

# Report the worst slack as a cross-check of the session
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
say [format "worst setup slack %.1f ps, hold slack %.1f ps" $setup $hold]

# Measure each clock's arrival at its registers
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set clocks {}
foreach clock [lsort [dict keys $arrivals]] {
    set times {}
    dict for {pin corners} [dict get $arrivals $clock] {
        dict for {name seconds} $corners { lappend times [expr {$seconds * 1e12}] }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend clocks [format {"%s": {"registers": %d, "min_ps": %.2f, "max_ps": %.2f, "mean_ps": %.2f, "spread_ps": %.2f}} \
        $clock [llength $times] $low $high $mean [expr {$high - $low}]]
    say [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $clock [llength $times] $low $high $mean]
}

# Sum the leakage of every instance
set leakage 0.0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set leakage [expr {$leakage + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]
}
say [format "leakage %.4f mW" [expr {$leakage * 1e3}]]

# Write the timing model
write_timing_model -library_name $library -cell_name [[ord::get_db_block] getName] $out
say "wrote $out"

# Measure each port's slack with and without the derates
# write_timing_model leaves set_timing_derate out of the arcs, so views.py
# moves each port's arcs by the slack that the derates take at that port,
# edge by edge. The outputs are measured at the constraints' load and at
# VIEWS_LOAD_STEP times that load, since the derate grows with the output's
# delay. The block's own slacks, with the derates, are what views.py times
# each model against.
source [file join [file dirname [info script]] views_slacks.tcl]
set load [setting VIEWS_LOAD]
set loaded [expr {[setting VIEWS_LOAD_STEP] * $load}]
set slacks {}
lappend slacks [format {"block": %s} [port_slacks]]
set_load $loaded [all_outputs]
lappend slacks [format {"block_loaded": %s} [port_slacks]]
unset_timing_derate
lappend slacks [format {"plain_loaded": %s} [port_slacks]]
set_load $load [all_outputs]
lappend slacks [format {"plain": %s} [port_slacks]]
say [format "port slacks measured at %s and %s fF, with and without the derates" $load $loaded]

# List the ports for the model's wrapper
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    lappend ports [format {"%s": "%s"} [get_full_name $port] [get_property $port direction]]
}

# Write the session's figures for views.py
set handle [open $facts w]
puts $handle [format {{"mode": "%s", "corner": "%s", "setup_slack_ps": %.2f, "hold_slack_ps": %.2f, "leakage_mw": %.6f, "clocks": {%s}, "load_ff": %s, "slacks": {%s}, "ports": {%s}}} \
    $mode $corner $setup $hold [expr {$leakage * 1e3}] [join $clocks ", "] $load [join $slacks ", "] [join $ports ", "]]
close $handle
say "wrote $facts"
