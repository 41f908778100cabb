include tools/tools.mk

# kit
FLOW_HOME ?= /opt/orfs/flow
ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_TECH_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS = $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN*

# fillers of each threshold in use, to continue its implant; no decaps, which can break spacing to wires after routing
ASAP7_FILLERS = $(foreach vt,R L,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
ASAP7_KIT_ENV = PLATFORM_DIR='$(ASAP7)' TECH_LEF='$(ASAP7_TECH_LEF)' SC_LEFS='$(ASAP7_CELL_LEFS)' \
  PLACE_SITE=asap7sc7p5t TAP_CELL_NAME=TAPCELL_ASAP7_75t_R FILL_CELLS='$(ASAP7_FILLERS)' \
  PHYSICAL_CELLS='TAPCELL_ASAP7_75t_R $(ASAP7_FILLERS)' \
  EXTRACTION_RULES='$(ASAP7)/rcx_patterns.rules' FLOW_LIB=flow/lib NUM_CORES=$(NUM_CORES) KIT_DONT_USE='$(ASAP7_DONT_USE)'
ASAP7_LAYER_MAP = $(ASAP7)/KLayout/asap7.lyt
ASAP7_CELL_GDS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(NUM_CORES)

# a routed DEF to GDS, the kit's cells from its GDS: $(1) DEF, $(2) LEFs after the technology's, $(3) GDS files,
# $(4) masters with no layout
stream_gds = python3 flow/lib/stream_gds.py --def $(1) --tech $(ASAP7_LAYER_MAP) --lef $(ASAP7_TECH_LEF) $(2) \
  --gds $(3) $(if $(4),--black-boxes '$(4)') --out $@

# a stage's stamp holds the checksums of its inputs, and is rewritten only when they change; its draft is named by the
# shell's process, so that makes side by side can judge one stamp at once
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@draft=$@.new.$$$$; { sha256sum $(2); echo '$(1)'; } > $$draft && \
	  if cmp -s $$draft $@; then rm $$draft; else mv $$draft $@; fi
endef

# runs a stage, keeps its log (named after the target, or $(3)), and shows the end of it on a failure
define run_stage
	@echo "$(notdir $@): $(2)"
	@log=$(@D)/logs/$(or $(3),$(basename $(notdir $@))); start=$$(date +%s); \
	{ $(1); } > $$log.log 2>&1 || { tail -30 $$log.log; exit 1; }; \
	echo "$(notdir $@): $$(( $$(date +%s) - start )) s" | tee $$log.time
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# a speed grade of the same RTL (GRADE=1200mhz) builds in folders of its own, from its own design file and
# constraints, and reads its folder of settings after each stage's own file of the same name; with no grade, the
# release at 940 ps; the low-power base (GRADE=low_power) is built the same way at the product's own period, so it
# keeps the release's constraints
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
SPEED_GRADES = 1200mhz
GRADE_SDC_SUFFIX = $(if $(filter $(SPEED_GRADES),$(GRADE)),$(GRADE_SUFFIX))

# lane partition
LANE ?= build/isc_lane$(GRADE_SUFFIX)
LANE_FLOW = flow/isc_lane
LANE_DESIGN = designs/isc_lane$(GRADE_SUFFIX).json
ifndef LANE_RTL
LANE_RTL := $(if $(wildcard $(LANE_DESIGN)),$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))'))
endif
LANE_SDC = constraints/isc_lane$(GRADE_SDC_SUFFIX).func.sdc
LANE_GRADE_SETTINGS = $(if $(GRADE),$(LANE_FLOW)/settings/grade_$(GRADE))
lane_grade = $(if $(GRADE),$(wildcard $(LANE_GRADE_SETTINGS)/$(1).env))
LANE_MACRO_LEF = $(ASAP7)/lef/fakeram7_64x28.lef
LANE_MACRO_LIB = $(ASAP7)/lib/NLDM/fakeram7_64x28.lib
LANE_ENV = $(ASAP7_KIT_ENV) MACRO_LEFS='$(LANE_MACRO_LEF)' LIB_FILES='$(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB)' \
  DONT_USE_CELLS="$(ASAP7_DONT_USE) $$VT_DONT_USE" SDC_FILE=$(LANE_SDC) FLOW_DIR=$(LANE_FLOW) RESULTS_DIR=$(LANE) REPORTS_DIR=$(LANE)/reports \
  HOLD_REPAIR_TCL=$(PNR_HOLD_REPAIR)
