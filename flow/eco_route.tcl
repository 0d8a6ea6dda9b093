# Fluting-DFE routed ECO, second session: route the changed nets
# A session of its own, in the eco variant's folders, so that the router
# does not share memory with the timer's parasitics of the repair session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_repair.odb eco_1_repair.sdc
set_propagated_clock [all_clocks]

# The stage's own router settings, with its report in the ECO's place
set arguments [list -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] -verbose 1 -drc_report_iter_step 5]
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        lappend arguments $flag $::env($name)
    }
}
detailed_route {*}$arguments

# Fill and supply connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db [file join $::env(ECO_RESULTS) 6_1_fill.odb]
write_sdc -no_timestamp [file join $::env(ECO_RESULTS) 6_1_fill.sdc]
