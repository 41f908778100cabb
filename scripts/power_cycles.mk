include tools/power_cycles.mk

# each memory's accesses in the workload's busy and idle cycles, and the share of a clock gate's saving in each
POWER_CYCLES_DESIGN ?= designs/isc_top_low_power.json
POWER_CYCLES_OUT ?= build/power_cycles
POWER_CYCLES_TABLE ?= doc/tables/low_power/power_cycles.rst
POWER_IDLE_SHARE ?= 6.4

.PHONY: power-cycles

power-cycles:
	$(call power_cycle_counts,$(POWER_CYCLES_OUT),$(POWER_CYCLES_DESIGN))
	@mkdir -p $(dir $(POWER_CYCLES_TABLE))
	@python3 scripts/power_cycles.py --frames $(POWER_CYCLES_OUT)/workload.log --cycles $(POWER_CYCLES_OUT)/cycles.log \
	  --period-ns $$(python3 -c "import json; print(json.load(open('$(POWER_CYCLES_DESIGN)'))['clocks'][0]['period_ns'])") \
	  --idle-share $(POWER_IDLE_SHARE) --design $(POWER_CYCLES_DESIGN) --table $(POWER_CYCLES_TABLE)
