# Fluting-DFE placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set failures {}

# Record every SDC query that matches nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [sta::COMMAND {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

# Read the mode's constraints
puts "check: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach query $::unmatched {
    lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints and unclocked registers
set report [file join $::env(REPORTS_DIR) check_setup_$::env(CHECK_MODE).txt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set pins {}
foreach line [split [exec cat $report] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        lappend pins $pin
    }
}
if {[llength $pins]} {
    lappend failures "[llength $pins] unconstrained or unclocked pins, such as [lrange $pins 0 4], see $report"
}
puts "check: check_setup lists [llength $pins] unconstrained or unclocked pins"

# Macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros checked"

# Standard cell legality
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# Every supply pin on a supply net of its kind
set open 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open
            if {$open <= 10} {
                lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open > 10} {
    lappend failures "[expr {$open - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [file join $::env(REPORTS_DIR) grid_$net.rpt]} message]} {
        lappend failures "check_power_grid on $net: $message"
    }
}
puts "check: supply pins and grid checked"

# Verdict
foreach failure $failures {
    puts "check: FAIL $failure"
}
if {[llength $failures]} {
    puts "check: [llength $failures] failures with $::env(CHECK_SDC)"
    exit 1
}
puts "check: placed design passes with $::env(CHECK_SDC)"
