# Fluting-DFE global route finish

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
