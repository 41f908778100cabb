LOW_POWER = build/low_power
LOW_POWER_SRC = $(LOW_POWER)/src
LOW_POWER_PATCHES = eco/low_power/rtl.patch

# revision 1.1's patched copy with its cases, listed when the recipe runs, after eco1-src has made it
LOW_POWER_BASE = $(shell cd $(ECO1_SRC) && find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)

LOW_POWER_PATCH = patch -d $(LOW_POWER_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: low-power-src low-power-model-test low-power-sim-bench

low-power-src: $(LOW_POWER)/src.done

# the function, the model, the bench and the cases are revision 1.1's; only the RTL takes the patch
$(LOW_POWER)/src.stamp: $(ECO1)/src.cases FORCE
	$(call stamp,,$(addprefix $(ECO1_SRC)/,$(LOW_POWER_BASE)) $(LOW_POWER_PATCHES) eco/low_power/src.mk)

$(LOW_POWER)/src.done: $(LOW_POWER)/src.stamp
	$(call run_stage,rm -rf $(LOW_POWER_SRC) && mkdir -p $(LOW_POWER_SRC) && \
	  (cd $(ECO1_SRC) && cp --parents $(LOW_POWER_BASE) $(abspath $(LOW_POWER_SRC))) && \
	  $(foreach patch,$(LOW_POWER_PATCHES),echo $(patch) && $(LOW_POWER_PATCH) < $(patch) &&) touch $@,copy and patches,src)

low-power-model-test: low-power-src
	cd $(LOW_POWER_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider

low-power-sim-bench: low-power-src
	@$(MAKE) --no-print-directory sim-bench SIM_BENCH=$(LOW_POWER)/sim_bench SIM_BENCH_DESIGN=designs/isc_top_low_power.json
