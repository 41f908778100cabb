SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/isc_top.mk
-include model/model.mk
include scripts/checks.mk

SIGNOFF = signoff
SIGNOFF_OUT = build/signoff

.PHONY: ci model-test bench bench-top bench-lane early-top signoff

# the continuous-integration run: the README's test command
ci: model-test bench ci-lane early-top

model-test:
	python3 -m pytest -q model/test_isc_ref.py

# lock, design and bench of each level, mutants at the top
bench: bench-top bench-lane

bench-top:
	$(SIGNOFF) run signoff/isc_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top

bench-lane:
	$(SIGNOFF) run signoff/isc_lane.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane

# the top's constraints on its synthesized netlist
early-top: build/isc_top/1_synth.v
	$(SIGNOFF) run signoff/isc_top.toml --early build/isc_top/1_synth.v