lane_settings = set -a && $(foreach file,$(1),. $(LANE_FLOW)/settings/$(file).env && \
  $(foreach grade,$(call lane_grade,$(file)),. $(grade) &&)) set +a
LANE_VIEWS = $(LANE)/isc_lane.lef $(LANE)/isc_lane_ss.lib $(LANE)/isc_lane_tt.lib $(LANE)/isc_lane_ff.lib
LANE_SCRIPTS = $(LANE_FLOW)/setup.tcl flow/lib/scan.tcl flow/lib/report.tcl $(LANE_FLOW)/settings/design.env tools/tools.mk $(LANE_SDC) \
  $(call lane_grade,design)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-repair lane-routed-eco lane-final lane-gds lane-views \
  lane-eco lane-picture lane-route-picture lane-check lane-early lane-equivalence lane-signoff ci-lane

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/3_place.odb
lane-cts: $(LANE)/4_cts.odb
lane-grt: $(LANE)/5_1_grt.odb
lane-route: $(LANE)/5_2_route.odb
lane-repair: $(LANE)/5_3_repair.odb
lane-routed-eco: $(LANE)/5_4_eco.odb
lane-final: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds
lane-views: $(LANE_VIEWS)

$(LANE)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_DERATE) $(NUM_CORES),$(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(LANE_FLOW)/settings/design.env $(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB))

$(LANE)/1_synth.v: $(LANE)/1_synth.stamp
	$(call run_stage,$(call lane_settings,design) && $(LANE_ENV) DONT_USE_CELLS="$(ASAP7_DONT_USE) $$VT_DONT_USE SDF*" \
	  SYNTH_LIB_FILES='$(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB)' VERILOG_FILES='$(LANE_RTL)' \
	  SYNTH_NETLIST=$@ SYNTH_STAGES=$(LANE)/1_synth_stages SYNTH_REPORT_DIR=$(LANE)/reports $(SYNTH) $(SYNTH_SCRIPT),synthesis)

$(LANE)/2_floorplan.stamp: $(LANE)/1_synth.v FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/settings/floorplan.env $(call lane_grade,floorplan) \
	  $(if $(GRADE),flow/lib/pins.tcl $(wildcard $(LANE_FLOW)/pins_*.tsv)))

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.stamp
	$(call run_stage,$(call lane_settings,design floorplan) && $(LANE_ENV) STAGE_INPUT=$(LANE)/1_synth.v \
	  $(PNR) $(LANE_FLOW)/floorplan.tcl,floorplan)

$(LANE)/3_place.stamp: $(LANE)/2_floorplan.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/place.tcl $(LANE_FLOW)/settings/place.env $(call lane_grade,place) \
	  $(if $(GRADE),flow/lib/vt_swap.tcl flow/lib/spares.tcl))

$(LANE)/3_place.odb: $(LANE)/3_place.stamp
	$(call run_stage,$(call lane_settings,design place) && $(LANE_ENV) STAGE_INPUT=$(LANE)/2_floorplan.odb \
	  $(PNR) $(LANE_FLOW)/place.tcl,placement)

$(LANE)/3_place.def $(LANE)/3_place.v: $(LANE)/3_place.odb

$(LANE)/4_cts.stamp: $(LANE)/3_place.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/clock.tcl $(LANE_FLOW)/settings/clock.env $(call lane_grade,clock) \
	  $(if $(GRADE),flow/lib/vt_swap.tcl) $(PNR_HOLD_REPAIR))

$(LANE)/4_cts.odb: $(LANE)/4_cts.stamp
	$(call run_stage,$(call lane_settings,design clock) && $(LANE_ENV) STAGE_INPUT=$(LANE)/3_place.odb \
	  FAST_LIB_FILES='$(call ASAP7_LIBS,FF) $(LANE_MACRO_LIB)' \
	  $(PNR) $(LANE_FLOW)/clock.tcl,clock tree)

# routing, repair and fill; behind the tree every stage times both corners with the port budgets on its mean arrival
# a speed grade's threshold swap brings the fastest threshold, whose implant its own fillers continue
LANE_FILLERS = $(ASAP7_FILLERS) $(if $(filter $(SPEED_GRADES),$(GRADE)),FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL)
LANE_ROUTED_ENV = $(LANE_ENV) FAST_LIB_FILES='$(call ASAP7_LIBS,FF) $(LANE_MACRO_LIB)' CLOCK_TREE_BUILT=1 \
  FILL_CELLS='$(LANE_FILLERS)' PHYSICAL_CELLS='TAPCELL_ASAP7_75t_R $(LANE_FILLERS)'

