ifndef TOOLS_MK
include tools/tools.mk
endif
ifeq ($(origin check_libs),undefined)
include scripts/checks.mk
endif

# revision 1.1's routed levels at the grade's period and, as a check of the sessions, at the release's
RETIME ?= build/grade_retime
RETIME_THREADS ?= 4
RETIME_JOBS ?= 2
RETIME_TIMEOUT ?= 1800
RETIME_LANE_SIGNOFF ?= build/signoff/isc_lane_eco1
RETIME_TOP_SIGNOFF ?= build/signoff/isc_top_eco1
RETIME_LANE_VIEWS ?= $(or $(ECO1_LANE),build/isc_lane_eco1)
RETIME_LANE_MODULE = isc_lane
RETIME_TOP_MODULE = isc_top
RETIME_LANES = 4

# the release's figures at 940 ps: setup at SS and hold at FF, in ps
RETIME_RELEASE_FIGURES = lane=37.9/10.0 top=51.7/3.8 flat=37.5/3.3

# constraints by period, level and mode; flat timing takes the top's
RETIME_SDC_833_lane_func = constraints/isc_lane_1200mhz.func.sdc
RETIME_SDC_833_top_func = constraints/isc_top_1200mhz.func.sdc
RETIME_SDC_940_lane_func = constraints/isc_lane.func.sdc
RETIME_SDC_940_top_func = constraints/isc_top.func.sdc
RETIME_SDC_833_lane_shift = constraints/isc_lane.shift.sdc
RETIME_SDC_833_top_shift = constraints/isc_top.shift.sdc
RETIME_SDC_833_flat_func = $(RETIME_SDC_833_top_func)
RETIME_SDC_940_flat_func = $(RETIME_SDC_940_top_func)
RETIME_SDC_833_flat_shift = $(RETIME_SDC_833_top_shift)

# what each view reads at a corner
retime_lower = $(if $(filter SS,$(1)),ss,$(if $(filter FF,$(1)),ff,tt))
retime_lane = RETIME_NETLIST=$(RETIME_LANE_SIGNOFF)/layout/final.v RETIME_MODULE=$(RETIME_LANE_MODULE) \
  RETIME_SPEF=$(RETIME_LANE_SIGNOFF)/parasitics/$(1).spef CHECK_LIBERTY='$(call check_libs,$(1))'
retime_top = RETIME_NETLIST=$(RETIME_TOP_SIGNOFF)/layout/final.v RETIME_MODULE=$(RETIME_TOP_MODULE) \
  RETIME_SPEF=$(RETIME_TOP_SIGNOFF)/parasitics/$(1).spef \
  CHECK_LIBERTY='$(call check_libs,$(1)) $(RETIME_LANE_VIEWS)/$(RETIME_LANE_MODULE)_$(call retime_lower,$(1)).lib'
retime_flat = CHECK_TOP_NETLIST=$(RETIME_TOP_SIGNOFF)/layout/final.v CHECK_LANE_NETLIST=$(RETIME_LANE_SIGNOFF)/layout/final.v \
  CHECK_TOP_SPEF=$(RETIME_TOP_SIGNOFF)/parasitics/$(1).spef CHECK_LANE_SPEF=$(RETIME_LANE_SIGNOFF)/parasitics/$(1).spef \
  CHECK_TOP_MODULE=$(RETIME_TOP_MODULE) CHECK_LANE_MODULE=$(RETIME_LANE_MODULE) CHECK_LANES=$(RETIME_LANES) \
  CHECK_LIBERTY='$(call check_libs,$(1))'

# one session: $(1) period, $(2) view, $(3) mode, $(4) corner; the old reports go first, so that a session that
# stops early leaves nothing to be read again
retime_stem = $(RETIME)/$(1)/$(2)_$(3)_$(4)
retime_session = mkdir -p $(RETIME)/$(1); stem=$(call retime_stem,$(1),$(2),$(3),$(4)); \
  rm -f $$stem.rpt $$stem.details $$stem.paths.tsv $$stem.exit; \
  RETIME_VIEW=$(2) RETIME_MODE=$(3) RETIME_CORNER=$(4) RETIME_STEM=$$stem CHECK_SDC=$(RETIME_SDC_$(1)_$(2)_$(3)) \
  CHECK_REPORT=$$stem.rpt CHECK_DETAILS=$$stem.details $(call retime_$(2),$(4)) \
  timeout $(RETIME_TIMEOUT) $(PNR) scripts/retime.tcl > $$stem.log 2>&1; echo $$? > $$stem.exit; \
  tail -1 $$stem.rpt 2>/dev/null || echo "retime $(2) $(3) $(4) at $(1) ps: no report, see $$stem.log"

