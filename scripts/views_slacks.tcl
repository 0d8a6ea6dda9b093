# Fluting-DFE port slacks

# Return a JSON object of every data port's setup and hold slack, in ps, by
# edge: max rise, max fall, min rise, min fall, null where none is timed.
proc port_slacks {} {
    set found {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set values {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set value [get_property $port $property]
            lappend values [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.4f $value] : "null"}]
        }
        lappend found [format {"%s": [%s]} [get_full_name $port] [join $values ", "]]
    }
    return "{[join $found {, }]}"
}
