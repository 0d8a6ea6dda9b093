# Bad input for scripts/clock_report.tcl: shift mode, with one clock gate's
# SE held at 1 on the gate's pin instead of through the scan_en port, so
# that no input port's case analysis explains it. The report must fail.
source [file join [file dirname [info script]] ../../constraints/shift.sdc]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins {u_buffer.cell_1614/SE}]
