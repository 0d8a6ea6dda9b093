# Fluting-DFE hand-off views

FINAL ?= build/flow/results/asap7/fluting_dfe/eco
SPEF_DIR ?= $(VIEWS_OUT)/parasitics
POWER_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEWS_OUT ?= build/views
VIEWS_LEF ?= $(VIEWS_OUT)/fluting_dfe.lef
ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_RUN ?=
VIEWS_CPUS ?= $(if $(CPUS),$(CPUS),0-3)
VIEWS_JOBS ?= 3
VIEWS_PINNED = taskset -c $(VIEWS_CPUS)
CHECK_LEF = $(VIEWS_PINNED) openroad -no_init -no_splash -threads 1 -exit -python scripts/check_lef.py \
	--db $(FINAL)/6_final.odb --lef $(VIEWS_LEF) --config flow/config.mk flow/layout.mk

# Text views that are committed under views/ and compared by sign-off
COMMITTED_VIEWS := fluting_dfe.lef fluting_dfe_pins.rst \
	fluting_dfe_func_ss.lib fluting_dfe_func_ff.lib fluting_dfe_shift_ss.lib fluting_dfe_shift_ff.lib \
	fluting_dfe_func.sdc fluting_dfe_shift.sdc

.PHONY: views check-lef views-commit power-report

# GDS, abstract, timing models, netlists, parasitics and boundary constraints
# of the final layout, ahead of sign-off, which compares the committed text
# views with them. The kit has one set of extraction rules, so the flow's
# own extraction of the final layout serves every corner, as it does in
# sign-off. A layout that is newer than its parasitics stops the target.
views:
	mkdir -p $(SPEF_DIR)
	for corner in SS TT FF; do cp $(FINAL)/6_final.spef $(SPEF_DIR)/$$corner.spef; done
	$(VIEWS_PINNED) python3 scripts/views.py --final $(FINAL) --spef-dir $(SPEF_DIR) --out $(VIEWS_OUT) \
	    --config flow/config.mk flow/layout.mk --threads 1 --jobs $(VIEWS_JOBS)
	$(CHECK_LEF)

check-lef:
	$(CHECK_LEF)

# Copy the text views into views/ once they are built and checked
views-commit: check-lef
	cp $(addprefix $(VIEWS_OUT)/,$(COMMITTED_VIEWS)) views/

# Power of the workload window at SS, TT and FF, with the idle bounds, into
# views/ for the integration guide
power-report:
	@test -n "$(POWER_RUN)" || { echo "power-report: name the run that made the layout, as in POWER_RUN='run 10'"; exit 1; }
	$(VIEWS_PINNED) python3 scripts/power_report.py --final $(FINAL) --spef-dir $(POWER_SPEF_DIR) \
	    --activity $(ACTIVITY) --run "$(POWER_RUN)" --out $(VIEWS_OUT)/power \
	    --json views/fluting_dfe_power.json --table views/fluting_dfe_power.rst --threads 1 --jobs $(VIEWS_JOBS)
