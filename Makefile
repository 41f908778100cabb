SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/isc_top.mk
-include model/model.mk
include scripts/checks.mk

SIGNOFF = signoff
SIGNOFF_OUT = build/signoff

.PHONY: ci model-test bench bench-top bench-lane ci-top signoff

# the continuous-integration run: the README's test command
ci: model-test bench ci-lane ci-top

model-test:
	python3 -m pytest -q model/test_isc_ref.py

# lock, design and bench of each level, mutants at the top
bench: bench-top bench-lane

bench-top:
	$(SIGNOFF) run signoff/isc_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top

bench-lane:
	$(SIGNOFF) run signoff/isc_lane.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane

# the top placed on the lane's views from its own flow, its floorplan check and constraints
ci-top:
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-check
	$(SIGNOFF) run signoff/isc_top.toml --early build/isc_top/4_place.def

# every level from the sources to GDS, the sign-off command on each, then the project's own checks
signoff:
	$(MAKE) --no-print-directory lane-gds lane-views
	$(SIGNOFF) run signoff/isc_lane.toml
	$(MAKE) --no-print-directory top-gds
	$(SIGNOFF) run signoff/isc_top.toml
	$(MAKE) --no-print-directory -k checks

# the views handed to chip integration
HANDOFF = build/handoff

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory lane-gds lane-views top-gds
	mkdir -p $(HANDOFF)
	cp build/isc_top/6_final.gds $(HANDOFF)/isc_top.gds
	cp build/isc_top/6_final.v $(HANDOFF)/isc_top.v
	cp build/isc_top/6_final.spef $(HANDOFF)/isc_top.spef
	cp build/isc_lane/6_final.v $(HANDOFF)/isc_lane.v
	cp build/isc_lane/6_final.spef $(HANDOFF)/isc_lane.spef
	cp build/isc_lane/isc_lane.lef build/isc_lane/isc_lane_ss.lib build/isc_lane/isc_lane_tt.lib build/isc_lane/isc_lane_ff.lib $(HANDOFF)/
	cp constraints/isc_top.func.sdc constraints/isc_top.shift.sdc $(HANDOFF)/
