# Fluting-DFE scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

# Register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan flops in shift and the clock gates open
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which would leave every register behind a gate without a clock. So the
# scan flops' SE pins are held at 1 and the gates' SE pins at 0: the gate's
# clock arc is the same as with SE at 1, and its functional enable is timed
# as in functional mode. The scan_en port then reaches no timed pin.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]

# Slow corner variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros come with a typical view only, so their delays carry
# twice the on-chip variation of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Converter bus
set_input_delay {*}$core -max 4000 [get_ports adc_*]
set_input_delay {*}$core -min 0 [get_ports adc_*]

# Output samples
set_output_delay {*}$core -max 4000 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# Switch handshake
set_input_delay {*}$core -max 4000 [get_ports {sw_req sw_wide sw_link*}]
set_input_delay {*}$core -min 0 [get_ports {sw_req sw_wide sw_link*}]
set_output_delay {*}$core -max 4000 [get_ports sw_ack]
set_output_delay {*}$core -min 0 [get_ports sw_ack]

# Register port
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Shift enable
# Every pin that scan_en reaches is held above, so its budget times nothing
# and only gives the port the shift budget of every input.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan chains 0 to 7 on clk
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $chain_inputs
set_input_delay {*}$core -min 0 $chain_inputs
set_output_delay {*}$core -max 4000 $chain_outputs
set_output_delay {*}$core -min 0 $chain_outputs

# Scan chain 8 on reg_clk
set_input_delay {*}$register -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]

# Register bridge crossing
# No chain mixes the clocks, and the functional paths between them stay
# bounded as in functional mode, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Each reset is asserted asynchronously and released through its own
# synchronizer, so its port is bounded like a crossing and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
