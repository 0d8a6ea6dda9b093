# Fluting-DFE routed ECO, first session: repairs on the routed database
# The second session (flow/eco_route.tcl) routes what this one changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Each instance's master, and each signal net's pins and where they stand
proc masters {block} {
    set found {}
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

proc net_pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Time the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(ECO_RESULTS) eco_before.spef]
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Repairs
# The fillers leave, and the incremental global route starts before any
# edit, so that it sees each changed net. Slew and capacitance first, then
# setup and hold; hold repair may use the HB delay cells, as after the tree.
# The margins are the ECO's own: its parasitics are extracted from the
# routed wires, so it aims only a little above zero and changes few nets.
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 5
set ::env(SLEW_MARGIN) 10
remove_fillers
set before_masters [masters $block]
set before_pins [net_pins $block]
global_route -start_incremental
repair_design_helper
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing_helper -setup
repair_timing_helper -hold
puts "eco: after repair, before legalization"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Legalize only the new and resized cells
# Every other cell is locked while the placer runs, so that the routed
# wires around it stay valid, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_masters $name]
        && [dict get $before_masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set changed [expr {[llength [$block getInsts]] - [llength $locked]}]
puts "eco: [llength $locked] cells locked, $changed new, resized or fixed cells free to move"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute every net whose pins changed or moved
set rerouted {}
dict for {name pins} [net_pins $block] {
    if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $pins} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to reroute"
set file [open [file join $::env(REPORTS_DIR) eco_nets.txt] w]
puts $file [join $rerouted \n]
close $file
global_route -end_incremental

write_db [file join $::env(ECO_RESULTS) eco_1_repair.odb]
write_sdc -no_timestamp [file join $::env(ECO_RESULTS) eco_1_repair.sdc]
