ifndef POWER_ACTIVITY_MK
POWER_ACTIVITY_MK := 1

# the workload's activity on the RTL over the frames window, as SAIF: $(1) folder, $(2) design file, $(3) instance
# of the bench whose nets are written. A first run finds the window; the second writes activity from its start and
# is ended at its end by a second top module, so the run's own end stays out of the figures.
POWER_SIM_THREADS ?= 2
POWER_SIM_BUILD_THREADS ?= 4

define power_rtl_activity
	@mkdir -p $(1)
	@root=$$(python3 -c "import json; print(json.load(open('$(2)'))['files'][0].rpartition('rtl/')[0])"); \
	 { ls $${root}rtl/models/*.sv $${root}tests/clock_gate_model.sv; \
	   python3 -c "import json; d = json.load(open('$(2)')); print('\n'.join(d['files'] + d['bench']['files']))"; } > $(1)/files.f
	@python3 scripts/power_activity.py window $(1)/window.sv
	@bench=$$(python3 -c "import json; print(json.load(open('$(2)'))['bench']['top'])"); \
	 period=$$(python3 -c "import json; print(json.load(open('$(2)'))['clocks'][0]['period_ns'])"); \
	 options="-f $(1)/files.f --timescale 1ns/1ps --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_BUILD_THREADS) \
	   --cache $(1)/cache +test=workload +period_ns=$$period"; \
	 echo "activity: workload on the RTL of $(2) at $$period ns"; \
	 $(SIM) sim $$options --top $$bench > $(1)/workload.log 2>&1; status=$$?; \
	 if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(1)/workload.log; then \
	   echo "activity: the workload run failed (status $$status), see $(1)/workload.log"; exit 1; fi; \
	 window=$$(python3 scripts/power_activity.py frames $(1)/workload.log) || exit 1; set -- $$window; \
	 echo "activity: frames window $$1 ps to $$2 ps"; \
	 rm -f $(1)/rtl.saif; \
	 $(SIM) sim $$options $(1)/window.sv --top $$bench --top power_window +power_end_ps=$$2 \
	   --activity $(1)/rtl.saif --activity-scope $$bench.$(3) --activity-from $$1 > $(1)/activity.log 2>&1; status=$$?; \
	 if [ $$status -ne 0 ] || [ ! -s $(1)/rtl.saif ]; then \
	   echo "activity: the activity run failed (status $$status), see $(1)/activity.log"; exit 1; fi
endef

endif
