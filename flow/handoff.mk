# the set handed to chip integration, gathered afresh from both levels' final layouts and views
HANDOFF_REVISION ?= 1.1
HANDOFF_REVISIONS = 1.0 1.1 1.3 1.4 1.5 1.6 1.7
ifeq ($(filter $(HANDOFF_REVISION),$(HANDOFF_REVISIONS)),)
$(error HANDOFF_REVISION is $(HANDOFF_REVISION), not one of $(HANDOFF_REVISIONS))
endif

# release 1.0
HANDOFF_NAME_1.0 = release 1.0
HANDOFF_DIR_1.0 = build/handoff_1.0
HANDOFF_LANE_1.0 = build/isc_lane
HANDOFF_TOP_1.0 = build/isc_top
HANDOFF_TOP_VIEWS_1.0 = build/isc_top
HANDOFF_FLOW_1.0 = lane-gds lane-views top-gds top-views

# revision 1.1 changes the lane alone: the top's database, netlist, parasitics and DEF stay release 1.0's, while its
# flat GDS and its views are rebuilt on the changed lane
HANDOFF_NAME_1.1 = revision 1.1
HANDOFF_DIR_1.1 = build/handoff
HANDOFF_LANE_1.1 = $(ECO1_LANE)
HANDOFF_TOP_1.1 = build/isc_top
HANDOFF_TOP_VIEWS_1.1 = $(ECO1_TOP)
HANDOFF_FLOW_1.1 = eco1-lane-gds eco1-lane-views eco1-top-gds eco1-top-views

# release 1.3, the 1.2 GHz grade of revision 1.1 with spare cells, is laid out afresh at both levels, with functional
# constraints of its own; its shift constraints are the release's
HANDOFF_NAME_1.3 = release 1.3, the 1.2 GHz grade
HANDOFF_GRADE_1.3 = 1200mhz
HANDOFF_DIR_1.3 = build/handoff_1.3
HANDOFF_LANE_1.3 = build/isc_lane_1200mhz
HANDOFF_TOP_1.3 = build/isc_top_1200mhz
HANDOFF_TOP_VIEWS_1.3 = build/isc_top_1200mhz
HANDOFF_FLOW_1.3 = GRADE=$(HANDOFF_GRADE_1.3) lane-gds lane-views top-gds top-views

# revision 1.4 changes release 1.3's lane in metal only; the top's database, netlist, parasitics and DEF stay release
# 1.3's, while its flat GDS and its views are rebuilt on the changed lane
HANDOFF_NAME_1.4 = revision 1.4 of the 1.2 GHz grade
HANDOFF_GRADE_1.4 = 1200mhz
HANDOFF_DIR_1.4 = build/handoff_1.4
HANDOFF_LANE_1.4 = $(ECO2_LANE)
HANDOFF_TOP_1.4 = build/isc_top_1200mhz
HANDOFF_TOP_VIEWS_1.4 = $(ECO2_TOP)
HANDOFF_FLOW_1.4 = GRADE=$(HANDOFF_GRADE_1.4) eco2-lane-gds eco2-lane-views eco2-top-gds eco2-top-views

# revision 1.5, the 1.064 GHz product's low-power base, is laid out afresh at both levels with the release's
# constraints, so it names no grade of constraints
HANDOFF_NAME_1.5 = revision 1.5, the low-power base
HANDOFF_GRADE_1.5 =
HANDOFF_DIR_1.5 = build/handoff_1.5
HANDOFF_LANE_1.5 = build/isc_lane_low_power
HANDOFF_TOP_1.5 = build/isc_top_low_power
HANDOFF_TOP_VIEWS_1.5 = build/isc_top_low_power
HANDOFF_FLOW_1.5 = GRADE=low_power lane-gds lane-views top-gds top-views

