SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/isc_top.mk
-include model/model.mk
include scripts/checks.mk
include scripts/retime.mk
include scripts/docs.mk
include formal/formal.mk

SIGNOFF = signoff
SIGNOFF_OUT = build/signoff

.PHONY: ci model-test bench bench-top bench-lane bench-lane-eco1 bench-grade bench-grade-eco2 bench-low-power \
  bench-low-power-eco2 bench-low-power-eco3 ci-top signoff signoff-levels signoff-proofs

# the continuous-integration run: the README's test command, on the product's revision 1.7; the earlier
# revisions' legs below run at the commits that the README names
ci: model-test bench-low-power-eco3 ci-lane-low-power-eco3 ci-top-low-power-eco3

model-test:
	python3 -m pytest -q model/test_isc_ref.py

# lock, design and bench of each level, mutants at the top, revision 1.1's lane with its model tests, and the
# 1.2 GHz grade's lock, its lane's bench at 833 ps, its rates and its lane's floorplan check with the spares,
# revision 1.4's model tests and its lane's design and bench at 833 ps, and the model tests, lock, and lane's design
# and bench of revisions 1.5, 1.6 and 1.7, with revision 1.7's bench failing on revision 1.6's RTL
bench: bench-top bench-lane bench-lane-eco1 bench-grade bench-grade-eco2 bench-low-power bench-low-power-eco2 \
  bench-low-power-eco3

bench-top:
	$(SIGNOFF) run signoff/isc_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top

bench-lane:
	$(SIGNOFF) run signoff/isc_lane.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane

bench-lane-eco1: eco1-model-test
	$(SIGNOFF) run signoff/isc_lane_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane_eco1

bench-grade: eco1-src
	$(SIGNOFF) run signoff/isc_top_1200mhz.toml --only lock --out $(SIGNOFF_OUT)/ci_top_1200mhz
	$(SIGNOFF) run signoff/isc_lane_1200mhz.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane_1200mhz
	@$(MAKE) --no-print-directory grade-rates
	$(MAKE) --no-print-directory GRADE=1200mhz lane-check

bench-grade-eco2: eco2-model-test
	$(SIGNOFF) run signoff/isc_lane_1200mhz_eco2.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane_1200mhz_eco2

bench-low-power: low-power-model-test
	$(SIGNOFF) run signoff/isc_top_low_power.toml --only lock --out $(SIGNOFF_OUT)/ci_top_low_power
	$(SIGNOFF) run signoff/isc_lane_low_power.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane_low_power

bench-low-power-eco2: low-power-eco2-model-test
	$(SIGNOFF) run signoff/isc_top_low_power_eco2.toml --only lock --out $(SIGNOFF_OUT)/ci_top_low_power_eco2
	$(SIGNOFF) run signoff/isc_lane_low_power_eco2.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane_low_power_eco2

bench-low-power-eco3: low-power-eco3-model-test
	$(SIGNOFF) run signoff/isc_top_low_power_eco3.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/ci_top_low_power_eco3
	$(SIGNOFF) run signoff/isc_lane_low_power_eco3.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane_low_power_eco3
	@$(MAKE) --no-print-directory low-power-eco3-bench-base

# the grade's sustained rate at 833 ps, the fabric at its bound of 8 cycles and at 9 (a measurement for chip integration)
.PHONY: grade-rates
grade-rates: eco1-src
	@$(MAKE) --no-print-directory sim-rates SIM_BENCH=build/sim_bench_1200mhz SIM_BENCH_DESIGN=designs/isc_top_1200mhz.json

# revision 1.7's lane flow, that of revision 1.5, through placement with its checks and equivalence; its top placed on
# revision 1.6's lane views, with its floorplan check and early sign-off
.PHONY: ci-lane-low-power-eco3 ci-top-low-power-eco3
ci-lane-low-power-eco3: low-power-eco3-src
	$(MAKE) --no-print-directory GRADE=low_power LANE_EARLY_CONFIG=signoff/isc_lane_low_power_eco3.toml ci-lane

ci-top-low-power-eco3:
	$(MAKE) --no-print-directory eco3-top-check
	$(SIGNOFF) run signoff/isc_top_low_power_eco3.toml --early $(ECO3_TOP)/4_place.def

