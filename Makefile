SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/isc_top.mk
-include model/model.mk
include scripts/checks.mk
include scripts/docs.mk
include formal/formal.mk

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

# every level from the sources to GDS, the sign-off command on each, then the project's own checks and proofs on
# the final data, the floorplan checks, the hand-off set read back, and the documents' tables; SIGNOFF_FLAGS
# takes --record, which writes the figures to runs/signoff.csv, or --release
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) --no-print-directory lane-gds lane-views
	$(SIGNOFF) run signoff/isc_lane.toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory top-gds top-views
	$(SIGNOFF) run signoff/isc_top.toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory -k checks check-faults formal-mutants formal-fault lane-check top-check \
	  handoff handoff-check doc-tables doc-faults

# the views handed to chip integration
include flow/handoff.mk
include eco/eco1/src.mk
include eco/eco1/layout.mk