# revision 1.6 changes revision 1.5's lane in metal only; the top's database, netlist, parasitics and DEF stay
# revision 1.5's, while its flat GDS and its views are rebuilt on the changed lane
HANDOFF_NAME_1.6 = revision 1.6, true black on the low-power base
HANDOFF_GRADE_1.6 =
HANDOFF_DIR_1.6 = build/handoff_1.6
HANDOFF_LANE_1.6 = build/isc_lane_low_power_eco2
HANDOFF_TOP_1.6 = build/isc_top_low_power
HANDOFF_TOP_VIEWS_1.6 = build/isc_top_low_power_eco2
HANDOFF_FLOW_1.6 = ECO2_REVISION=low_power_eco2 eco2-lane-gds eco2-lane-views eco2-top-gds eco2-top-views

# revision 1.7 lays the top out again from the mended RTL around revision 1.6's lane, which it takes unchanged
HANDOFF_NAME_1.7 = revision 1.7, the port mend on revision 1.6
HANDOFF_GRADE_1.7 =
HANDOFF_DIR_1.7 = build/handoff_1.7
HANDOFF_LANE_1.7 = build/isc_lane_low_power_eco2
HANDOFF_TOP_1.7 = build/isc_top_low_power_eco3
HANDOFF_TOP_VIEWS_1.7 = build/isc_top_low_power_eco3
HANDOFF_FLOW_1.7 = eco3-top-gds eco3-top-views

HANDOFF ?= $(HANDOFF_DIR_$(HANDOFF_REVISION))
HANDOFF_LANE ?= $(HANDOFF_LANE_$(HANDOFF_REVISION))
HANDOFF_TOP ?= $(HANDOFF_TOP_$(HANDOFF_REVISION))
HANDOFF_GRADE ?= $(HANDOFF_GRADE_$(HANDOFF_REVISION))
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP_VIEWS_$(HANDOFF_REVISION))
HANDOFF_CHECKS ?= $(CHECKS)/$(notdir $(HANDOFF))
HANDOFF_FLOW ?= $(HANDOFF_FLOW_$(HANDOFF_REVISION))
HANDOFF_LEVELS = isc_lane isc_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
handoff_corner = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
handoff_constraints = constraints/$(1)$(if $(and $(HANDOFF_GRADE),$(filter func,$(2))),_$(HANDOFF_GRADE)).$(2).sdc

# the Liberty view may read this much more or less slack at a port group than its layout under the same constraints
HANDOFF_VIEW_MARGIN_PS = 5

HANDOFF_GROUPS_isc_lane = pixel_in {pix_in_*} pixel_out {pix_out_*} state_read {rd_*} write_back {wr_*} \
  configuration {cfg_*} reset {rst_n} scan {scan_*}
HANDOFF_GROUPS_isc_top = pixel_in {pix_in_*} pixel_out {pix_out_*} fill {fill_*} drain {drain_*} reset {rst_n} \
  scan {scan_*}
HANDOFF_SCAN_PINS = 'scan_en' 'scan_in\[\d+\]' 'scan_out\[\d+\]'

# write-back bits 31:30 of each slice, which the lane ties low
HANDOFF_TIED_isc_lane = wr_data[30] wr_data[31] wr_data[62] wr_data[63] wr_data[94] wr_data[95] wr_data[126] wr_data[127]

# the lane is timed alone, the top flat over both levels as sign-off reads it: $(1) corner, $(2) log stem
handoff_flat = CHECK_LIBERTY='$(call ASAP7_LIBS,$(1)) $(TOP_BANK_LIB) $(LANE_MACRO_LIB)' \
  CHECK_TOP_NETLIST=$(HANDOFF_TOP)/6_final.v CHECK_LANE_NETLIST=$(HANDOFF_LANE)/6_final.v CHECK_TOP_SPEF=$(HANDOFF_TOP)/6_final.spef \
  CHECK_LANE_SPEF=$(HANDOFF_LANE)/6_final.spef CHECK_TOP_MODULE=$(CHECK_TOP_MODULE) CHECK_LANE_MODULE=$(CHECK_LANE_MODULE) \
  CHECK_LANES=$(CHECK_LANES) CHECK_REPORT=$(2).flat.rpt CHECK_DETAILS=$(2).flat.details