RETIME_VIEWS = lane top flat
RETIME_SESSIONS = $(foreach view,$(RETIME_VIEWS),$(foreach corner,SS FF,\
  retime-833-$(view)-func-$(corner) retime-833-$(view)-shift-$(corner) retime-940-$(view)-func-$(corner)))
RETIME_TARGETS = grade-retime grade-retime-sessions grade-retime-classes grade-retime-fault

.PHONY: $(RETIME_TARGETS) $(RETIME_SESSIONS)
$(RETIME_TARGETS) $(RETIME_SESSIONS): NUM_CORES = $(RETIME_THREADS)

retime_word = $(word $(2),$(subst -, ,$(1)))
$(RETIME_SESSIONS): retime-%:
	@$(call retime_session,$(call retime_word,$*,1),$(call retime_word,$*,2),$(call retime_word,$*,3),$(call retime_word,$*,4))

# the sessions side by side, from the Makefile that includes this file or beside it
RETIME_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  $(if $(shell grep -l '^include scripts/retime.mk' $(firstword $(MAKEFILE_LIST))),,-f scripts/retime.mk)

grade-retime-sessions:
	@$(RETIME_MAKE) -j $(RETIME_JOBS) -k $(RETIME_SESSIONS)

# every failing endpoint of the grade in a class, and the release's figures reproduced
retime_name = $(patsubst retime-%,%,$(1))
retime_stem_of = $(call retime_stem,$(call retime_word,$(1),1),$(call retime_word,$(1),2),$(call retime_word,$(1),3),$(call retime_word,$(1),4))
retime_classes = python3 scripts/path_classes.py --out $(RETIME) --worst 10 --release $(RETIME_RELEASE_FIGURES) \
  $(foreach session,$(call retime_name,$(RETIME_SESSIONS)),--session $(session)=$(call retime_stem_of,$(session)))

grade-retime-classes:
	@$(retime_classes)

grade-retime: grade-retime-sessions
	@$(retime_classes)

# the classifier must refuse a path whose cells and ends name no known unit
RETIME_FAULT = $(RETIME)/fault
grade-retime-fault:
	@mkdir -p $(RETIME_FAULT)/833
	@cp $(RETIME)/833/lane_func_SS.rpt $(RETIME)/833/lane_func_SS.exit $(RETIME_FAULT)/833/
	@sed -e '2s/u_[a-z_]*\./u_nowhere./g' $(RETIME)/833/lane_func_SS.paths.tsv > $(RETIME_FAULT)/833/lane_func_SS.paths.tsv
	@python3 scripts/path_classes.py --out $(RETIME_FAULT) --worst 10 \
	  --session 833-lane-func-SS=$(RETIME_FAULT)/833/lane_func_SS > $(RETIME_FAULT)/run.log 2>&1; result=$$?; \
	if [ $$result -ne 0 ] && grep -Eq '^FAIL: 1 failing endpoints? (has|have) no class' $(RETIME_FAULT)/run.log; then \
	  echo "fault unclassified path: caught"; grep '^FAIL' $(RETIME_FAULT)/run.log | head -3; \
	else echo "fault unclassified path: NOT caught, see $(RETIME_FAULT)/run.log"; exit 1; fi

# the grade against revision 1.1 at 940 ps, from both sign-off runs of each and their own checks
GRADE_TABLE = doc/tables/grade_1200mhz.rst

.PHONY: grade-table
grade-table:
	@for revision in eco1 1200mhz; do \
	  $(MAKE) --no-print-directory -s check-vt-mix CHECK_REVISION=$$revision > build/checks_$$revision/vt_mix.txt 2>&1 || \
	    { cat build/checks_$$revision/vt_mix.txt; exit 1; }; \
	done
	@python3 scripts/grade_table.py --out $(GRADE_TABLE) \
	  --before "revision 1.1 at 940 ps" build/checks_eco1 build/signoff/isc_lane_eco1/report.json build/signoff/isc_top_eco1/report.json \
	  --after "1.2 GHz grade at 833 ps" build/checks_1200mhz build/signoff/isc_lane_1200mhz/report.json \
	    build/signoff/isc_top_1200mhz/report.json
