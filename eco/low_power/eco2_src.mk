LOW_POWER_ECO2 = build/low_power_eco2
LOW_POWER_ECO2_SRC = $(LOW_POWER_ECO2)/src

# revision 1.5's patched copy with revision 1.1's cases, listed when the recipe runs, after low-power-src has made it
LOW_POWER_ECO2_BASE = $(shell cd $(LOW_POWER_SRC) && find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)

LOW_POWER_ECO2_PATCH = patch -d $(LOW_POWER_ECO2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: low-power-eco2-src low-power-eco2-model-test low-power-eco2-black-lift low-power-eco2-bench-base

low-power-eco2-src: $(LOW_POWER_ECO2)/src.cases

# revision 1.5's sources and revision 1.4's own patches, not copies of them
$(LOW_POWER_ECO2)/src.stamp: $(LOW_POWER)/src.done FORCE
	$(call stamp,,$(addprefix $(LOW_POWER_SRC)/,$(LOW_POWER_ECO2_BASE)) $(ECO2_PATCHES) eco/low_power/eco2_src.mk)

$(LOW_POWER_ECO2)/src.done: $(LOW_POWER_ECO2)/src.stamp
	$(call run_stage,rm -rf $(LOW_POWER_ECO2_SRC) && mkdir -p $(LOW_POWER_ECO2_SRC) && \
	  (cd $(LOW_POWER_SRC) && cp --parents $(LOW_POWER_ECO2_BASE) $(abspath $(LOW_POWER_ECO2_SRC))) && \
	  $(foreach patch,$(ECO2_PATCHES),echo $(patch) && $(LOW_POWER_ECO2_PATCH) < $(patch) &&) touch $@,copy and patches,src)

$(LOW_POWER_ECO2)/cases.stamp: $(LOW_POWER_ECO2)/src.done FORCE
	$(call stamp,$(ECO1_TIME_CONSTANTS),$(LOW_POWER_ECO2_SRC)/model/isc_ref.py $(LOW_POWER_ECO2_SRC)/model/gen_cases.py)

$(LOW_POWER_ECO2)/cases.done: $(LOW_POWER_ECO2)/cases.stamp
	$(call run_stage,rm -rf $(LOW_POWER_ECO2)/cases && PYTHONDONTWRITEBYTECODE=1 python3 \
	  $(LOW_POWER_ECO2_SRC)/model/gen_cases.py --time-constants $(ECO1_TIME_CONSTANTS) --output $(LOW_POWER_ECO2)/cases && \
	  touch $@,case generation,cases)

$(LOW_POWER_ECO2)/src.cases: $(LOW_POWER_ECO2)/src.done $(LOW_POWER_ECO2)/cases.done
	@rm -f $(LOW_POWER_ECO2_SRC)/tests/cases/*.hex
	@cp $(LOW_POWER_ECO2)/cases/*.hex $(LOW_POWER_ECO2_SRC)/tests/cases/
	@touch $@
	@echo "low-power-eco2-src: $(LOW_POWER_ECO2_SRC), cases from the revised model"

low-power-eco2-model-test: low-power-eco2-src
	cd $(LOW_POWER_ECO2_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider

# black inputs of compensated pixels that leave above 0, under revision 1.5's model and under revision 1.6's
low-power-eco2-black-lift: low-power-eco2-src
	@PYTHONDONTWRITEBYTECODE=1 python3 eco/eco2/black_lift.py --base $(LOW_POWER_SRC)/model \
	  --revision $(LOW_POWER_ECO2_SRC)/model --cases $(LOW_POWER_ECO2_SRC)/tests/cases \
	  | tee $(LOW_POWER_ECO2)/black_lift.rst; exit $${PIPESTATUS[0]}

# revision 1.6's bench and cases on revision 1.5's lane RTL, which must fail them; the target fails when the bench
# passes or the design check does not, and LOW_POWER_ECO2_BENCH_RTL=$(LOW_POWER_ECO2_SRC) shows it failing
LOW_POWER_ECO2_BENCH_RTL ?= $(LOW_POWER_SRC)
LOW_POWER_ECO2_BASE_RUN = $(LOW_POWER_ECO2)/base
LOW_POWER_ECO2_BASE_DESIGN = $(LOW_POWER_ECO2_BASE_RUN)/isc_lane_low_power_eco2.json
LOW_POWER_ECO2_BASE_CONFIG = $(LOW_POWER_ECO2_BASE_RUN)/isc_lane_low_power_eco2_base.toml

low-power-eco2-bench-base: low-power-eco2-src
	@rm -rf $(LOW_POWER_ECO2_BASE_RUN) && mkdir -p $(LOW_POWER_ECO2_BASE_RUN)

	@python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  assert all(name.startswith('$(LOW_POWER_ECO2_SRC)/rtl/') for name in design['files']), 'files outside the copy'; \
	  design['files'] = [name.replace('$(LOW_POWER_ECO2_SRC)/', '$(LOW_POWER_ECO2_BENCH_RTL)/', 1) for name in design['files']]; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" designs/isc_lane_low_power_eco2.json $(LOW_POWER_ECO2_BASE_DESIGN)
	@sed 's|^design = .*|design = "$(LOW_POWER_ECO2_BASE_DESIGN)"|' signoff/isc_lane_low_power_eco2.toml \
	  > $(LOW_POWER_ECO2_BASE_CONFIG)
	@grep -q '^design = "$(LOW_POWER_ECO2_BASE_DESIGN)"$$' $(LOW_POWER_ECO2_BASE_CONFIG) || \
	  { echo "low-power-eco2-bench-base: FAIL, no design line in signoff/isc_lane_low_power_eco2.toml"; exit 1; }

	@echo "low-power-eco2-bench-base: lane RTL from $(LOW_POWER_ECO2_BENCH_RTL), bench and cases from $(LOW_POWER_ECO2_SRC)"
	@$(SIGNOFF) run $(LOW_POWER_ECO2_BASE_CONFIG) --only design,bench -j 4 --out $(LOW_POWER_ECO2_BASE_RUN)/signoff \
	  > $(LOW_POWER_ECO2_BASE_RUN)/signoff.log 2>&1; tail -1 $(LOW_POWER_ECO2_BASE_RUN)/signoff.log

	@python3 -c "import json, os, sys; checks = json.load(open(sys.argv[1]))['checks']; \
	  design, bench = checks['design']['status'], checks['bench']['status']; \
	  failed = [item for item in checks['bench']['items'] if item['status'] == 'fail']; \
	  logs = [item['text'].rsplit('see ', 1)[-1] for item in failed]; \
	  errors = [next((line for line in open(log) if line.startswith('ERROR')), '') if os.path.isfile(log) else '' for log in logs]; \
	  print(''.join('  ' + item['name'] + ': ' + (error.strip() or item['text']) + '\n' for item, error in zip(failed, errors)), end=''); \
	  good = design == 'pass' and bench == 'fail' and failed; \
	  print('low-power-eco2-bench-base: ' + ('PASS, the bench fails' if good else 'FAIL, design ' + design + ', bench ' + bench)); \
	  sys.exit(0 if good else 1)" $(LOW_POWER_ECO2_BASE_RUN)/signoff/report.json