# the top placed on the lane's views from its own flow, its floorplan check and constraints
ci-top:
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-check
	$(SIGNOFF) run signoff/isc_top.toml --early build/isc_top/4_place.def

# every level of every revision from the sources to GDS, the sign-off command on each, then the project's own checks
# on each revision's final data, the floorplan checks, the hand-off sets read back and compared, and the documents'
# tables; the proofs need only the RTL and run beside the layouts; SIGNOFF_FLAGS takes --record, which writes the
# figures to runs/signoff.csv, or --release; SIGNOFF_REVISIONS picks revisions for a working run (1.1 needs
# release 1.0's routed lane, 1.4 release 1.3's, 1.6 revision 1.5's and 1.7 revision 1.6's, which they then build
# without signing them)
SIGNOFF_FLAGS ?=
SIGNOFF_PROOF_JOBS ?= 3
# the product's revision 1.7 by default; the earlier revisions still build here when named
SIGNOFF_REVISIONS ?= 1.7
signoff_has = $(filter $(1),$(SIGNOFF_REVISIONS))

# the sources first, since the layouts and the proofs both read them
signoff:
	$(MAKE) --no-print-directory -j 1 eco1-src $(if $(call signoff_has,1.4),eco2-src) $(if $(call signoff_has,1.5 1.6 1.7),low-power-src) \
	  $(if $(call signoff_has,1.6 1.7),low-power-eco2-src) $(if $(call signoff_has,1.7),low-power-eco3-src)
	$(MAKE) --no-print-directory -j 2 -k signoff-levels signoff-proofs

# revision 1.1's RTL is also the grade's, so its proofs serve both; revisions 1.4 and 1.5 change the RTL and run
# them again
signoff-proofs:
	@status=0; \
	$(if $(call signoff_has,1.0),$(MAKE) --no-print-directory own-proofs FORMAL_JOBS=$(SIGNOFF_PROOF_JOBS) || status=1;) \
	$(if $(call signoff_has,1.1 1.3),$(MAKE) --no-print-directory own-proofs CHECK_REVISION=eco1 \
	  FORMAL_JOBS=$(SIGNOFF_PROOF_JOBS) || status=1;) \
	$(if $(call signoff_has,1.4),$(MAKE) --no-print-directory own-proofs CHECK_REVISION=1200mhz_eco2 \
	  FORMAL_JOBS=$(SIGNOFF_PROOF_JOBS) || status=1;) \
	$(if $(call signoff_has,1.5),$(MAKE) --no-print-directory own-proofs CHECK_REVISION=low_power \
	  FORMAL_JOBS=$(SIGNOFF_PROOF_JOBS) || status=1;) \
	$(if $(call signoff_has,1.6),$(MAKE) --no-print-directory own-proofs CHECK_REVISION=low_power_eco2 \
	  FORMAL_JOBS=$(SIGNOFF_PROOF_JOBS) || status=1;) \
	$(if $(call signoff_has,1.7),$(MAKE) --no-print-directory own-proofs CHECK_REVISION=low_power_eco3 \
	  FORMAL_JOBS=$(SIGNOFF_PROOF_JOBS) || status=1;) \
	exit $$status

# the layouts first, in three chains side by side (each chain builds a base and the change on it); then the sign-off
# runs one at a time, while each revision's own checks, floorplan checks, hand-off set and tables run beside the next
# revision's sign-off
SIGNOFF_CHAINS = signoff-layouts-1.0 signoff-layouts-1.3 signoff-layouts-1.5
SIGNOFF_STEPS = 1.0 1.1 1.3 1.4 1.5 1.6 1.7

signoff-levels:
	$(MAKE) --no-print-directory -j 3 $(SIGNOFF_CHAINS)
	$(MAKE) --no-print-directory -j 3 -k signoff-drc-windows $(addprefix signoff-post-,$(SIGNOFF_STEPS))

.PHONY: $(SIGNOFF_CHAINS) $(addprefix signoff-run-,$(SIGNOFF_STEPS)) $(addprefix signoff-post-,$(SIGNOFF_STEPS)) \
  signoff-drc-windows

