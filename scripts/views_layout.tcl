# Fluting-DFE layout facts and netlists

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views_layout: $name is not set"
    }
    return $::env($name)
}

proc say {text} {
    puts "views_layout: $text"
    flush stdout
}

proc microns {value} {
    format %.4f [ord::dbu_to_microns $value]
}

proc rect {box} {
    return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}

set database [setting VIEWS_DB]
set facts [setting VIEWS_FACTS]
set netlist [setting VIEWS_NETLIST]
set supplied [setting VIEWS_NETLIST_PG]
set top_layer [setting VIEWS_TOP_LAYER]

# Read the final layout
read_db $database
set block [ord::get_db_block]
say "read [file tail $database]: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Collect the ports and their shapes
set ports {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes "\[\"[[$box getTechLayer] getName]\", [rect $box]\]"
        }
    }
    lappend ports [format {{"name": "%s", "direction": "%s", "use": "%s", "shapes": [%s]}} \
        [$bterm getName] [$bterm getIoType] [$bterm getSigType] [join $shapes ", "]]
}

# Collect the supply wires on the top layer
set wires {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $top_layer} continue
            lappend wires "\[\"[$net getName]\", \"[[$wire getTechLayer] getName]\", [rect $wire]\]"
        }
    }
}
say "[llength $ports] ports, [llength $wires] supply wires on $top_layer"

# Collect the routing layers in use
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend layers "\"[$layer getName]\"" }
}

# Write the facts for views.py
set handle [open $facts w]
puts $handle "{\"design\": \"[$block getName]\", \"die\": [rect [$block getDieArea]], \"routing_layers\": \[[join $layers ", "]\],"
puts $handle " \"ports\": \[[join $ports ",\n  "]\],"
puts $handle " \"supply_wires\": \[[join $wires ",\n  "]\]}"
close $handle
say "wrote $facts"

# Leave out fill and taps, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
say "left out of the netlists: [llength $physical] fill and tap masters"

# Write the netlists without and with supply pins
write_verilog -remove_cells $physical $netlist
say "wrote $netlist"
write_verilog -include_pwr_gnd -remove_cells $physical $supplied
say "wrote $supplied"
