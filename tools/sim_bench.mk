# every bench run of a design file in the simulator, with the memory models and the clock gate's stand-in from
# the tree that holds its RTL; reset_random starts the design from a two-state random state
SIM_BENCH ?= build/sim_bench
SIM_BENCH_DESIGN ?= design.json
SIM_BENCH_THREADS ?= 2
SIM_RANDOM_START = --two-state=random:1 --two-state-module isc_top
sim_period = $(shell python3 -c "import json; print(json.load(open('$(SIM_BENCH_DESIGN)'))['clocks'][0]['period_ns'])")

.PHONY: sim-bench
sim-bench:
	@mkdir -p $(SIM_BENCH) && rm -f $(SIM_BENCH)/failed
	@root=$$(python3 -c "import json; print(json.load(open('$(SIM_BENCH_DESIGN)'))['files'][0].rpartition('rtl/')[0])"); \
	 { ls $${root}rtl/models/*.sv $${root}tests/clock_gate_model.sv; \
	   python3 -c "import json; d = json.load(open('$(SIM_BENCH_DESIGN)')); print('\n'.join(d['files'] + d['bench']['files']))"; } > $(SIM_BENCH)/files.f
	@python3 -c "import json; print('\n'.join(json.load(open('$(SIM_BENCH_DESIGN)'))['bench']['plusargs']))" | sed 's/ *+verilator+[^ ]*//g' | \
	  while read args; do \
	    name=$$(echo $$args | sed 's/^+test=//; s/ .*//'); \
	    options=$$(case $$name in reset_random) echo "$(SIM_RANDOM_START)";; esac); \
	    $(SIM) sim -f $(SIM_BENCH)/files.f --top isc_top_tb --timescale 1ns/1ps --threads $(SIM_BENCH_THREADS) \
	      --build-threads $(SIM_BENCH_THREADS) --cache $(SIM_BENCH)/cache $$options $$args +period_ns=$(sim_period) > $(SIM_BENCH)/$$name.log 2>&1; \
	    result=$$(grep -E '^BENCH' $(SIM_BENCH)/$$name.log | tail -1); echo "$$name: $${result:-no verdict}"; \
	    [ "$$result" = "BENCH PASS" ] || echo $$name >> $(SIM_BENCH)/failed; \
	  done
	@if [ -s $(SIM_BENCH)/failed ]; then echo "failed:" $$(cat $(SIM_BENCH)/failed); rm -f $(SIM_BENCH)/failed; exit 1; fi

# the workload's sustained rate at the design's period with the fabric answering after each of SIM_RATE_LATENCIES
# cycles; a latency beyond the specification's bound is a measurement, which the bench prints and does not judge
SIM_RATE_LATENCIES ?= 8 9

.PHONY: sim-rates
sim-rates:
	@mkdir -p $(SIM_BENCH)
	@root=$$(python3 -c "import json; print(json.load(open('$(SIM_BENCH_DESIGN)'))['files'][0].rpartition('rtl/')[0])"); \
	 { ls $${root}rtl/models/*.sv $${root}tests/clock_gate_model.sv; \
	   python3 -c "import json; d = json.load(open('$(SIM_BENCH_DESIGN)')); print('\n'.join(d['files'] + d['bench']['files']))"; } > $(SIM_BENCH)/files.f
	@status=0; for latency in $(SIM_RATE_LATENCIES); do \
	  log=$(SIM_BENCH)/workload_fabric_$$latency.log; \
	  $(SIM) sim -f $(SIM_BENCH)/files.f --top isc_top_tb --timescale 1ns/1ps --threads $(SIM_BENCH_THREADS) \
	    --build-threads $(SIM_BENCH_THREADS) --cache $(SIM_BENCH)/cache +test=workload +fabric_latency=$$latency \
	    +period_ns=$(sim_period) > $$log 2>&1; \
	  result=$$(grep -E '^BENCH' $$log | tail -1); \
	  rate=$$(sed -n 's/^FIGURE pixels_per_offered_cycle //p' $$log | tail -1); \
	  if [ "$$result" != "BENCH PASS" ] || [ -z "$$rate" ]; then \
	    echo "fabric $$latency cycles: $${result:-no verdict}, no rate; see $$log"; status=1; continue; fi; \
	  python3 -c "print('fabric %s cycles at %s ns: %s pixels per offered cycle, %.3f Gpixel/s' % \
	    ('$$latency', '$(sim_period)', '$$rate', float('$$rate') / float('$(sim_period)')))" | tee -a $(SIM_BENCH)/rates.txt; \
	done; exit $$status