signoff-layouts-1.0:
	$(if $(call signoff_has,1.0 1.1),$(MAKE) --no-print-directory -j 1 lane-gds lane-views top-gds top-views)
	$(if $(call signoff_has,1.1 1.5),$(MAKE) --no-print-directory -j 1 eco1-lane-gds eco1-lane-views eco1-lane-except \
	  eco1-lane-equivalence eco1-top-gds eco1-top-views)

signoff-layouts-1.3:
	$(if $(call signoff_has,1.3 1.4),$(MAKE) --no-print-directory -j 1 GRADE=1200mhz lane-gds lane-views top-gds top-views)
	$(if $(call signoff_has,1.4),$(MAKE) --no-print-directory -j 1 GRADE=1200mhz eco2-lane-gds eco2-lane-views \
	  eco2-lane-equivalence eco2-masks eco2-masks-fault eco2-top-gds eco2-top-views)

signoff-layouts-1.5:
	$(if $(call signoff_has,1.5 1.6 1.7),$(MAKE) --no-print-directory -j 1 GRADE=low_power lane-gds lane-views top-gds top-views)
	$(if $(call signoff_has,1.6 1.7),$(MAKE) --no-print-directory -j 1 ECO2_REVISION=low_power_eco2 eco2-lane-gds \
	  eco2-lane-views eco2-lane-equivalence eco2-lane-equivalence-fault eco2-masks eco2-masks-fault eco2-wiring \
	  eco2-top-gds eco2-top-views)
	$(if $(call signoff_has,1.7),$(MAKE) --no-print-directory -j 1 ECO2_REVISION=low_power_eco2 eco2-lane-synth eco2-top-gds \
	  eco2-top-views)
	$(if $(call signoff_has,1.7),$(MAKE) --no-print-directory -j 1 eco3-top-gds eco3-top-views eco3-top-check eco3-top-picture)

# the sign-off runs, in order
signoff-run-1.0:
	$(if $(call signoff_has,1.0),$(SIGNOFF) run signoff/isc_lane.toml $(SIGNOFF_FLAGS))
	$(if $(call signoff_has,1.0),$(SIGNOFF) run signoff/isc_top.toml $(SIGNOFF_FLAGS))

signoff-run-1.1: | signoff-run-1.0
	$(if $(call signoff_has,1.1),$(SIGNOFF) run signoff/isc_lane_eco1.toml $(SIGNOFF_FLAGS))
	$(if $(call signoff_has,1.1),$(SIGNOFF) run signoff/isc_top_eco1.toml $(SIGNOFF_FLAGS))

signoff-run-1.3: | signoff-run-1.1
	$(if $(call signoff_has,1.3),$(SIGNOFF) run signoff/isc_lane_1200mhz.toml $(SIGNOFF_FLAGS))
	$(if $(call signoff_has,1.3),$(SIGNOFF) run signoff/isc_top_1200mhz.toml $(SIGNOFF_FLAGS))

signoff-run-1.4: | signoff-run-1.3
	$(if $(call signoff_has,1.4),$(SIGNOFF) run signoff/isc_lane_1200mhz_eco2.toml $(SIGNOFF_FLAGS))
	$(if $(call signoff_has,1.4),$(SIGNOFF) run signoff/isc_top_1200mhz_eco2.toml $(SIGNOFF_FLAGS))

signoff-run-1.5: | signoff-run-1.4
	$(if $(call signoff_has,1.5),$(SIGNOFF) run signoff/isc_lane_low_power.toml $(SIGNOFF_FLAGS))
	$(if $(call signoff_has,1.5),$(SIGNOFF) run signoff/isc_top_low_power.toml $(SIGNOFF_FLAGS))
	$(if $(call signoff_has,1.5),$(MAKE) --no-print-directory -j 1 power-baseline)

