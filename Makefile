# Fluting-DFE build

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
CPUS ?= 0-7
ROUTE_THREADS ?= 12
ROUTE_CPUS ?= 0-11
GRT_THREADS := 1

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/fluting_dfe/base
REPORTS := $(WORK)/reports/asap7/fluting_dfe/base
ECO_RESULTS := $(WORK)/results/asap7/fluting_dfe/eco
RTL := $(sort $(wildcard rtl/*.sv))
STAGE := taskset -c $(CPUS) python3 flow/stage.py

# Yosys maps flops to DFFHQx4, which has no scan twin, so that cell joins the
# platform's list here. The platform assigns DONT_USE_CELLS outright and would
# overwrite a value from the design's settings.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# OpenROAD's repairs order part of their work by memory address, so a
# stage repeats its database only with address randomization off and with
# paths and an environment of the same sizes, which the addresses follow.
# It also follows the size of OpenMP's thread pool, which OpenMP otherwise
# takes from the processors that the stage may run on. So every flow stage
# runs under setarch --addr-no-randomize, in a mount namespace of its own
# where the design's inputs lie at FIXED_ROOT and build/ at FIXED_BUILD,
# with a fixed environment whose OMP_NUM_THREADS is the stage's thread count
# (flow/fixed_paths.sh, runs/14_thread_pool.rst).
FIXED_ADDRESSES := setarch $(shell uname -m) --addr-no-randomize
FIXED_ROOT := /tmp/flute
FIXED_BUILD := /tmp/flute_build_mounted
FIXED_PATHS := sh flow/fixed_paths.sh $(FIXED_ROOT) $(FIXED_BUILD)
FIXED_WORK := $(FIXED_ROOT)/build/flow

orfs_on = $(FIXED_PATHS) $(1) $(FIXED_ADDRESSES) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FIXED_ROOT)/flow/config.mk WORK_HOME=$(FIXED_WORK) NUM_CORES=$(1) \
	DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(call orfs_on,$(THREADS))
ORFS_ROUTE = $(call orfs_on,$(ROUTE_THREADS))
ORFS_GRT = $(call orfs_on,$(GRT_THREADS))
PINNED := taskset -c $(CPUS)
OPENROAD := $(PINNED) openroad -no_init -threads $(THREADS) -exit

.PHONY: synth floorplan place cts route finish eco ci-place check-floorplan place-report

# Stages
# Each stage runs again only when the content of its inputs or its commands
# changes, because a fresh checkout gives every file a new date.
synth:
	$(STAGE) synth --result $(RESULTS)/1_synth.odb \
	    --inputs flow/fixed_paths.sh flow/config.mk flow/synth.tcl constraints/func.sdc $(RTL) \
	    -- $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(STAGE) floorplan --result $(RESULTS)/2_floorplan.odb --after $(RESULTS)/1_synth.odb.sha256 \
	    --inputs flow/fixed_paths.sh flow/config.mk flow/layout.mk flow/floorplan.py flow/pin_plan.py flow/scan_insert.tcl flow/pdn.tcl \
	    -- python3 flow/floorplan.py --config flow/config.mk flow/layout.mk --stat $(REPORTS)/synth_stat.txt \
	        --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(WORK)/floorplan \
	    -- $(ORFS) do-floorplan

place: floorplan
	$(STAGE) place --result $(RESULTS)/3_place.odb --after $(RESULTS)/2_floorplan.odb.sha256 \
	    --inputs flow/fixed_paths.sh flow/config.mk flow/layout.mk flow/scan_stitch.tcl flow/resize_prepare.tcl flow/place_finish.tcl \
	    -- $(ORFS) do-place

cts: place
	$(STAGE) cts --result $(RESULTS)/4_cts.odb --after $(RESULTS)/3_place.odb.sha256 \
	    --inputs flow/fixed_paths.sh flow/config.mk flow/layout.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_common.tcl constraints/func.sdc \
	    -- $(ORFS) do-cts

# Detailed routing is most of the run, so it takes twelve threads, a
# fixed count of its own so that its result repeats. The global route step
# takes one thread: on eight it wrote one of two databases from run to run,
# and on one the same database in each of seven runs
# (runs/15_one_thread_route.rst).
route: cts
	$(STAGE) route --result $(RESULTS)/5_route.odb --after $(RESULTS)/4_cts.odb.sha256 \
	    --inputs flow/fixed_paths.sh flow/config.mk flow/layout.mk flow/global_route_prepare.tcl flow/global_route_finish.tcl \
	    -- $(ORFS_GRT) do-5_1_grt \
	    -- taskset -c $(ROUTE_CPUS) $(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish: route
	$(STAGE) finish --result $(RESULTS)/6_final.gds --after $(RESULTS)/5_route.odb.sha256 \
	    --inputs flow/fixed_paths.sh flow/config.mk flow/layout.mk \
	    -- $(ORFS) do-finish \
	    -- $(ORFS) do-gds

eco: finish
	$(STAGE) eco --result $(ECO_RESULTS)/6_final.gds --after $(RESULTS)/6_final.gds.sha256 \
	    --inputs flow/fixed_paths.sh flow/config.mk flow/layout.mk flow/eco.tcl constraints/func.sdc \
	    -- mkdir -p $(ECO_RESULTS) \
	    -- $(ORFS) run RUN_SCRIPT=$(FIXED_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	        ECO_RESULTS=$(FIXED_WORK)/results/asap7/fluting_dfe/eco \
	    -- $(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Placement checks for CI
ci-place: place
	$(PINNED) $(ORFS) run RUN_SCRIPT=$(FIXED_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_func \
	    CHECK_MODE=func CHECK_SDC=$(FIXED_ROOT)/constraints/func.sdc
	$(PINNED) $(ORFS) run RUN_SCRIPT=$(FIXED_ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift \
	    CHECK_MODE=shift CHECK_SDC=$(FIXED_ROOT)/constraints/shift.sdc
	$(MAKE) --no-print-directory check-floorplan place-report

CHECK_DB ?= $(RESULTS)/3_place.odb
CHECK_CHAINS ?= $(WORK)/scan/chains.txt
check-floorplan:
	$(OPENROAD) -python scripts/check_floorplan.py --config flow/config.mk flow/layout.mk \
	    --db $(CHECK_DB) \
	    --stat $(REPORTS)/synth_stat.txt --chains $(CHECK_CHAINS)

place-report:
	$(PINNED) $(ORFS) run RUN_SCRIPT=$(FIXED_ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=place_report \
	    REPORT_DB=3_place.odb REPORT_SDC=$(FIXED_ROOT)/constraints/func.sdc

# Checks that CI runs
# The reference model's tests, the bench with coverage and mutants, the
# flow through placement with its checks, and the early sign-off run on the
# placed database.
.PHONY: test test-model test-function test-formal test-early
test: test-model test-function test-formal test-early

test-model:
	python3 -m pytest -q model

test-function:
	signoff run signoff/fluting_dfe.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# The bank schedule proof behind the drop logic (specification, Mutation
# analysis)
test-formal:
	rm -rf build/formal/bank_schedule
	mkdir -p build/formal
	sby -f -d build/formal/bank_schedule tests/formal/bank_schedule.sby

test-early: ci-place
	signoff run signoff/fluting_dfe.toml --early build/flow/results/asap7/fluting_dfe/base/3_place.odb --out build/ci/early

# Sign-off
# The whole sign-off run on the final layout, then the project's own checks
# of what the sign-off command does not judge.
# The final layout is the ECO's: the routed design with its threshold-voltage
# swaps
FINAL := build/flow/results/asap7/fluting_dfe/eco

# The name of the run that made the layout, which the power figures carry,
# as in make signoff RUN='run 10'. Without one, they name the commit.
RUN ?= the build of commit $(or $(shell git describe --always --dirty --abbrev=7 --match=none 2>/dev/null),(no commit found))

# The whole sign-off run records its figures in runs/signoff.csv
SIGNOFF_FLAGS ?= --record

# The whole run's folder. The release run has one of its own, so that
# 'make release signoff' keeps the release report when the recording run
# follows it in the same build. The own checks, the power figures and the
# DRC window summary read the parasitics, activity and draw from it.
SIGNOFF_OUT = build/signoff/$(if $(filter --release,$(SIGNOFF_FLAGS)),release,fluting_dfe)

.PHONY: signoff release drc-seeds drc-windows own-checks scan-shift xcheck cell-share clock-report check-layout picture
# A failed sign-off run still lets the own checks and the power figures run,
# so that a failing layout is read in full; the target then fails.
signoff: eco
	$(MAKE) --no-print-directory views
	status=0; \
	signoff run signoff/fluting_dfe.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory power-report POWER_RUN='$(RUN)' || status=1; \
	exit $$status

# Release: the same run under the release bars, where nothing may be open
# and the figures must lie within 2% of runs/signoff.csv, which the
# layout's own whole run (make signoff) records, and the DRC check on
# further draws of the die's windows. Its report is in build/signoff/release.
# From a clean checkout, 'make release signoff RUN=...' builds the layout,
# passes it under the release bars against the committed record, and then
# records the run's figures in runs/signoff.csv.
release:
	status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS='--release' || status=1; \
	$(MAKE) --no-print-directory drc-seeds SIGNOFF_FLAGS='--release' || status=1; \
	exit $$status

# Each draw samples other windows of the die, in a folder of its own
DRC_SEEDS ?= 1 2 3 4
drc-seeds:
	for seed in $(DRC_SEEDS); do \
	    signoff run signoff/fluting_dfe.toml --only drc --seed $$seed --out build/signoff/drc_seed_$$seed || exit 1; \
	done
	$(MAKE) --no-print-directory drc-windows

# Which of the die's windows the whole run's draw and the further draws
# passed, and which none of them checked
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
drc-windows:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "drc-windows: set KLAYOUT_PYTHON to a Python with the klayout module"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/drc_windows.py $(SIGNOFF_OUT) $(addprefix build/signoff/drc_seed_,$(DRC_SEEDS)) \
	    --out build/signoff/drc_windows.txt

own-checks: scan-shift xcheck cell-share clock-report check-layout

scan-shift:
	$(PINNED) python3 scripts/scan_shift.py $(FINAL)/6_final.v --chains build/flow/scan/chains_cts.txt

xcheck:
	$(PINNED) python3 scripts/xcheck.py $(RESULTS)/1_2_yosys.v $(FINAL)/6_final.v

cell-share:
	$(PINNED) python3 scripts/cell_share.py $(FINAL)/6_final.odb

# Insertion delay, skew and clock slews on sign-off's extracted parasitics,
# one session for each mode and corner, held to the tree's budgets
CLOCK_CHECKS := $(foreach mode,func shift,$(foreach corner,SS TT FF,clock-report-$(mode)-$(corner)))
clock-report: $(CLOCK_CHECKS)

clock-report-%:
	CLOCK_MODE=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)) CLOCK_DB=$(FINAL)/6_final.odb \
	    CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	    timeout 1800 $(PINNED) openroad -no_init -threads 4 -exit scripts/clock_report.tcl

# The floorplan targets again on the routed design: utilization, keep-outs,
# pin edges, the M7 reservation against every routed wire, and the chains in
# the order that the clock tree stage left them
check-layout:
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FINAL)/6_final.odb CHECK_CHAINS=$(WORK)/scan/chains_cts.txt

include views.mk

# Layout picture for the README, from the final database, reduced to 16 colours
picture:
	mkdir -p build/picture
	PICTURE_DB=$(FINAL)/6_final.odb PICTURE_PNG=$(CURDIR)/build/picture/layout.png \
	    xvfb-run -a openroad -no_init -exit scripts/layout_picture.tcl
	convert build/picture/layout.png -colors 16 PNG8:doc/layout.png
