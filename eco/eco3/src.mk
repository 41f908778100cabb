LOW_POWER_ECO3 = build/low_power_eco3
LOW_POWER_ECO3_SRC = $(LOW_POWER_ECO3)/src
ECO3_PATCHES = $(addprefix eco/eco3/,rtl.patch model.patch tb.patch)

# revision 1.6's patched copy with its cases, listed when the recipe runs, after low-power-eco2-src has made it
LOW_POWER_ECO3_BASE = $(shell cd $(LOW_POWER_ECO2_SRC) && find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)

LOW_POWER_ECO3_PATCH = patch -d $(LOW_POWER_ECO3_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: low-power-eco3-src low-power-eco3-model-test low-power-eco3-bench-base

low-power-eco3-src: $(LOW_POWER_ECO3)/src.cases

# revision 1.6's sources and the port mend
$(LOW_POWER_ECO3)/src.stamp: $(LOW_POWER_ECO2)/src.cases FORCE
	$(call stamp,,$(addprefix $(LOW_POWER_ECO2_SRC)/,$(LOW_POWER_ECO3_BASE)) $(ECO3_PATCHES) eco/eco3/src.mk)

$(LOW_POWER_ECO3)/src.done: $(LOW_POWER_ECO3)/src.stamp
	$(call run_stage,rm -rf $(LOW_POWER_ECO3_SRC) && mkdir -p $(LOW_POWER_ECO3_SRC) && \
	  (cd $(LOW_POWER_ECO2_SRC) && cp --parents $(LOW_POWER_ECO3_BASE) $(abspath $(LOW_POWER_ECO3_SRC))) && \
	  $(foreach patch,$(ECO3_PATCHES),echo $(patch) && $(LOW_POWER_ECO3_PATCH) < $(patch) &&) touch $@,copy and patches,src)

$(LOW_POWER_ECO3)/cases.stamp: $(LOW_POWER_ECO3)/src.done FORCE
	$(call stamp,$(ECO1_TIME_CONSTANTS),$(LOW_POWER_ECO3_SRC)/model/isc_ref.py $(LOW_POWER_ECO3_SRC)/model/gen_cases.py)

$(LOW_POWER_ECO3)/cases.done: $(LOW_POWER_ECO3)/cases.stamp
	$(call run_stage,rm -rf $(LOW_POWER_ECO3)/cases && PYTHONDONTWRITEBYTECODE=1 python3 \
	  $(LOW_POWER_ECO3_SRC)/model/gen_cases.py --time-constants $(ECO1_TIME_CONSTANTS) --output $(LOW_POWER_ECO3)/cases && \
	  touch $@,case generation,cases)

$(LOW_POWER_ECO3)/src.cases: $(LOW_POWER_ECO3)/src.done $(LOW_POWER_ECO3)/cases.done
	@rm -f $(LOW_POWER_ECO3_SRC)/tests/cases/*.hex
	@cp $(LOW_POWER_ECO3)/cases/*.hex $(LOW_POWER_ECO3_SRC)/tests/cases/
	@touch $@
	@echo "low-power-eco3-src: $(LOW_POWER_ECO3_SRC), cases from the revised model"

low-power-eco3-model-test: low-power-eco3-src
	cd $(LOW_POWER_ECO3_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider

# each fault's phase of revision 1.7's bench run alone on revision 1.6's RTL, where every one must fail; the target
# fails when a phase passes or the design check does not, and LOW_POWER_ECO3_BENCH_RTL=$(LOW_POWER_ECO3_SRC) runs the
# phases on revision 1.7's RTL, where every one must pass
LOW_POWER_ECO3_PHASES = config:settings_a config:settings_b config:last_word modes:reentry modes:zero_a modes:zero_b \
  edges:credit_hold edges:write_queues edges:write_queues_random back_to_back:sustained_rate
LOW_POWER_ECO3_BENCH_RTL ?= $(LOW_POWER_ECO2_SRC)
LOW_POWER_ECO3_BASE_RUN = $(LOW_POWER_ECO3)/base$(if $(filter $(LOW_POWER_ECO3_SRC),$(LOW_POWER_ECO3_BENCH_RTL)),_own)
LOW_POWER_ECO3_BASE_DESIGN = $(LOW_POWER_ECO3_BASE_RUN)/isc_top_low_power_eco3.json
LOW_POWER_ECO3_BASE_CONFIG = $(LOW_POWER_ECO3_BASE_RUN)/isc_top_low_power_eco3_base.toml
LOW_POWER_ECO3_BASE_WANT = $(if $(filter $(LOW_POWER_ECO3_SRC),$(LOW_POWER_ECO3_BENCH_RTL)),pass,fail)

low-power-eco3-bench-base: low-power-eco3-src low-power-eco2-src
	@rm -rf $(LOW_POWER_ECO3_BASE_RUN) && mkdir -p $(LOW_POWER_ECO3_BASE_RUN)

	@python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  assert all(name.startswith('$(LOW_POWER_ECO3_SRC)/rtl/') for name in design['files']), 'files outside the copy'; \
	  design['files'] = [name.replace('$(LOW_POWER_ECO3_SRC)/', '$(LOW_POWER_ECO3_BENCH_RTL)/', 1) for name in design['files']]; \
	  design['bench']['plusargs'] = ['+test=%s +phase=%s' % tuple(pair.split(':')) for pair in sys.argv[3:]]; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" designs/isc_top_low_power_eco3.json $(LOW_POWER_ECO3_BASE_DESIGN) \
	  $(LOW_POWER_ECO3_PHASES)
	@sed 's|^design = .*|design = "$(LOW_POWER_ECO3_BASE_DESIGN)"|' signoff/isc_top_low_power_eco3.toml \
	  > $(LOW_POWER_ECO3_BASE_CONFIG)
	@grep -q '^design = "$(LOW_POWER_ECO3_BASE_DESIGN)"$$' $(LOW_POWER_ECO3_BASE_CONFIG) || \
	  { echo "low-power-eco3-bench-base: FAIL, no design line in signoff/isc_top_low_power_eco3.toml"; exit 1; }

	@echo "low-power-eco3-bench-base: RTL from $(LOW_POWER_ECO3_BENCH_RTL), bench and cases from $(LOW_POWER_ECO3_SRC)"
	@$(SIGNOFF) run $(LOW_POWER_ECO3_BASE_CONFIG) --only design,bench -j 4 --out $(LOW_POWER_ECO3_BASE_RUN)/signoff \
	  > $(LOW_POWER_ECO3_BASE_RUN)/signoff.log 2>&1; tail -1 $(LOW_POWER_ECO3_BASE_RUN)/signoff.log

	@python3 -c "import json, os, sys; checks = json.load(open(sys.argv[1]))['checks']; \
	  design = checks['design']['status']; \
	  runs = [item for item in checks['bench']['items'] if item['name'].startswith('run/')]; \
	  logs = [item['text'].rsplit('see ', 1)[-1] for item in runs]; \
	  first = lambda log: next((line.strip() for line in open(log) if line.startswith('ERROR') or 'Assertion failed' in line), '') if os.path.isfile(log) else ''; \
	  print(''.join('  %s %s: %s\n' % (item['status'], item['name'], first(log) or item['text'][:160]) for item, log in zip(runs, logs)), end=''); \
	  good = design == 'pass' and len(runs) == len(sys.argv) - 3 and all(item['status'] == sys.argv[2] for item in runs); \
	  print('low-power-eco3-bench-base: ' + ('PASS, every phase %s' % {'pass': 'passes', 'fail': 'fails'}[sys.argv[2]] if good else 'FAIL, design ' + design + \
	    ', %d of %d phases %s' % (sum(item['status'] == sys.argv[2] for item in runs), len(sys.argv) - 3, sys.argv[2]))); \
	  sys.exit(0 if good else 1)" $(LOW_POWER_ECO3_BASE_RUN)/signoff/report.json $(LOW_POWER_ECO3_BASE_WANT) \
	  $(LOW_POWER_ECO3_PHASES)