# the frozen check of the changed lane runs alone ahead of the whole sign-off
signoff-run-1.6: | signoff-run-1.5
	$(if $(call signoff_has,1.6),$(SIGNOFF) run signoff/isc_lane_low_power_eco2.toml --only frozen \
	  --out $(SIGNOFF_OUT)/frozen_lane_low_power_eco2)
	$(if $(call signoff_has,1.6),$(SIGNOFF) run signoff/isc_lane_low_power_eco2.toml $(SIGNOFF_FLAGS))
	$(if $(call signoff_has,1.6),$(SIGNOFF) run signoff/isc_top_low_power_eco2.toml $(SIGNOFF_FLAGS))

signoff-run-1.7: | signoff-run-1.6
	$(if $(call signoff_has,1.7),$(SIGNOFF) run signoff/isc_lane_low_power_eco3.toml $(SIGNOFF_FLAGS))
	$(if $(call signoff_has,1.7),$(SIGNOFF) run signoff/isc_top_low_power_eco3.toml $(SIGNOFF_FLAGS))

# the changed lanes' DRC windows need only their layouts, so their draws run beside the sign-offs from the start
signoff-drc-windows:
	@status=0; \
	$(if $(call signoff_has,1.4),$(call signoff_step,-j 1 -k GRADE=1200mhz eco2-drc-windows)) \
	$(if $(call signoff_has,1.6),$(call signoff_step,-j 1 -k ECO2_REVISION=low_power_eco2 eco2-drc-windows)) \
	exit $$status

# each revision's own checks with their faults, its floorplan and change checks, its hand-off set with the comparison
# against the revision before it, and its tables; the steps run one after another
signoff_step = $(MAKE) --no-print-directory $(1) || status=1;
own_checks = -j $(OWN_JOBS) -k --output-sync=target checks check-faults

signoff-post-1.0: signoff-run-1.0
	@status=0; \
	$(if $(call signoff_has,1.0),$(call signoff_step,$(own_checks)) \
	  $(call signoff_step,-j 1 -k lane-check top-check) \
	  $(call signoff_step,-j 1 -k handoff handoff-check handoff-fault HANDOFF_REVISION=1.0) \
	  $(call signoff_step,-j 1 -k doc-tables doc-faults)) \
	exit $$status

signoff-post-1.1: signoff-run-1.1 | signoff-post-1.0
	@status=0; \
	$(if $(call signoff_has,1.1),$(call signoff_step,$(own_checks) CHECK_REVISION=eco1) \
	  $(call signoff_step,-j 1 -k eco1-lane-except eco1-top-layout) \
	  $(call signoff_step,-j 1 -k handoff handoff-check handoff-fault) \
	  $(call signoff_step,-j 1 -k doc-tables doc-faults CHECK_REVISION=eco1)) \
	$(if $(and $(call signoff_has,1.0),$(call signoff_has,1.1)),$(call signoff_step,-j 1 -k handoff-compare)) \
	exit $$status

signoff-post-1.3: signoff-run-1.3 | signoff-post-1.1
	@status=0; \
	$(if $(call signoff_has,1.3),$(call signoff_step,$(own_checks) CHECK_REVISION=1200mhz) \
	  $(call signoff_step,-j 1 -k GRADE=1200mhz lane-check top-check spare-check spare-fault) \
	  $(call signoff_step,-j 1 -k handoff handoff-check handoff-fault handoff-lef-compare handoff-lef-fault \
	    HANDOFF_REVISION=1.3) \
	  $(call signoff_step,-j 1 -k doc-tables doc-faults CHECK_REVISION=1200mhz)) \
	$(if $(and $(call signoff_has,1.1),$(call signoff_has,1.3)),$(call signoff_step,-j 1 -k handoff-compare \
	  HANDOFF_COMPARE='1.1 1.3') $(call signoff_step,-j 1 grade-table)) \
	exit $$status

signoff-post-1.4: signoff-run-1.4 | signoff-post-1.3
	@status=0; \
	$(if $(call signoff_has,1.4),$(call signoff_step,$(own_checks) CHECK_REVISION=1200mhz_eco2) \
	  $(call signoff_step,-j 1 -k eco2-top-layout eco2-spare-check eco2-black-lift eco2-pin-timing eco2-wiring) \
	  $(call signoff_step,-j 1 -k handoff handoff-check handoff-fault handoff-lef-compare HANDOFF_REVISION=1.4 \
	    HANDOFF_LEF_CANDIDATE=1.4) \
	  $(call signoff_step,-j 1 -k doc-tables doc-faults CHECK_REVISION=1200mhz_eco2)) \
	$(if $(and $(call signoff_has,1.3),$(call signoff_has,1.4)),$(call signoff_step,-j 1 -k handoff-compare \
	  HANDOFF_COMPARE='1.3 1.4')) \
	exit $$status