handoff_read_isc_lane = SDC_READ=layout TIMING_READ=layout LIB_FILES='$(call ASAP7_LIBS,$(1)) $(LANE_MACRO_LIB)' \
  STAGE_INPUT=$(HANDOFF_LANE)/6_final.odb STAGE_SPEF=$(HANDOFF_LANE)/6_final.spef
handoff_read_isc_top = SDC_READ=flat TIMING_READ=flat $(call handoff_flat,$(1),$(2))
handoff_view_libs_isc_lane = $(call ASAP7_LIBS,$(1)) $(LANE_MACRO_LIB)
handoff_view_libs_isc_top = $(call ASAP7_LIBS,$(1)) $(TOP_BANK_LIB)

HANDOFF_SDC = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(level).$(mode).$(call handoff_corner,$(corner)).sdc)))

.PHONY: handoff handoff-set handoff-check

handoff:
	$(if $(strip $(HANDOFF_FLOW)),$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(HANDOFF_FLOW))
	rm -rf $(HANDOFF)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-set

handoff-set: $(HANDOFF)/isc_top.gds $(HANDOFF_SDC)
	cp $(HANDOFF_TOP_VIEWS)/6_final.gds $(HANDOFF)/isc_top_flat.gds
	cp $(HANDOFF_LANE)/6_final.gds $(HANDOFF)/isc_lane.gds
	cp $(HANDOFF_TOP_VIEWS)/isc_top.lef $(HANDOFF_TOP_VIEWS)/isc_top_ss.lib $(HANDOFF_TOP_VIEWS)/isc_top_tt.lib \
	  $(HANDOFF_TOP_VIEWS)/isc_top_ff.lib $(HANDOFF)/
	cp $(HANDOFF_LANE)/isc_lane.lef $(HANDOFF_LANE)/isc_lane_ss.lib $(HANDOFF_LANE)/isc_lane_tt.lib $(HANDOFF_LANE)/isc_lane_ff.lib \
	  $(HANDOFF)/
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/isc_top.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/isc_top.spef
	cp $(HANDOFF_LANE)/6_final.v $(HANDOFF)/isc_lane.v
	cp $(HANDOFF_LANE)/6_final.spef $(HANDOFF)/isc_lane.spef
	cd $(HANDOFF) && sha256sum *.gds *.lef *.lib *.v *.spef *.sdc > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF) | grep -vc logs) files in $(HANDOFF)"

# the top streamed again as the flow streams it before the merge, so that each lane is a reference to an empty
# isc_lane cell, which the lane's own GDS fills
$(HANDOFF)/isc_top.gds: FORCE
	@mkdir -p $(@D)/logs
	$(call run_stage,$(call stream_gds,$(HANDOFF_TOP)/6_final.def,$(ASAP7_CELL_LEFS) $(TOP_BANK_LEF) $(abspath $(HANDOFF_LANE)/isc_lane.lef),\
	  $(ASAP7_CELL_GDS),$(TOP_BLACK_BOXES)|$(LANE_MASTER_NAME)),GDS with the lanes as references,isc_top_gds)

# port budgets on the mean clock arrival, resolved to numbers for each mode and corner
define handoff_sdc
$(HANDOFF)/$(1).$(2).$(call handoff_corner,$(3)).sdc: FORCE
	@mkdir -p $$(@D)/logs
	$$(call run_stage,$$(call handoff_read_$(1),$(3),$$(@D)/logs/$$(notdir $$@)) SDC_FILE=$(call handoff_constraints,$(1),$(2)) \
	  SDC_OUT=$$@ VIEW_CORNER=$(3) DESIGN_NAME=$(1) $(PNR) flow/handoff/resolve_sdc.tcl,constraints $(2) $(3),$$(notdir $$@))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# each view read once by what consumes it; a check that cannot run fails
