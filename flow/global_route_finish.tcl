# Fluting-DFE global route finish

# Read the constraints again on the routed estimate
# Port budgets count from a reference register that at_mean_arrival picks
# when the constraints are read. The one picked at the tree stage arrived
# 13.5 ps after the mean at FF on run 10's routed layout, so the flow timed
# the port inputs that much late: sign-off, which picks again, read
# -16.1 ps of hold at FF from sw_wide to u_control.request_wide, where the
# flow read -8.2 ps. So the reference is picked again here, on the global
# route's estimate, and hold is repaired against it before the slew repair.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair slew again after timing repair
# Timing repair removes buffers and checks slew only against Liberty's
# limit, so nets can leave the stage above the SLEW_MARGIN target. In run 9
# two memory output nets left at 273 and 289 ps and routed at 332 and
# 321 ps, over the 320 ps limit.
repair_design -verbose -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair the setup that the new buffers cost
# Buffer removal stays off, or the slew repair above is undone.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, [sta::max_slew_violation_count] slew violations after the second repair"
