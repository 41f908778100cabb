# spare islands of the 1.2 GHz grade: the check and table on the final layouts, and the check seen to fail on a
# placed layout with one island taken out; neither target builds a layout, so each reads the DEFs as they stand
SPARE_GRADE = 1200mhz
SPARE_CHECK_LANE_DEF ?= $(LANE)/6_final.def
SPARE_CHECK_TOP_DEF ?= $(TOP)/6_final.def
SPARE_CHECK_FLAGS ?=
SPARE_TABLES = build/spare_tables
SPARE_FAULTS = build/spare_faults
SPARE_FAULT_ISLAND ?= spare_i01
SPARE_LINES = ^FAIL  spare (islands|mix|reach)
SPARE_DROP = openroad -python -exit -no_splash scripts/spare_check.py
CHECK_NOISE = ^\[INFO\|^\[WARNING ORD-0039\|^OpenROAD\|^Features\|^This program\|^Components\|ORD-0039

.PHONY: spare-check spare-fault

spare-check spare-fault: GRADE = $(SPARE_GRADE)

# a later metal-only change gives its own DEFs and --spares-used in SPARE_CHECK_FLAGS
spare-check:
	@mkdir -p $(SPARE_TABLES)
	@status=0; \
	$(LANE_CHECK) --grade $(GRADE) --spares-only --spare-table $(SPARE_TABLES)/isc_lane.rst $(SPARE_CHECK_FLAGS) \
	  $(SPARE_CHECK_LANE_DEF) $(LANE_FLOW)/settings $(LANE_LEFS) > $(SPARE_TABLES)/isc_lane.check.txt 2>&1 || status=1; \
	grep -v '$(CHECK_NOISE)' $(SPARE_TABLES)/isc_lane.check.txt; \
	$(TOP_CHECK) --grade $(GRADE) --spares-only --spare-table $(SPARE_TABLES)/isc_top.rst $(SPARE_CHECK_FLAGS) \
	  $(SPARE_CHECK_TOP_DEF) $(TOP_FLOW)/settings $(TOP_LEFS) > $(SPARE_TABLES)/isc_top.check.txt 2>&1 || status=1; \
	grep -v '$(CHECK_NOISE)' $(SPARE_TABLES)/isc_top.check.txt; \
	exit $$status

# the lane copy keeps its placement's time, so that the route log is read as for the real layout; the lane check
# still fails its overflow line, because the stage's database is looked for beside the copy
spare-fault:
	@mkdir -p $(SPARE_FAULTS)
	@$(SPARE_DROP) $(LANE)/3_place.def $(SPARE_FAULTS)/isc_lane_3_place.def $(SPARE_FAULT_ISLAND) | grep 'taken out'
	@touch -r $(LANE)/3_place.def $(SPARE_FAULTS)/isc_lane_3_place.def
	@$(SPARE_DROP) $(TOP)/4_place.def $(SPARE_FAULTS)/isc_top_4_place.def $(SPARE_FAULT_ISLAND) | grep 'taken out'
	@! $(LANE_CHECK) --grade $(GRADE) --route-log $(LANE)/logs/5_1_grt.log $(SPARE_FAULTS)/isc_lane_3_place.def \
	  $(LANE_FLOW)/settings $(LANE_LEFS) > $(SPARE_FAULTS)/isc_lane.check.txt 2>&1 || \
	  { echo "spare-fault: the lane check passed without $(SPARE_FAULT_ISLAND)"; exit 1; }
	@! $(TOP_CHECK) --grade $(GRADE) $(SPARE_FAULTS)/isc_top_4_place.def $(TOP_FLOW)/settings $(TOP_LEFS) \
	  > $(SPARE_FAULTS)/isc_top.check.txt 2>&1 || \
	  { echo "spare-fault: the top check passed without $(SPARE_FAULT_ISLAND)"; exit 1; }
	@for level in isc_lane isc_top; do \
	  grep '^FAIL' $(SPARE_FAULTS)/$$level.check.txt | sed "s/^/$$level: /"; \
	  grep -Eq '$(SPARE_LINES)' $(SPARE_FAULTS)/$$level.check.txt || \
	    { echo "spare-fault: $$level failed on no spare line"; exit 1; }; \
	done
	@echo "spare-fault: both checks fail on their spare lines without $(SPARE_FAULT_ISLAND)"
