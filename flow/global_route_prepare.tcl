# Fluting-DFE global route set-up

# Raise the estimate's capacitance on the upper layers
# Run 9's extraction gave the long nets of its worst paths 14% more
# capacitance than the platform's layer values, and the routed design lost
# 37 ps of setup against the global-route estimate on its worst 50
# endpoints. M2 and M3 keep their resistance and take run 9's layer fit;
# M4 to M7 take the fit times 1.12, the excess on the context bus.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.773E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.554E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.163E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.947E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.284E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.902E-01

# Bound the fanout for repair again
# The placement stage's bound (flow/resize_prepare.tcl) is not kept in the
# constraints that this stage reads.
set_max_fanout 32 [current_design]