handoff_lef = $(2) TECH_LEF=$(ASAP7_TECH_LEF) CELL_LEFS='$(ASAP7_CELL_LEFS)' TRACKS_TCL=$(ASAP7)/openRoad/make_tracks.tcl \
  PLACE_SITE=asap7sc7p5t BLOCK_LEF=$(HANDOFF)/$(1).lef BLOCK=$(1) LEF_REPORT=$(HANDOFF_CHECKS)/$(1).lef.rpt \
  timeout $(CHECK_TIMEOUT) $(PNR) flow/handoff/check_lef.tcl > $(HANDOFF_CHECKS)/$(1).lef.log 2>&1 || status=1; \
  grep -E '^(FAIL|abstract)' $(HANDOFF_CHECKS)/$(1).lef.rpt || { echo "abstract $(1): FAIL, see $(HANDOFF_CHECKS)/$(1).lef.log"; status=1; };
handoff_spef = LIB_FILES='$(2)' NETLIST=$(HANDOFF)/$(1).v MODULE=$(1) SPEF=$(HANDOFF)/$(1).spef \
  CHECK_REPORT=$(HANDOFF_CHECKS)/$(1).spef.rpt CHECK_DETAILS=$(HANDOFF_CHECKS)/$(1).spef.details \
  timeout $(CHECK_TIMEOUT) $(PNR) flow/handoff/check_spef.tcl > $(HANDOFF_CHECKS)/$(1).spef.log 2>&1 || status=1; \
  grep -E '^(FAIL|parasitics)' $(HANDOFF_CHECKS)/$(1).spef.rpt || { echo "parasitics $(1): FAIL, see $(HANDOFF_CHECKS)/$(1).spef.log"; status=1; };

# one port timing session: $(1) level, $(2) stem, $(3) how it reads the design and constraints, $(4) timer
handoff_session = $(3) PORT_GROUPS='$(HANDOFF_GROUPS_$(1))' TIMING_TABLE=$(2).tsv TIMING_REPORT=$(2).rpt \
  TIMING_NAME=$(notdir $(2)) timeout $(CHECK_TIMEOUT) $(4) flow/handoff/port_timing.tcl > $(2).log 2>&1 || \
  { tail -5 $(2).log; status=1; };
handoff_timing = \
  $(call handoff_session,$(1),$(HANDOFF_CHECKS)/$(1).$(2).$(3).written,$(call handoff_read_$(1),$(3),$(HANDOFF_CHECKS)/$(1).$(2).$(3).written) \
    SDC_FILE=$(call handoff_constraints,$(1),$(2)),$(PNR)) \
  $(call handoff_session,$(1),$(HANDOFF_CHECKS)/$(1).$(2).$(3).resolved,$(call handoff_read_$(1),$(3),$(HANDOFF_CHECKS)/$(1).$(2).$(3).resolved) \
    SDC_FILE=$(HANDOFF)/$(1).$(2).$(call handoff_corner,$(3)).sdc,$(PNR)) \
  $(call handoff_session,$(1),$(HANDOFF_CHECKS)/$(1).$(2).$(3).view,TIMING_READ=model TIED_OUTPUTS='$(HANDOFF_TIED_$(1))' \
    LIB_FILES='$(call handoff_view_libs_$(1),$(3)) $(HANDOFF)/$(1)_$(call handoff_corner,$(3)).lib' \
    WRAPPER=$(HANDOFF_CHECKS)/$(1)_wrapper.v WRAPPER_TOP=$(1)_wrapper SDC_FILE=$(HANDOFF)/$(1).$(2).$(call handoff_corner,$(3)).sdc,\
    sta -no_splash -exit) \
  python3 flow/handoff/compare_timing.py --name "port timing $(1) $(2) $(3)" --margin $(HANDOFF_VIEW_MARGIN_PS) \
    --written $(HANDOFF_CHECKS)/$(1).$(2).$(3).written.tsv --resolved $(HANDOFF_CHECKS)/$(1).$(2).$(3).resolved.tsv \
    --model $(HANDOFF_CHECKS)/$(1).$(2).$(3).view.tsv > $(HANDOFF_CHECKS)/$(1).$(2).$(3).compare.txt 2>&1 || status=1; \
  tail -1 $(HANDOFF_CHECKS)/$(1).$(2).$(3).compare.txt;

