# power by level, role and unit from two sign-off runs, with the macros' busy share; the settings of each run are
# read for the power that the command adds per macro, so a run and its settings must be given together
POWER_LANE_RUN ?= build/signoff/isc_lane_eco1
POWER_TOP_RUN ?= build/signoff/isc_top_eco1
POWER_LANE_CONFIG ?= signoff/$(notdir $(POWER_LANE_RUN)).toml
POWER_TOP_CONFIG ?= signoff/$(notdir $(POWER_TOP_RUN)).toml
POWER_TABLE ?= build/power_tables/breakdown.rst

.PHONY: power-breakdown

power-breakdown:
	python3 scripts/power_breakdown.py --lane $(POWER_LANE_RUN) --top $(POWER_TOP_RUN) \
	  --lane-config $(POWER_LANE_CONFIG) --top-config $(POWER_TOP_CONFIG) --table $(POWER_TABLE) \
	  $(if $(POWER_TOP_LAYOUT_RUN),--top-layout-run $(POWER_TOP_LAYOUT_RUN))

# revision 1.1's final layouts measured with revision 1.5's settings, as the baseline of its power goal: the lane is
# signed off whole under a record of its own, since the top counts a lane's power only from a passing run, and the
# top's power is taken over the same window
POWER_BASELINE_LANE = build/signoff/power_baseline_lane
POWER_BASELINE_TOP = build/signoff/power_baseline_top

.PHONY: power-baseline power-tables power-breakdown-fault power-estimate-compare

power-baseline:
	signoff run signoff/isc_lane_low_power.toml -D revision=eco1 -D run_name=isc_lane_power_baseline --out $(POWER_BASELINE_LANE)
	signoff run signoff/isc_top_low_power.toml -D revision=eco1 -D synth=build/isc_top/1_synth.v \
	  -D lane_run=$(POWER_BASELINE_LANE) --only power --out $(POWER_BASELINE_TOP)

# the breakdown before and after, for the run record; the baseline's top ran its power check alone, so its period
# and clock slew come from revision 1.1's whole run of the same layout
POWER_TABLES = doc/tables/low_power

power-tables:
	@mkdir -p $(POWER_TABLES)
	@$(MAKE) --no-print-directory power-breakdown POWER_LANE_RUN=$(POWER_BASELINE_LANE) POWER_TOP_RUN=$(POWER_BASELINE_TOP) \
	  POWER_LANE_CONFIG=signoff/isc_lane_low_power.toml POWER_TOP_CONFIG=signoff/isc_top_low_power.toml \
	  POWER_TOP_LAYOUT_RUN=build/signoff/isc_top_eco1 POWER_TABLE=$(POWER_TABLES)/power_before.rst
	@$(MAKE) --no-print-directory power-breakdown POWER_LANE_RUN=build/signoff/isc_lane_low_power \
	  POWER_TOP_RUN=build/signoff/isc_top_low_power POWER_TABLE=$(POWER_TABLES)/power_after.rst

# the breakdown must refuse a power table cut short
power-breakdown-fault: FAULTS = build/power_faults
power-breakdown-fault:
	@status=0; $(call fault_run,breakdown_cut,instances.tsv and final.v differ, \
	  mkdir -p $(FAULTS)/breakdown_cut/run/activity $(FAULTS)/breakdown_cut/run/layout && \
	  cp -r build/signoff/isc_lane_low_power/report.json build/signoff/isc_lane_low_power/power $(FAULTS)/breakdown_cut/run/ && \
	  cp build/signoff/isc_lane_low_power/activity/activity.tcl $(FAULTS)/breakdown_cut/run/activity/ && \
	  cp build/signoff/isc_lane_low_power/layout/final.v $(FAULTS)/breakdown_cut/run/layout/ && \
	  head -n 60000 build/signoff/isc_lane_low_power/power/instances.tsv > $(FAULTS)/breakdown_cut/run/power/instances.tsv && \
	  python3 scripts/power_breakdown.py --lane $(FAULTS)/breakdown_cut/run --top build/signoff/isc_top_low_power \
	    --lane-config signoff/isc_lane_low_power.toml --top-config signoff/isc_top_low_power.toml \
	    --table $(FAULTS)/breakdown_cut/table.rst) exit $$status
