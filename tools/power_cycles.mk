ifndef POWER_CYCLES_TOOLS_MK
POWER_CYCLES_TOOLS_MK := 1

# busy and idle cycles of the workload and each memory's accesses in them: $(1) folder, $(2) design file. A first run
# finds the frames window; the second runs scripts/power_cycles.sv beside the bench, which counts over that window
# and prints its CYCLES lines, and the bench ends the run with its own verdict.
POWER_CYCLES_SIM_THREADS ?= 2
POWER_CYCLES_BUILD_THREADS ?= 4

define power_cycle_counts
	@mkdir -p $(1)
	@root=$$(python3 -c "import json; print(json.load(open('$(2)'))['files'][0].rpartition('rtl/')[0])"); \
	 { ls $${root}rtl/models/*.sv $${root}tests/clock_gate_model.sv; \
	   python3 -c "import json; d = json.load(open('$(2)')); print('\n'.join(d['files'] + d['bench']['files']))"; } > $(1)/files.f
	@bench=$$(python3 -c "import json; print(json.load(open('$(2)'))['bench']['top'])"); \
	 period=$$(python3 -c "import json; print(json.load(open('$(2)'))['clocks'][0]['period_ns'])"); \
	 options="-f $(1)/files.f --timescale 1ns/1ps --threads $(POWER_CYCLES_SIM_THREADS) \
	   --build-threads $(POWER_CYCLES_BUILD_THREADS) --cache $(1)/cache +test=workload +period_ns=$$period"; \
	 echo "cycles: workload on the RTL of $(2) at $$period ns"; \
	 $(SIM) sim $$options --top $$bench > $(1)/workload.log 2>&1; status=$$?; \
	 if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(1)/workload.log; then \
	   echo "cycles: the workload run failed (status $$status), see $(1)/workload.log"; exit 1; fi; \
	 window=$$(python3 scripts/power_activity.py frames $(1)/workload.log) || exit 1; set -- $$window; \
	 echo "cycles: frames window $$1 ps to $$2 ps"; \
	 $(SIM) sim $$options scripts/power_cycles.sv --top $$bench --top power_cycles \
	   +cycles_start_ps=$$1 +cycles_end_ps=$$2 > $(1)/cycles.log 2>&1; status=$$?; \
	 if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(1)/cycles.log; then \
	   echo "cycles: the counting run failed (status $$status), see $(1)/cycles.log"; exit 1; fi
endef

endif
