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
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export HOLD_SLACK_MARGIN = 10
# Routed wires cost setup: run 8 lost 23 ps from global route (+5.2 ps) to
# the routed design (-18.3 ps), so repair aims 20 ps above zero.
export SETUP_SLACK_MARGIN = 20
# Routed slews exceed the placement estimates: in run 8 a 58-load net in
# filter stage 5 reached 366 ps against Liberty's 320 ps, so every repair
# of slew aims 20% under the limit.
export SLEW_MARGIN = 20

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree budgets
export CLOCK_INSERTION_SS = 400
export CLOCK_SKEW_SS = 80
export CLOCK_INSERTION_FF = 250
export CLOCK_SKEW_FF = 50
