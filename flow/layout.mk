# Fluting-DFE layout settings, from the floorplan on

# Outline
# Fixed at RTL freeze from the first full synthesis: 12,096 um2 of cells and
# 6,131 um2 of macros at a starting utilization of 46% and 1.6:1 give a core
# of 250.56 x 157.68 um (on the 2.16 um grid of ten cell rows), and a margin
# of 2.16 um gives the die of 254.88 x 162.00 um. Each synthesis is checked
# against the utilization, within one point.
export DIE_AREA = 0 0 254.88 162
export CORE_AREA = 2.16 2.16 252.72 159.84
export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_ASPECT = 1.6

# Floorplan
export BANK_CHANNEL = 20
export MACRO_CLEARANCE = 14
export CONTEXT_RAM_X = 0.55
export PARAM_RAM_X = 0.70
export M7_BAND_WIDTH = 4
export M7_BAND_PITCH = 12
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Pins
# Every pin stands at its place in the pin plan from the floorplan on, so
# the I/O placer has nothing left to place.
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.58
# One free site on each side of every cell in legal placement, so that
# neighbouring cells' pins can be reached on M2 without end-of-line and
# short markers, which were most of the detailed router's markers in runs 5
# and 6.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(WORK_HOME)/scan/chains.txt
export SCAN_CHAINS_CTS_FILE = $(WORK_HOME)/scan/chains_cts.txt
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_prepare.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_finish.tcl

# Clock tree
# Timing repair waits for the hook that reads the constraints again, because
# port budgets count from the built tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Sink clusters of at most 20 registers within 40 um. On run 9's placement
# this took the tree's skew at SS from 106.7 to 93.7 ps on the placement
# estimate, with 1,096 clock buffers in place of 1,159.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export HOLD_SLACK_MARGIN = 10
# Routed wires cost setup. With the global-route estimate of
# flow/global_route_prepare.tcl, run 9's worst 50 endpoints came out of
# routing 10 ps below the estimate on average and 35 ps at worst, so repair
# aims 30 ps above zero.
export SETUP_SLACK_MARGIN = 30
# Routed slews exceed the placement estimates: in run 8 a 58-load net in
# filter stage 5 reached 366 ps against Liberty's 320 ps, so every repair
# of slew aims 20% under the limit.
export SLEW_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_finish.tcl

# Clock tree budgets, in ps, for clk at its register and SRAM clock pins on
# the extracted layout (scripts/clock_report.tcl). The 5% derates cost a
# path a tenth of the latency that launch and capture do not share, and the
# timing budget allows 50 ps for it, so at most 500 ps below the first split
# (about 50 ps from the port at SS). The FF bound scales by the cells' delay
# ratio of about 0.65. Skew stays within a tenth of the period.
export CLOCK_INSERTION_SS = 550
export CLOCK_SKEW_SS = 100
export CLOCK_INSERTION_FF = 360
export CLOCK_SKEW_FF = 100
