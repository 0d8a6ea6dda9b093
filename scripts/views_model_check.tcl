# Fluting-DFE timing model at the top level

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views_model_check: $name is not set"
    }
    return $::env($name)
}

proc say {text} {
    puts "views_model_check: $text"
    flush stdout
}

set model [setting VIEWS_MODEL]
set wrapper [setting VIEWS_WRAPPER]
set sdc [setting VIEWS_SDC]
set corner [setting VIEWS_CORNER]
set out [setting VIEWS_SLACKS]

# Read the model in a wrapper that takes every pin to a port
read_liberty $model
read_verilog $wrapper
link_design fluting_dfe_wrapper
say "linked [file tail $model] in [file tail $wrapper]"

# Read the boundary constraints of the corner
set fluting_dfe_corner $corner
source $sdc
say "read [file tail $sdc] at $corner"

# Propagate the clocks, as after the top level's tree
# Under an ideal clock OpenSTA moves the model's checks by its clock tree
# arcs, as it would time the block's registers at the ideal edge.
set_propagated_clock [all_clocks]

# Write each port's slack
source [file join [file dirname [info script]] views_slacks.tcl]
set handle [open $out w]
puts $handle [port_slacks]
close $handle
say "wrote the port slacks to [file tail $out]"
