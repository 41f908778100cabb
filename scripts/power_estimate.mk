include tools/power_activity.mk

# a power estimate of one stage's database at TT, on the workload's RTL activity over the frames window
POWER_LEVEL ?= lane
POWER_DESIGN ?= designs/isc_lane_eco1.json
POWER_OUT ?= build/power_estimate/$(POWER_LEVEL)
POWER_THREADS ?= 4
POWER_MIN_SHARE ?= 95

power_lane_db = build/isc_lane_eco1/6_final.odb
power_top_db = build/isc_top/6_final.odb
POWER_DB ?= $(power_$(POWER_LEVEL)_db)
POWER_NETLIST ?= $(wildcard $(basename $(POWER_DB)).v)

# routed stages have their extraction beside them; earlier ones are estimated from the global routes or placement
POWER_PARASITICS ?= $(or $(wildcard $(basename $(POWER_DB)).spef),$(if $(findstring grt,$(notdir $(POWER_DB))),global_routing,placement))

power_lane_sdc = $(LANE_SDC)
power_top_sdc = $(TOP_SDC)
power_lane_liberty = $(call ASAP7_LIBS,TT) $(LANE_MACRO_LIB)
power_top_liberty = $(call ASAP7_LIBS,TT) $(TOP_BANK_LIB) $(TOP_LANE_VIEWS)/isc_lane_tt.lib
power_lane_limits = signoff/isc_lane.limits.toml
power_top_limits = signoff/isc_top.limits.toml
power_lane_scope = $(shell python3 -c "import json; print(json.load(open('$(POWER_DESIGN)'))['bench'].get('instance') or 'dut.u_lane0')")
power_top_scope = dut
power_lane_macros = $(basename $(notdir $(LANE_MACRO_LIB)))
power_top_macros = $(basename $(notdir $(TOP_BANK_LIB))) $(LANE_MASTER_NAME)

# the lanes at the top are timing views, so their power is taken from a lane estimate (its power.tsv)
POWER_LANE_ESTIMATE ?=

# the sign-off's constant power of each macro, which its Liberty leaves out
power_macro_mw = $(shell python3 -c "import tomllib; \
  macros = tomllib.load(open('$(power_$(POWER_LEVEL)_limits)', 'rb')).get('power', {}).get('macro_mw', {}); \
  print(' '.join(f'{name} {value}' for name, value in macros.items()))")

POWER_ENV = POWER_LIBERTY='$(power_$(POWER_LEVEL)_liberty)' POWER_DB=$(POWER_DB) POWER_SDC=$(power_$(POWER_LEVEL)_sdc) \
  POWER_PARASITICS=$(POWER_PARASITICS) POWER_ACTIVITY=$(POWER_OUT)/activity.saif POWER_MIN_SHARE=$(POWER_MIN_SHARE) \
  POWER_MACRO_MW='$(power_macro_mw)' POWER_OUT=$(POWER_OUT) POWER_LEVEL=$(POWER_LEVEL) POWER_LANE_MASTER=$(LANE_MASTER_NAME) \
  POWER_LANE_ESTIMATE=$(POWER_LANE_ESTIMATE) PLATFORM_DIR=$(ASAP7)

.PHONY: power-estimate
power-estimate: NUM_CORES = $(POWER_THREADS)
power-estimate:
	@case "$(POWER_LEVEL)" in lane|top) ;; *) echo "power: POWER_LEVEL is lane or top, not '$(POWER_LEVEL)'"; exit 1;; esac
	@for file in $(POWER_DB) $(POWER_DESIGN) $(power_$(POWER_LEVEL)_sdc) $(power_$(POWER_LEVEL)_liberty) \
	  $(power_$(POWER_LEVEL)_limits) $(POWER_NETLIST) $(filter-out placement global_routing,$(POWER_PARASITICS)) \
	  $(POWER_LANE_ESTIMATE); do \
	  [ -r $$file ] || { echo "power: missing input $$file"; exit 1; }; done
	@[ -n "$(POWER_DB)" ] || { echo "power: POWER_DB is not set"; exit 1; }
	@[ -n "$(power_macro_mw)" ] || { echo "power: no macro_mw in $(power_$(POWER_LEVEL)_limits)"; exit 1; }
	@mkdir -p $(POWER_OUT) && start=$$(date +%s) && echo $$start > $(POWER_OUT)/start
	$(call power_rtl_activity,$(POWER_OUT),$(POWER_DESIGN),$(power_$(POWER_LEVEL)_scope))
	@netlist=$(or $(POWER_NETLIST),$(POWER_OUT)/netlist.v); \
	 if [ -z "$(POWER_NETLIST)" ]; then \
	   echo "power: names from $(POWER_DB)"; \
	   $(POWER_ENV) POWER_WRITE_NETLIST=$$netlist $(PNR) scripts/power_estimate.tcl > $(POWER_OUT)/netlist.log 2>&1 || \
	     { tail -5 $(POWER_OUT)/netlist.log; exit 1; }; \
	 fi; \
	 top=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $$netlist | tail -1); \
	 python3 scripts/power_activity.py map --saif $(POWER_OUT)/rtl.saif \
	   --scope $$(python3 -c "import json; print(json.load(open('$(POWER_DESIGN)'))['bench']['top'])").$(power_$(POWER_LEVEL)_scope) \
	   --netlist $$netlist --top $$top $(addprefix --macro ,$(power_$(POWER_LEVEL)_macros)) \
	   --min-share $(POWER_MIN_SHARE) --out $(POWER_OUT)/activity.saif --report $(POWER_OUT)/matched.tsv
	@echo "power: $(POWER_DB) with parasitics $(POWER_PARASITICS)"
	@$(POWER_ENV) $(PNR) scripts/power_estimate.tcl > $(POWER_OUT)/power.log 2>&1; status=$$?; \
	 if [ $$status -ne 0 ] || grep -q '^\[ERROR' $(POWER_OUT)/power.log; then \
	   grep -E '^(Error|\[ERROR)' $(POWER_OUT)/power.log | head -5; echo "power: the router session failed, see $(POWER_OUT)/power.log"; \
	   rm -f $(POWER_OUT)/power.txt $(POWER_OUT)/power.tsv; exit 1; fi
	@sed -n '/^power estimate of/,$$p' $(POWER_OUT)/power.log
	@echo "power: $$(( $$(date +%s) - $$(cat $(POWER_OUT)/start) )) s, results in $(POWER_OUT)/power.txt and power.tsv"

# revision 1.5's final lane measured both ways: the estimate on its database and extraction, and the sign-off's run
POWER_COMPARE_OUT = build/power_estimate/low_power_lane
POWER_COMPARE_TABLE = doc/tables/low_power/power_estimate.rst

.PHONY: power-estimate-compare
power-estimate-compare:
	@$(MAKE) --no-print-directory power-estimate GRADE=low_power POWER_LEVEL=lane POWER_DB=build/isc_lane_low_power/6_final.odb \
	  POWER_DESIGN=designs/isc_lane_low_power.json POWER_OUT=$(POWER_COMPARE_OUT)
	@mkdir -p $(dir $(POWER_COMPARE_TABLE))
	@python3 scripts/power_compare.py --estimate $(POWER_COMPARE_OUT)/power.tsv \
	  --report build/signoff/isc_lane_low_power/report.json --table $(POWER_COMPARE_TABLE) \
	  --name "Revision 1.5's final lane on the workload at TT, sign-off and flow estimate"