$(LANE)/5_1_grt.stamp: $(LANE)/4_cts.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/global_route.tcl $(LANE_FLOW)/settings/route.env $(call lane_grade,route) \
	  $(PNR_HOLD_REPAIR))

$(LANE)/5_1_grt.odb: $(LANE)/5_1_grt.stamp
	$(call run_stage,$(call lane_settings,design route) && $(LANE_ROUTED_ENV) STAGE_INPUT=$(LANE)/4_cts.odb \
	  $(PNR) $(LANE_FLOW)/global_route.tcl,global route)

# a detailed route that has not converged within its time limit is stopped, and fails the stage
$(LANE)/5_2_route.stamp: $(LANE)/5_1_grt.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/route.tcl $(LANE_FLOW)/settings/route.env $(call lane_grade,route))

$(LANE)/5_2_route.odb: $(LANE)/5_2_route.stamp
	$(call run_stage,$(call lane_settings,design route) && $(LANE_ROUTED_ENV) STAGE_INPUT=$(LANE)/5_1_grt.odb \
	  timeout $$DETAILED_ROUTE_TIME_LIMIT $(PNR) $(LANE_FLOW)/route.tcl,detailed route)

$(LANE)/5_3_repair.stamp: $(LANE)/5_2_route.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/repair.tcl $(LANE_FLOW)/settings/route.env $(call lane_grade,route) $(PNR_ROUTED_REPAIR))

$(LANE)/5_3_repair.odb: $(LANE)/5_3_repair.stamp
	$(call run_stage,$(call lane_settings,design route) && $(LANE_ROUTED_ENV) STAGE_INPUT=$(LANE)/5_2_route.odb \
	  ROUTED_REPAIR_TCL=$(PNR_ROUTED_REPAIR) timeout $$DETAILED_ROUTE_TIME_LIMIT $(PNR) $(LANE_FLOW)/repair.tcl,routed repair)

# engineering changes on the routed lane that the flow keeps, made by eco.tcl like any other
LANE_ROUTED_ECO = $(LANE_FLOW)/eco/hold_margin.tcl

$(LANE)/5_4_eco.stamp: $(LANE)/5_3_repair.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/eco.tcl flow/lib/eco.tcl $(LANE_ROUTED_ECO) $(PNR_ROUTED_HOLD) \
	  $(LANE_FLOW)/settings/route.env $(call lane_grade,route) $(LANE_FLOW)/settings/eco.env $(call lane_grade,eco))

$(LANE)/5_4_eco.odb: $(LANE)/5_4_eco.stamp
	$(call run_stage,$(call lane_settings,design route eco) && $(LANE_ROUTED_ENV) STAGE_INPUT=$(LANE)/5_3_repair.odb \
	  ECO_SCRIPT=$(LANE_ROUTED_ECO) ROUTED_HOLD_TCL=$(PNR_ROUTED_HOLD) ECO_NAME=5_4_eco timeout $$DETAILED_ROUTE_TIME_LIMIT $(PNR) $(LANE_FLOW)/eco.tcl,routed change)

$(LANE)/6_final.stamp: $(LANE)/5_4_eco.odb FORCE
	$(call stamp,$(NUM_CORES) $(if $(GRADE),$(LANE_FILLERS)),$< $(LANE_SCRIPTS) $(LANE_FLOW)/finish.tcl)

$(LANE)/6_final.odb: $(LANE)/6_final.stamp
	$(call run_stage,$(call lane_settings,design route) && $(LANE_ROUTED_ENV) STAGE_INPUT=$(LANE)/5_4_eco.odb \
	  $(PNR) $(LANE_FLOW)/finish.tcl,fill and final database)