handoff-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	python3 flow/handoff/check_gds.py --top $(HANDOFF)/isc_top.gds --flat $(HANDOFF)/isc_top_flat.gds \
	  --block $(HANDOFF)/isc_lane.gds --top-cell isc_top --block-cell $(LANE_MASTER_NAME) --copies $(CHECK_LANES) \
	  > $(HANDOFF_CHECKS)/gds.txt 2>&1 || status=1; grep -E '^(FAIL|hand-off)' $(HANDOFF_CHECKS)/gds.txt || \
	  { tail -3 $(HANDOFF_CHECKS)/gds.txt; status=1; }; \
	$(call handoff_lef,isc_top,SUPPLY_LAYERS='M8 M9' OBSTRUCTION_TOP=M7 ORIENTATIONS=R0) \
	$(call handoff_lef,isc_lane,SUPPLY_LAYERS=M6 OBSTRUCTION_TOP=M6 ORIENTATIONS='R0 MX') \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  python3 flow/handoff/liberty_arcs.py $(HANDOFF)/$(level)_$(call handoff_corner,$(corner)).lib \
	    --ports $(HANDOFF_SCAN_PINS) > $(HANDOFF_CHECKS)/$(level)_$(call handoff_corner,$(corner)).arcs.txt 2>&1 || status=1; \
	  echo "scan arcs $(level) $(corner): $$(tail -1 $(HANDOFF_CHECKS)/$(level)_$(call handoff_corner,$(corner)).arcs.txt)";)) \
	! grep -l 'source\|at_mean_arrival\|reference_pin' $(HANDOFF)/*.sdc || { echo "constraints: some lean on the sign-off helper"; status=1; }; \
	$(call handoff_spef,isc_lane,$(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB)) \
	$(call handoff_spef,isc_top,$(call ASAP7_LIBS,SS) $(TOP_BANK_LIB) $(HANDOFF)/isc_lane_ss.lib) \
	$(foreach level,$(HANDOFF_LEVELS),python3 flow/handoff/wrapper.py $(HANDOFF)/$(level)_ss.lib --cell $(level) \
	  --module $(level)_wrapper --out $(HANDOFF_CHECKS)/$(level)_wrapper.v || status=1;) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_timing,$(level),$(mode),$(corner))))) \
	$(foreach corner,SS FF,$(call handoff_session,isc_top,$(HANDOFF_CHECKS)/isc_top.shift.$(corner).lanes,TIMING_READ=layout \
	  LIB_FILES='$(call ASAP7_LIBS,$(corner)) $(TOP_BANK_LIB) $(HANDOFF)/isc_lane_$(call handoff_corner,$(corner)).lib' \
	  STAGE_INPUT=$(HANDOFF_TOP)/6_final.odb STAGE_SPEF=$(HANDOFF_TOP)/6_final.spef \
	  SDC_FILE=$(call handoff_constraints,isc_top,shift) \
	  THROUGH_PINS='u_lane*/scan_in[*] u_lane*/scan_out[*]',$(PNR)) \
	  tail -1 $(HANDOFF_CHECKS)/isc_top.shift.$(corner).lanes.rpt;) \
	echo "hand-off checks: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

# two sets file by file, revision 1.1 against release 1.0 unless named otherwise (HANDOFF_COMPARE='1.1 1.3'); both
# must have been built, and the integration notes take the tables of each pair
HANDOFF_COMPARE ?= 1.0 1.1
HANDOFF_BEFORE_REVISION = $(word 1,$(HANDOFF_COMPARE))
HANDOFF_AFTER_REVISION = $(word 2,$(HANDOFF_COMPARE))
HANDOFF_BEFORE ?= $(HANDOFF_DIR_$(HANDOFF_BEFORE_REVISION))
HANDOFF_AFTER ?= $(HANDOFF_DIR_$(HANDOFF_AFTER_REVISION))
HANDOFF_COMPARE_DIR ?= $(CHECKS)/handoff_compare$(if $(filter-out 1.0 1.1,$(HANDOFF_COMPARE)),_$(HANDOFF_AFTER_REVISION))
HANDOFF_TABLE_STEM = $(DOC_TABLES)/handoff$(if $(filter-out 1.0 1.1,$(HANDOFF_COMPARE)),_$(HANDOFF_AFTER_REVISION))
HANDOFF_SHORT_1.0 = release
HANDOFF_SHORT_1.1 = revision
HANDOFF_SHORT_1.3 = base
HANDOFF_SHORT_1.4 = change
HANDOFF_SHORT_1.5 = low-power
HANDOFF_SHORT_1.6 = black
HANDOFF_SHORT_1.7 = ports

