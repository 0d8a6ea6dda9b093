# Fluting-DFE clock tree set-up

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a branch of their own, clocked well
# ahead of the registers at their pins, so they join the register tree after.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $inst [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts: took [llength $::sram_clock_pins] SRAM clock pins off the clock nets"

# Estimate clock wires on M5, the tree's main layer
# The platform's clock estimate is 2.7 times M5's resistance. Against run
# 9's extracted layout this estimate reads clock arrivals 40 ps late at SS
# and register clock-pin slews within 3.6 ps on 99% of the pins, although
# the leaf nets are routed on M2 and M3. An M3 estimate read no closer.
set_wire_rc -clock -layer M5