$(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef: $(LANE)/6_final.odb

# the GDS, abstract and timing views of a routed lane in folder $(1); the table macros have no layout in the kit and
# stay black boxes; each view is made in a session of its own from the routed lane and its extraction, and the
# constraints lose their driving cell, which the timing model would count into every arc
lane_view_env = $(ASAP7_KIT_ENV) DESIGN_NAME=isc_lane STAGE_INPUT=$(1)/6_final.odb STAGE_SPEF=$(1)/6_final.spef \
  SDC_FILE=$(1)/isc_lane.views.sdc

define lane_outputs
$(1)/6_final.gds.stamp: $(1)/6_final.def FORCE
	$$(call stamp,,$$< flow/lib/stream_gds.py $$(ASAP7_LAYER_MAP) $$(LANE_LEFS) $$(ASAP7_CELL_GDS))

$(1)/6_final.gds: $(1)/6_final.gds.stamp
	$$(call run_stage,$$(call stream_gds,$(1)/6_final.def,$$(ASAP7_CELL_LEFS) $$(LANE_MACRO_LEF),$$(ASAP7_CELL_GDS),fakeram7_64x28),GDS,6_final_gds)

$(1)/isc_lane.views.sdc: $$(LANE_SDC)
	grep -v '^ *set_driving_cell' $$< > $$@

$(1)/views.stamp: $(1)/6_final.odb $(1)/isc_lane.views.sdc FORCE
	$$(call stamp,$$(NUM_CORES),$$< $(1)/6_final.spef $(1)/isc_lane.views.sdc $$(LANE_FLOW)/views.tcl $$(LANE_MACRO_LIB) tools/tools.mk)

$(1)/isc_lane_ss.lib: $(1)/views.stamp
	$$(call run_stage,$$(call lane_view_env,$(1)) LIB_FILES='$$(call ASAP7_LIBS,SS) $$(LANE_MACRO_LIB)' VIEW_NAME=isc_lane_ss \
	  VIEW_LIB=$$@ $$(PNR) $$(LANE_FLOW)/views.tcl,timing view SS)

$(1)/isc_lane_tt.lib: $(1)/views.stamp
	$$(call run_stage,$$(call lane_view_env,$(1)) LIB_FILES='$$(call ASAP7_LIBS,TT) $$(LANE_MACRO_LIB)' VIEW_NAME=isc_lane_tt \
	  VIEW_LIB=$$@ $$(PNR) $$(LANE_FLOW)/views.tcl,timing view TT)

$(1)/isc_lane_ff.lib: $(1)/views.stamp
	$$(call run_stage,$$(call lane_view_env,$(1)) LIB_FILES='$$(call ASAP7_LIBS,FF) $$(LANE_MACRO_LIB)' VIEW_NAME=isc_lane_ff \
	  VIEW_LIB=$$@ $$(PNR) $$(LANE_FLOW)/views.tcl,timing view FF)

$(1)/isc_lane.lef: $(1)/views.stamp
	$$(call run_stage,$$(call lane_view_env,$(1)) LIB_FILES='$$(call ASAP7_LIBS,SS) $$(LANE_MACRO_LIB)' VIEW_LEF=$$@ \
	  $$(PNR) $$(LANE_FLOW)/views.tcl,abstract)
endef

$(eval $(call lane_outputs,$(LANE)))

# an engineering change on any stage's database, as OpenROAD commands in ECO_SCRIPT; a routed one is routed again
ECO_FROM ?= 4_cts
ECO_SCRIPT ?=

$(LANE)/$(ECO_FROM)_eco.stamp: $(LANE)/$(ECO_FROM).odb FORCE
	@test -n "$(ECO_SCRIPT)" || { echo "name the edit with ECO_SCRIPT"; exit 1; }
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/eco.tcl flow/lib/eco.tcl $(ECO_SCRIPT) \
	  $(LANE_FLOW)/settings/route.env $(call lane_grade,route) $(LANE_FLOW)/settings/eco.env $(call lane_grade,eco))

$(LANE)/$(ECO_FROM)_eco.odb: $(LANE)/$(ECO_FROM)_eco.stamp
	$(call run_stage,$(call lane_settings,design route eco) && $(LANE_ENV) STAGE_INPUT=$(LANE)/$(ECO_FROM).odb \
	  FAST_LIB_FILES='$(call ASAP7_LIBS,FF) $(LANE_MACRO_LIB)' CLOCK_TREE_BUILT=$(if $(filter 4_% 5_% 6_%,$(ECO_FROM)),1,0) \
	  ECO_SCRIPT=$(ECO_SCRIPT) ECO_NAME=$(ECO_FROM)_eco $(PNR) $(LANE_FLOW)/eco.tcl,engineering change)

lane-eco: $(LANE)/$(ECO_FROM)_eco.odb

# the released pins that a grade takes, from release 1.0's routed lane and top
PIN_FILES = $(LANE_FLOW)/pins_release_1.0.tsv flow/isc_top/pins_release_1.0.tsv
PIN_HEADER = generated by make pin-files from release 1.0's routed layout: port, layer, box in database units

