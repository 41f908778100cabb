# every bench run of a design file in the simulator, with the memory models and the clock gate's stand-in from
# the tree that holds its RTL; reset_random starts the design from a two-state random state
SIM_BENCH ?= build/sim_bench
SIM_BENCH_DESIGN ?= design.json
SIM_BENCH_THREADS ?= 2
SIM_RANDOM_START = --two-state=random:1 --two-state-module isc_top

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
	      --build-threads $(SIM_BENCH_THREADS) --cache $(SIM_BENCH)/cache $$options $$args +period_ns=0.94 > $(SIM_BENCH)/$$name.log 2>&1; \
	    result=$$(grep -E '^BENCH' $(SIM_BENCH)/$$name.log | tail -1); echo "$$name: $${result:-no verdict}"; \
	    [ "$$result" = "BENCH PASS" ] || echo $$name >> $(SIM_BENCH)/failed; \
	  done
	@if [ -s $(SIM_BENCH)/failed ]; then echo "failed:" $$(cat $(SIM_BENCH)/failed); rm -f $(SIM_BENCH)/failed; exit 1; fi
