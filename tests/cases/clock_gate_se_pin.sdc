# Bad input for scripts/clock_report.tcl: shift mode with the first clock
# gate's SE held at 1 on its pin, which leaves the registers behind that
# gate without a clock. The report must fail.
source [file join [file dirname [info script]] ../../constraints/shift.sdc]
set_case_analysis 1 [lindex [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"] 0]