signoff-post-1.5: signoff-run-1.5 | signoff-post-1.4
	@status=0; \
	$(if $(call signoff_has,1.5),$(call signoff_step,$(own_checks) CHECK_REVISION=low_power) \
	  $(call signoff_step,-j 1 -k GRADE=low_power lane-check top-check) \
	  $(call signoff_step,-j 1 -k spare-check spare-fault SPARE_GRADE=low_power SPARE_TABLES=build/spare_tables_low_power \
	    SPARE_FAULTS=build/spare_faults_low_power) \
	  $(call signoff_step,-j 1 -k power-tables power-breakdown-fault power-cycles power-estimate-compare) \
	  $(call signoff_step,-j 1 -k handoff handoff-check handoff-fault handoff-lef-compare HANDOFF_REVISION=1.5 \
	    HANDOFF_LEF_CANDIDATE=1.5) \
	  $(call signoff_step,-j 1 -k doc-tables doc-faults CHECK_REVISION=low_power)) \
	$(if $(and $(call signoff_has,1.1),$(call signoff_has,1.5)),$(call signoff_step,-j 1 -k handoff-compare \
	  HANDOFF_COMPARE='1.1 1.5')) \
	exit $$status

signoff-post-1.6: signoff-run-1.6 | signoff-post-1.5
	@status=0; \
	$(if $(call signoff_has,1.6),$(call signoff_step,$(own_checks) CHECK_REVISION=low_power_eco2) \
	  $(call signoff_step,-j 1 -k ECO2_REVISION=low_power_eco2 eco2-top-layout eco2-spare-check eco2-pin-timing \
	    eco2-pin-timing-fault low-power-eco2-black-lift low-power-eco2-bench-base) \
	  $(call signoff_step,-j 1 -k handoff handoff-check handoff-fault handoff-lef-compare HANDOFF_REVISION=1.6 \
	    HANDOFF_LEF_CANDIDATE=1.6) \
	  $(call signoff_step,-j 1 -k doc-tables doc-faults CHECK_REVISION=low_power_eco2)) \
	$(if $(and $(call signoff_has,1.5),$(call signoff_has,1.6)),$(call signoff_step,-j 1 -k handoff-compare \
	  HANDOFF_COMPARE='1.5 1.6')) \
	exit $$status

signoff-post-1.7: signoff-run-1.7 | signoff-post-1.6
	@status=0; \
	$(if $(call signoff_has,1.7),$(call signoff_step,$(own_checks) CHECK_REVISION=low_power_eco3) \
	  $(call signoff_step,-j 1 -k low-power-eco3-bench-base) \
	  $(call signoff_step,-j 1 -k handoff handoff-check handoff-fault handoff-lef-compare HANDOFF_REVISION=1.7 \
	    HANDOFF_LEF_CANDIDATE=1.7 HANDOFF_LEF_REFERENCE=1.6) \
	  $(if $(call signoff_has,1.6),,$(call signoff_step,-j 1 -k handoff HANDOFF_REVISION=1.6)) \
	  $(call signoff_step,-j 1 -k handoff-compare HANDOFF_COMPARE='1.6 1.7') \
	  $(call signoff_step,-j 1 -k doc-tables doc-faults CHECK_REVISION=low_power_eco3)) \
	exit $$status

# the views handed to chip integration
include flow/handoff.mk
include eco/eco1/src.mk
include flow/eco_top.mk
include eco/eco1/layout.mk
include eco/eco2/src.mk
include scripts/spares.mk
include eco/eco2/layout.mk
include eco/low_power/src.mk
include eco/low_power/eco2_src.mk
include scripts/power.mk
include scripts/power_estimate.mk
include scripts/power_cycles.mk
include eco/eco3/src.mk
include eco/eco3/layout.mk