.PHONY: handoff-compare
handoff-compare:
	$(if $(and $(HANDOFF_BEFORE),$(HANDOFF_AFTER)),,$(error HANDOFF_COMPARE is '$(HANDOFF_COMPARE)', not two of $(HANDOFF_REVISIONS)))
	@mkdir -p $(HANDOFF_COMPARE_DIR)
	@python3 flow/handoff/compare_sets.py --before $(HANDOFF_BEFORE) --after $(HANDOFF_AFTER) \
	  --before-name '$(HANDOFF_NAME_$(HANDOFF_BEFORE_REVISION))' --after-name '$(HANDOFF_NAME_$(HANDOFF_AFTER_REVISION))' \
	  --before-short $(HANDOFF_SHORT_$(HANDOFF_BEFORE_REVISION)) --after-short $(HANDOFF_SHORT_$(HANDOFF_AFTER_REVISION)) \
	  --target "handoff-compare$(if $(filter-out 1.0 1.1,$(HANDOFF_COMPARE)), HANDOFF_COMPARE='$(HANDOFF_COMPARE)')" \
	  --files-table $(HANDOFF_TABLE_STEM)_files.rst --liberty-table $(HANDOFF_TABLE_STEM)_liberty.rst \
	  > $(HANDOFF_COMPARE_DIR)/compare.txt 2>&1; status=$$?; cat $(HANDOFF_COMPARE_DIR)/compare.txt; exit $$status

# a drop-in grade keeps release 1.0's outline, pins and pin order at both levels, while its obstructions may differ;
# the abstracts are read where the flow writes them, so the check can run before the set is gathered
HANDOFF_LEF_REFERENCE ?= 1.0
HANDOFF_LEF_CANDIDATE ?= 1.3
HANDOFF_LEF_DIR ?= $(CHECKS)/handoff_lef_$(HANDOFF_LEF_CANDIDATE)
HANDOFF_LEF_TABLE ?= $(DOC_TABLES)/handoff_$(HANDOFF_LEF_CANDIDATE)_lef.rst
HANDOFF_LEF_LANE = $(HANDOFF_LANE_$(HANDOFF_LEF_REFERENCE))/isc_lane.lef
HANDOFF_LEF_TOP = $(HANDOFF_TOP_VIEWS_$(HANDOFF_LEF_REFERENCE))/isc_top.lef

# $(1) the lane's abstract and $(2) the top's, compared with the reference's, $(3) more options
handoff_lef_compare = python3 flow/handoff/compare_lef.py --reference-name '$(HANDOFF_NAME_$(HANDOFF_LEF_REFERENCE))' \
  --candidate-name '$(HANDOFF_NAME_$(HANDOFF_LEF_CANDIDATE))' --target handoff-lef-compare $(3) \
  --level isc_lane $(HANDOFF_LEF_LANE) $(1) --level isc_top $(HANDOFF_LEF_TOP) $(2)

.PHONY: handoff-lef-compare handoff-lef-fault
handoff-lef-compare:
	@mkdir -p $(HANDOFF_LEF_DIR)
	@$(call handoff_lef_compare,$(HANDOFF_LANE_$(HANDOFF_LEF_CANDIDATE))/isc_lane.lef,\
	  $(HANDOFF_TOP_VIEWS_$(HANDOFF_LEF_CANDIDATE))/isc_top.lef,--table $(HANDOFF_LEF_TABLE)) \
	  > $(HANDOFF_LEF_DIR)/compare.txt 2>&1; status=$$?; cat $(HANDOFF_LEF_DIR)/compare.txt; exit $$status

