# Fluting-DFE power of each instance

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views_power: $name is not set"
    }
    return $::env($name)
}

proc say {text} {
    puts "views_power: $text"
    flush stdout
}

proc in_use {pin} {
    expr {![$pin is_pwr_gnd] && [$pin net] ne "NULL"}
}

set step [setting VIEWS_STEP]
set database [setting VIEWS_DB]
set corner [setting VIEWS_CORNER]

# Read the libraries and the final layout
suppress_message STA 1212
foreach file [setting VIEWS_LIBS] {
    read_liberty $file
}
read_db $database
say "$step $corner: read [llength [setting VIEWS_LIBS]] libraries and [file tail $database]"

if {$step eq "classify"} {
    # Read the mode's constraints with the clock tree built
    set sdc [setting VIEWS_SDC]
    set ::clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max
    say "read [file tail $sdc]"

    # Mark the clock pins behind each clock gate
    set gated {}
    set front [get_pins -hierarchical -filter "lib_pin_name == GCLK"]
    say "[llength $front] clock gates"
    while {[llength $front]} {
        set next {}
        foreach pin $front {
            dict set gated [get_full_name $pin] 1
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                dict set gated [get_full_name $load] 1
                set inst [get_cells -of_objects $load]
                set cell [get_lib_cells -quiet -of_objects $inst]
                if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
                    lappend next {*}[get_pins -of_objects $inst -filter "direction == output"]
                }
            }
        }
        set front $next
    }
    say "[dict size $gated] clock pins behind the gates"

    # Classify each instance by its clock role and domain, and list the clock pins
    set classes [open [setting VIEWS_CLASSES] w]
    set clock_pins [open [setting VIEWS_CLOCK_PINS] w]
    set count 0
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} continue
        set clocked_in 0
        set clocked_out 0
        set driven 0
        set domains {}
        foreach pin [get_pins -of_objects $inst] {
            if {![in_use $pin]} continue
            set output [expr {[get_property $pin direction] eq "output"}]
            if {[sta::is_clock $pin]} {
                if {$output} { set clocked_out 1 } else { set clocked_in 1 }
                set periods {}
                foreach clock [get_property $pin clocks] {
                    lappend domains [get_name $clock]
                    lappend periods [$clock period]
                }
                set name [get_full_name $pin]
                if {![llength $periods]} continue
                puts $clock_pins [join [list $name [expr {2.0 / [tcl::mathfunc::min {*}$periods]}] [dict exists $gated $name]] \t]
            } elseif {$output} {
                set driven 1
                foreach clock [get_property $pin clock_domains] { lappend domains [get_name $clock] }
            }
        }
        set cell [get_property $inst ref_name]
        if {[string match fakeram* $cell]} {
            set role macro
        } elseif {$clocked_out || ($clocked_in && !$driven)} {
            set role clock_tree
        } elseif {$clocked_in} {
            set role register
        } else {
            set role logic
        }
        puts $classes [join [list [get_full_name $inst] $cell $role [join [lsort -unique $domains] +]] \t]
        incr count
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            puts $clock_pins [join [list [get_full_name $source] [expr {2.0 / [$clock period]}] 0] \t]
        }
    }
    close $classes
    close $clock_pins
    say "$count instances classified"
    exit
}

# Read the parasitics, and the drivers and loads without clocks
# With clocks defined, the timer puts their activity on the clock pins in
# place of the simulated one, so none is defined here.
set spef [setting VIEWS_SPEF]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source [setting VIEWS_PORTS_SDC]
say "read [file tail $spef] and the drivers and loads"

# Read the clock pins' rates for the idle cases
set clock_rate {}
set gated {}
set handle [open [setting VIEWS_CLOCK_PINS]]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name density behind
    dict set clock_rate $name $density
    if {$behind} { dict set gated $name 1 }
}
close $handle
say "[dict size $clock_rate] clock pins, [dict size $gated] behind the gates"

set instances {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] ne "NULL"} { lappend instances $inst }
}

# Write each instance's power in one activity case
proc record {handle case} {
    foreach inst $::instances {
        set power [sta::instance_power $inst [sta::cmd_scene]]
        puts $handle [join [list $case [get_full_name $inst] {*}$power] \t]
    }
}

set handle [open [setting VIEWS_TABLE] w]
puts $handle "case\tinstance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# Workload window, as simulated
namespace eval ::so {}
source [setting VIEWS_ACTIVITY]
set origins {}
foreach inst $instances {
    foreach pin [get_pins -of_objects $inst] {
        if {[in_use $pin]} { dict incr origins [lindex [get_property $pin activity] 2] }
    }
}
say "activity of the pins by origin: [join [lmap {origin count} $origins { list $origin $count }] {, }]"
record $handle workload
say "wrote the workload case"

# Idle: clocks running at their periods, every other pin still
# Each pin is set anew, since the workload's activity stays on a pin that
# set_power_activity does not name.
proc idle {handle case stopped} {
    foreach inst $::instances {
        foreach pin [get_pins -of_objects $inst] {
            if {![in_use $pin]} continue
            set name [get_full_name $pin]
            set density 0.0
            if {[dict exists $::clock_rate $name] && !($stopped && [dict exists $::gated $name])} {
                set density [dict get $::clock_rate $name]
            }
            sta::set_power_pin_activity $pin $density 0.5
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set density [expr {[dict exists $::clock_rate $name] ? [dict get $::clock_rate $name] : 0.0}]
        sta::set_power_input_port_activity $port $density 0.5
    }
    record $handle $case
    say "wrote the $case case"
}
idle $handle idle_gates_open 0
idle $handle idle_gates_closed 1
close $handle
say "wrote [setting VIEWS_TABLE]"
