# Fluting-DFE layout settings, from the floorplan on

# Floorplan
export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_ASPECT = 1.6
export CORE_MARGIN = 2.16
export FLOORPLAN_GRID = 2.16
export BANK_CHANNEL = 20
export MACRO_CLEARANCE = 14
export CONTEXT_RAM_X = 0.55
export PARAM_RAM_X = 0.70
export M7_BAND_WIDTH = 4
export M7_BAND_PITCH = 12
export PRE_FLOORPLAN_TCL = $(FLOORPLAN_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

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
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/pins.tcl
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