.PHONY: pin-files
pin-files:
	@$(ASAP7_KIT_ENV) MACRO_LEFS='$(LANE_MACRO_LEF)' PIN_SOURCE=build/isc_lane/6_final.def PIN_FILE=$(LANE_FLOW)/pins_release_1.0.tsv \
	  PIN_HEADER="$(PIN_HEADER)" $(PNR) flow/lib/pin_file.tcl > build/pin_file_lane.log 2>&1 || { tail -5 build/pin_file_lane.log; exit 1; }
	@$(ASAP7_KIT_ENV) MACRO_LEFS='$(ASAP7)/lef/fakeram_256x128.lef build/isc_lane/isc_lane.lef' PIN_SOURCE=build/isc_top/6_final.def \
	  PIN_FILE=flow/isc_top/pins_release_1.0.tsv PIN_HEADER="$(PIN_HEADER)" $(PNR) flow/lib/pin_file.tcl \
	  > build/pin_file_top.log 2>&1 || { tail -5 build/pin_file_top.log; exit 1; }
	@wc -l $(PIN_FILES)

# checks and pictures of the placed lane
LANE_CHECK = openroad -python -exit -no_splash scripts/check_floorplan.py
LANE_PICTURE_WIDTH = 400
LANE_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(LANE_MACRO_LEF)

lane-check: $(LANE)/3_place.odb $(if $(GRADE),$(LANE)/5_1_grt.odb)
	@$(LANE_CHECK) $(if $(GRADE),--grade $(GRADE) --route-log $(LANE)/logs/5_1_grt.log) $(LANE)/3_place.def $(LANE_FLOW)/settings \
	  $(LANE_LEFS) > $(LANE)/reports/3_place.check.txt 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|ORD-0039' $(LANE)/reports/3_place.check.txt; \
	  exit $$status

lane-picture: $(LANE)/3_place.odb
	@$(ASAP7_KIT_ENV) MACRO_LEFS='$(LANE_MACRO_LEF)' PICTURE_DEF=$(LANE)/3_place.def PICTURE_FILE=$(LANE)/reports/3_place.png \
	  $(PICTURE) flow/lib/picture.tcl > $(LANE)/logs/3_place_picture.log 2>&1
	@echo "picture: $(LANE)/reports/3_place.png"

# the routed lane, for the documents
lane-route-picture: $(LANE)/6_final.odb
	@$(ASAP7_KIT_ENV) MACRO_LEFS='$(LANE_MACRO_LEF)' PICTURE_DEF=$(LANE)/6_final.def PICTURE_FILE=$(LANE)/reports/6_final.png \
	  PICTURE_WIDTH=$(LANE_PICTURE_WIDTH) $(PICTURE) flow/lib/picture.tcl > $(LANE)/logs/6_final_picture.log 2>&1
	@mkdir -p doc/images && cp $(LANE)/reports/6_final.png doc/images/isc_lane$(GRADE_SUFFIX).png
	@echo "picture: doc/images/isc_lane$(GRADE_SUFFIX).png"

# the whole sign-off of the routed lane, in both modes
lane-signoff: $(LANE)/6_final.gds
	signoff run signoff/isc_lane.toml

LANE_EARLY_CONFIG ?= signoff/isc_lane.toml

lane-early: $(LANE)/3_place.odb
	signoff run $(LANE_EARLY_CONFIG) --early $(LANE)/3_place.def

lane-equivalence: $(LANE)/3_place.odb
	$(call equivalence,$(LANE),$(LANE)/3_place.v,$(LANE_RTL),$(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB),isc_lane,$(EQUIVALENCE_LANE_JOB),1_synth_stages,scan_out)

# the continuous-integration leg: placement, then the constraints, the floorplan, the early sign-off and equivalence
ci-lane: $(LANE)/3_place.odb
	@! grep -E '$(SYNTH_LOG_FAULTS)' $(LANE)/logs/1_synth.log || { echo "ci-lane: a constraint matches nothing in synthesis"; exit 1; }
	@! grep -E '$(PNR_LOG_FAULTS)' $(LANE)/logs/2_floorplan.log $(LANE)/logs/3_place.log || \
	  { echo "ci-lane: a constraint matches nothing"; exit 1; }
	@test ! -s $(LANE)/reports/3_place.check_setup.rpt || \
	  { cat $(LANE)/reports/3_place.check_setup.rpt; echo "ci-lane: unconstrained endpoints or ports"; exit 1; }
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) --no-print-directory lane-check lane-equivalence lane-early
