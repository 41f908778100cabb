ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(addprefix eco/eco2/,rtl.patch model.patch tb.patch)

# revision 1.1's patched copy, listed when the recipe runs, after eco1-src has made it
ECO2_BASE = $(shell cd $(ECO1_SRC) && find rtl model tb tests -type f -not -path '*/__pycache__/*' | sort)

ECO2_PATCH = patch -d $(ECO2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: eco2-src eco2-model-test eco2-black-lift

eco2-src: $(ECO2)/src.cases

# revision 1.1's sources and the patches
$(ECO2)/src.stamp: $(ECO1)/src.cases FORCE
	$(call stamp,,$(addprefix $(ECO1_SRC)/,$(ECO2_BASE)) $(ECO2_PATCHES) eco/eco2/src.mk)

$(ECO2)/src.done: $(ECO2)/src.stamp
	$(call run_stage,rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC) && \
	  (cd $(ECO1_SRC) && cp --parents $(ECO2_BASE) $(abspath $(ECO2_SRC))) && \
	  $(foreach patch,$(ECO2_PATCHES),echo $(patch) && $(ECO2_PATCH) < $(patch) &&) touch $@,copy and patches,src)

$(ECO2)/cases.stamp: $(ECO2)/src.done FORCE
	$(call stamp,$(ECO1_TIME_CONSTANTS),$(ECO2_SRC)/model/isc_ref.py $(ECO2_SRC)/model/gen_cases.py)

$(ECO2)/cases.done: $(ECO2)/cases.stamp
	$(call run_stage,rm -rf $(ECO2)/cases && PYTHONDONTWRITEBYTECODE=1 python3 $(ECO2_SRC)/model/gen_cases.py \
	  --time-constants $(ECO1_TIME_CONSTANTS) --output $(ECO2)/cases && touch $@,case generation,cases)

$(ECO2)/src.cases: $(ECO2)/src.done $(ECO2)/cases.done
	@rm -f $(ECO2_SRC)/tests/cases/*.hex
	@cp $(ECO2)/cases/*.hex $(ECO2_SRC)/tests/cases/
	@touch $@
	@echo "eco2-src: $(ECO2_SRC), cases from the revised model"

eco2-model-test: eco2-src
	cd $(ECO2_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider

# black inputs of compensated pixels that leave above 0, under revision 1.1's model and under revision 1.4's
eco2-black-lift: eco2-src
	@PYTHONDONTWRITEBYTECODE=1 python3 eco/eco2/black_lift.py --base $(ECO1_SRC)/model --revision $(ECO2_SRC)/model \
	  --cases $(ECO2_SRC)/tests/cases | tee $(ECO2)/black_lift.rst; exit $${PIPESTATUS[0]}
