# Fluting-DFE resize set-up

# Free scan_en for the electrical repair
# The functional constraints hold scan_en low, and the resizer leaves a constant
# net alone, so its 12,000 scan and clock gate pins would get no buffer tree.
unset_case_analysis [get_ports scan_en]

# Bound the fanout for repair
# Routed slew at the far loads grows with the load count: in run 9 nets of
# 64 loads or more reached 302 ps routed against 228 to 250 ps estimated at
# global route, and nets of 16 to 31 loads stayed under 253 ps. Repair
# therefore splits every net above 32 loads before routing.
set_max_fanout 32 [current_design]
