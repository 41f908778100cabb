ifndef TOOLS_MK
include tools/tools.mk
endif

# generated tables of the documents, and the sessions that measure them; release 1.0's tables lie in doc/tables,
# those of a later revision (CHECK_REVISION=eco1, or the grade 1200mhz) in a folder of its own below it
DOC_TABLES ?= doc/tables$(if $(CHECK_REVISION),/$(CHECK_REVISION))
DOCS ?= $(CHECKS)/docs
DOC_CORNERS = SS TT FF
DOC_BANK_CORNERS = SS FF
DOC_LATENCY ?= $(CHECKS)/bank_latency

# a speed grade has constraints and limits of its own, while revision 1.1 keeps the release's
DOC_GRADE_SUFFIX = $(if $(CHECK_GRADE),_$(CHECK_GRADE))
DOC_LANE_SDC = constraints/isc_lane$(DOC_GRADE_SUFFIX).func.sdc
DOC_LIMITS = signoff/isc_top$(DOC_GRADE_SUFFIX).limits.toml signoff/isc_lane$(DOC_GRADE_SUFFIX).limits.toml
# revision 1.7 signs off revision 1.6's lane as it is
DOC_LANE_LAYOUT_low_power_eco3 = build/isc_lane_low_power_eco2
DOC_LAYOUTS = build/isc_top$(CHECK_SUFFIX)/6_final.def \
  $(or $(DOC_LANE_LAYOUT_$(CHECK_REVISION)),build/isc_lane$(CHECK_SUFFIX))/6_final.def

# the typical corner, which the checks do not time; one set of RC rules serves every corner
CHECK_TOP_SPEF_TT ?= $(CHECK_TOP_SIGNOFF)/parasitics/TT.spef
CHECK_LANE_SPEF_TT ?= $(CHECK_LANE_SIGNOFF)/parasitics/TT.spef

DOC_TARGETS = doc-tables doc-boundary doc-bank-paths doc-clock-tree doc-scan doc-faults
.PHONY: $(DOC_TARGETS)
$(DOC_TARGETS): NUM_CORES = $(CHECK_THREADS)

# both sides of the lanes' edge and the engine's port registers, in mode func, one session a corner
doc-boundary:
	@mkdir -p $(DOCS)/boundary
	@status=0; $(foreach corner,$(DOC_CORNERS),\
	  DOC_LANE_SDC=$(DOC_LANE_SDC) \
	    $(call check_session,scripts/boundary_slack.tcl,func,$(corner),$(DOCS)/boundary/$(corner)); \
	  $(call check_verdict,$(DOCS)/boundary/$(corner),boundary slack $(corner));) \
	$(call check_total,boundary slack)

# the bank path check in both modes; its verdict is the check's own, and only its tables are used here
doc-bank-paths:
	@mkdir -p $(DOCS)/bank_paths
	@status=0; $(foreach mode,$(CHECK_MODES),$(foreach corner,$(DOC_BANK_CORNERS),\
	  $(call check_session,scripts/bank_paths.tcl,$(mode),$(corner),$(DOCS)/bank_paths/$(mode)_$(corner)); \
	  echo "mode $(mode):"; $(call check_verdict,$(DOCS)/bank_paths/$(mode)_$(corner),bank paths $(corner));)) \
	$(call check_total,bank paths)

# the clock tree check at every corner, for its figures
doc-clock-tree:
	@mkdir -p $(DOCS)/clock_tree
	@status=0; $(foreach corner,$(DOC_CORNERS),\
	  $(call check_session,scripts/clock_tree.tcl,func,$(corner),$(DOCS)/clock_tree/$(corner)); \
	  $(call check_verdict,$(DOCS)/clock_tree/$(corner),clock tree $(corner));) \
	$(call check_total,clock tree)

# chain order and inversion as the final netlists stitch them
doc-scan:
	@mkdir -p $(DOCS)/scan
	@$(call scan_shift,scan chains final,$(DOCS)/scan,$(CHECK_TOP_FINAL) $(CHECK_LANE_FINAL),$(CHECK_TOP_MODULE), \
	  $(CHECK_TOP_CHAINS),$(CHECK_LANE_PREFIX)) > $(DOCS)/scan/chains.log; status=$$?; \
	cat $(DOCS)/scan/chains.log; exit $$status

doc_tables = python3 scripts/doc_tables.py --out $(DOC_TABLES) --boundary $(DOCS)/boundary --corners '$(DOC_CORNERS)' \
  --bank-paths $(DOCS)/bank_paths --bank-corners '$(DOC_BANK_CORNERS)' --modes '$(CHECK_MODES)' \
  --latency $(DOC_LATENCY) --clock-tree $(DOCS)/clock_tree --scan $(DOCS)/scan/chains.log \
  --signoff $(CHECK_TOP_SIGNOFF) $(CHECK_LANE_SIGNOFF) --layouts $(DOC_LAYOUTS) --limits $(DOC_LIMITS) \
  --target 'make doc-tables$(if $(CHECK_REVISION), CHECK_REVISION=$(CHECK_REVISION))' \
  --sources $(CHECK_TOP_FINAL) $(CHECK_LANE_FINAL) $(foreach corner,$(DOC_CORNERS),$(CHECK_TOP_SPEF_$(corner)) \
    $(CHECK_LANE_SPEF_$(corner))) $(1)

# every session, then the tables; a check that fails its limits still gives its figures, but a session that did not
# reach its end leaves no table written
doc-tables:
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory doc-boundary || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory doc-bank-paths || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory doc-clock-tree || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory doc-scan || status=1; \
	$(call doc_tables) || status=1; \
	exit $$status

# each deliberate fault must stop its step with the given message, and leave no table
doc-faults: FAULTS = $(DOCS)/faults
doc-faults:
	@status=0; \
	$(call fault_run,boundary,^FAIL: read return: u_lane2 has no timed bit, \
	  mkdir -p $(FAULTS)/boundary && \
	  { cat $(CHECK_SDC_func); echo 'set_false_path -through [get_pins u_lane2/rd_data*]'; } \
	    > $(FAULTS)/boundary/func.sdc && \
	  $(check_again) doc-boundary DOCS=$(FAULTS)/boundary DOC_CORNERS=SS CHECK_SDC_func=$(FAULTS)/boundary/func.sdc) \
	$(call fault_run,tables,^doc tables: FAIL.* has no figures for fill, \
	  { [ -s $(DOCS)/boundary/SS.tsv ] || $(check_again) doc-boundary DOC_CORNERS=SS; } && \
	  rm -rf $(FAULTS)/tables/boundary $(FAULTS)/tables/out && mkdir -p $(FAULTS)/tables/boundary && \
	  cp $(DOCS)/boundary/SS.* $(FAULTS)/tables/boundary/ && \
	  grep -Pv '^top\tfill\t' $(DOCS)/boundary/SS.tsv > $(FAULTS)/tables/boundary/SS.tsv && \
	  ( $(call doc_tables,--out $(FAULTS)/tables/out --boundary $(FAULTS)/tables/boundary); result=$$?; \
	    if [ -e $(FAULTS)/tables/out ]; then echo "tables written"; exit 0; fi; exit $$result )) \
	exit $$status
