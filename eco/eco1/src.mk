ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(addprefix eco/eco1/,rtl.patch model.patch tb.patch)
ECO1_RELEASE = $(shell git ls-files rtl model tb tests)
ECO1_TIME_CONSTANTS = $(shell printf '%d' 0x$$(sed -n 6p tests/cases/workload.param.hex))

# a patch must apply exactly, without fuzz and without leaving rejects or backups in the copy
ECO1_PATCH = patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: eco1-src eco1-model-test eco1-rounding-error eco1-sim-bench

eco1-src: $(ECO1)/src.cases

# release sources and patches
$(ECO1)/src.stamp: FORCE
	$(call stamp,,$(ECO1_RELEASE) $(ECO1_PATCHES) eco/eco1/src.mk)

$(ECO1)/src.done: $(ECO1)/src.stamp
	$(call run_stage,rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp --parents $(ECO1_RELEASE) $(ECO1_SRC) && \
	  $(foreach patch,$(ECO1_PATCHES),echo $(patch) && $(ECO1_PATCH) < $(patch) &&) touch $@,copy and patches,src)

# the cases are written beside the copy and laid into it, so that a new copy gets them back without a new run
$(ECO1)/cases.stamp: $(ECO1)/src.done FORCE
	$(call stamp,$(ECO1_TIME_CONSTANTS),$(ECO1_SRC)/model/isc_ref.py $(ECO1_SRC)/model/gen_cases.py)

$(ECO1)/cases.done: $(ECO1)/cases.stamp
	$(call run_stage,rm -rf $(ECO1)/cases && PYTHONDONTWRITEBYTECODE=1 python3 $(ECO1_SRC)/model/gen_cases.py \
	  --time-constants $(ECO1_TIME_CONSTANTS) --output $(ECO1)/cases && touch $@,case generation,cases)

$(ECO1)/src.cases: $(ECO1)/src.done $(ECO1)/cases.done
	@rm -f $(ECO1_SRC)/tests/cases/*.hex
	@cp $(ECO1)/cases/*.hex $(ECO1_SRC)/tests/cases/
	@touch $@
	@echo "eco1-src: $(ECO1_SRC), cases from the revised model"

eco1-model-test: eco1-src
	cd $(ECO1_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider

# error of the compensated code on the workload, floored as in release 1.0 and rounded as in revision 1.1
eco1-rounding-error: eco1-src
	@PYTHONDONTWRITEBYTECODE=1 python3 eco/eco1/rounding_error.py --release model --revision $(ECO1_SRC)/model \
	  --case $(ECO1_SRC)/tests/cases/workload | tee $(ECO1)/rounding_error.rst; exit $${PIPESTATUS[0]}

eco1-sim-bench: eco1-src
	@$(MAKE) --no-print-directory sim-bench SIM_BENCH=$(ECO1)/sim_bench SIM_BENCH_DESIGN=designs/isc_top_eco1.json