# the reference's own lane abstract with one pin moved along its edge must fail the comparison and leave no table,
# and with two signal pins swapped in order it must fail too
handoff-lef-fault: FAULTS = $(HANDOFF_LEF_DIR)/faults
handoff-lef-fault:
	@status=0; rm -f $(FAULTS)/pin_moved/table.rst; \
	$(call fault_run,pin_moved,^FAIL: isc_lane: 1 differences in outline.*\(1 pin shape\)$$, \
	  python3 flow/handoff/move_pin.py $(HANDOFF_LEF_LANE) $(FAULTS)/pin_moved/isc_lane.lef && \
	  ( $(call handoff_lef_compare,$(FAULTS)/pin_moved/isc_lane.lef,$(HANDOFF_LEF_TOP),--table $(FAULTS)/pin_moved/table.rst); \
	    result=$$?; if [ -e $(FAULTS)/pin_moved/table.rst ]; then echo "table written"; exit 0; fi; exit $$result )) \
	$(call fault_run,pin_swapped,^FAIL: isc_lane: 2 differences in outline.*\(2 pin order\)$$, \
	  python3 flow/handoff/move_pin.py --swap $(HANDOFF_LEF_LANE) $(FAULTS)/pin_swapped/isc_lane.lef && \
	  $(call handoff_lef_compare,$(FAULTS)/pin_swapped/isc_lane.lef,$(HANDOFF_LEF_TOP))) \
	exit $$status

# the read-back's deliberate faults, on a set that handoff-check has read: the lane's view without scan_en's arcs,
# a port timing table of the view moved by 10 ps (the margin is 5), and the flat GDS with one shape of the lane gone;
# each must be rejected by the part of handoff-check that reads that file
.PHONY: handoff-fault
handoff-fault: FAULTS = $(HANDOFF_CHECKS)/faults
handoff-fault:
	@status=0; \
	$(call fault_run,scan_arcs,^FAIL: scan_en: hold_rising and setup_rising missing$$, \
	  python3 tests/faults/handoff_faults.py drop-arcs $(HANDOFF)/isc_lane_ss.lib scan_en $(FAULTS)/scan_arcs/isc_lane_ss.lib && \
	  python3 flow/handoff/liberty_arcs.py $(FAULTS)/scan_arcs/isc_lane_ss.lib --ports $(HANDOFF_SCAN_PINS)) \
	$(call fault_run,view_off,^FAIL: pixel_in in setup: the view differs from the layout by \+[0-9.]+ ps$$, \
	  python3 tests/faults/handoff_faults.py shift-slack $(HANDOFF_CHECKS)/isc_lane.func.SS.view.tsv 10 \
	    $(FAULTS)/view_off/view.tsv && \
	  python3 flow/handoff/compare_timing.py --name "port timing isc_lane func SS" --margin $(HANDOFF_VIEW_MARGIN_PS) \
	    --written $(HANDOFF_CHECKS)/isc_lane.func.SS.written.tsv --resolved $(HANDOFF_CHECKS)/isc_lane.func.SS.resolved.tsv \
	    --model $(FAULTS)/view_off/view.tsv) \
	$(call fault_run,flat_gds,^FAIL: .*: $(LANE_MASTER_NAME) differs from the top cell of, \
	  python3 tests/faults/handoff_faults.py drop-shape $(HANDOFF)/isc_top_flat.gds $(LANE_MASTER_NAME) \
	    $(FAULTS)/flat_gds/isc_top_flat.gds && \
	  python3 flow/handoff/check_gds.py --top $(HANDOFF)/isc_top.gds --flat $(FAULTS)/flat_gds/isc_top_flat.gds \
	    --block $(HANDOFF)/isc_lane.gds --top-cell isc_top --block-cell $(LANE_MASTER_NAME) --copies $(CHECK_LANES)) \
	echo "hand-off faults: $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status
