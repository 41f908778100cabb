# top level, with the kit, stamps and stage runner of flow/flow.mk
TOP = build/isc_top$(GRADE_SUFFIX)
TOP_FLOW = flow/isc_top
TOP_DESIGN = $(if $(GRADE),designs/isc_top$(GRADE_SUFFIX).json,design.json)
TOP_SHARED_RTL = isc_pkg.sv isc_clock_gate.sv
ifndef TOP_RTL
TOP_RTL := $(shell python3 -c 'import json, os; top = json.load(open("$(TOP_DESIGN)"))["files"]; \
  lane = json.load(open("$(LANE_DESIGN)"))["files"]; \
  print(" ".join(f for f in top if f not in lane or os.path.basename(f) in "$(TOP_SHARED_RTL)".split()))')
endif
TOP_SDC = constraints/isc_top$(GRADE_SDC_SUFFIX).func.sdc
TOP_GRADE_SETTINGS = $(if $(GRADE),$(TOP_FLOW)/settings/grade_$(GRADE))
top_grade = $(if $(GRADE),$(wildcard $(TOP_GRADE_SETTINGS)/$(1).env))
TOP_BANK_LEF = $(ASAP7)/lef/fakeram_256x128.lef
TOP_BANK_LIB = $(ASAP7)/lib/NLDM/fakeram_256x128.lib
LANE_MASTER_NAME = isc_lane

# the lane's abstract and timing views, as the lane flow writes them (lane-views), or another folder given
TOP_LANE_VIEWS ?= $(LANE)
TOP_LANE_LEF = $(TOP_LANE_VIEWS)/isc_lane.lef
TOP_LANE_LIB = $(TOP_LANE_VIEWS)/isc_lane_ss.lib
TOP_LANE_FAST_LIB = $(TOP_LANE_VIEWS)/isc_lane_ff.lib
TOP_VIEWS = $(TOP)/isc_top.lef $(TOP)/isc_top_ss.lib $(TOP)/isc_top_tt.lib $(TOP)/isc_top_ff.lib

TOP_ENV = $(ASAP7_KIT_ENV) MACRO_LEFS='$(TOP_BANK_LEF) $(TOP_LANE_LEF)' \
  LIB_FILES='$(call ASAP7_LIBS,SS) $(TOP_BANK_LIB) $(TOP_LANE_LIB)' DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
  SDC_FILE=$(TOP_SDC) FLOW_DIR=$(TOP_FLOW) RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports
top_settings = set -a && $(foreach file,$(1),. $(TOP_FLOW)/settings/$(file).env && \
  $(foreach grade,$(call top_grade,$(file)),. $(grade) &&)) set +a
TOP_SCRIPTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/layout.tcl flow/lib/scan.tcl flow/lib/report.tcl \
  $(TOP_FLOW)/settings/design.env tools/tools.mk $(TOP_SDC) $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(call top_grade,design)

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-final top-gds top-views \
  top-check top-picture top-route-picture top-early

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-cts: $(TOP)/5_1_cts.odb
top-grt: $(TOP)/5_2_grt.odb
top-route: $(TOP)/5_3_route.odb
top-eco: $(TOP)/5_4_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top-views: $(TOP_VIEWS)

# synthesis with the lane as a black box, timed by its view
$(TOP)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(NUM_CORES),$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(TOP_FLOW)/settings/design.env $(call ASAP7_LIBS,SS) $(TOP_BANK_LIB) $(TOP_LANE_LIB) $(TOP_LANE_LEF))

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	$(call run_stage,$(call top_settings,design) && $(TOP_ENV) DONT_USE_CELLS='$(ASAP7_DONT_USE) SDF*' \
	  SYNTH_LIB_FILES='$(call ASAP7_LIBS,SS) $(TOP_BANK_LIB) $(TOP_LANE_LIB)' VERILOG_FILES='$(TOP_RTL)' \
	  SYNTH_NETLIST=$@ SYNTH_STAGES=$(TOP)/1_synth_stages SYNTH_REPORT_DIR=$(TOP)/reports $(SYNTH) $(SYNTH_SCRIPT),synthesis)

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP_SCRIPTS) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/settings/floorplan.env $(call top_grade,floorplan) \
	  $(if $(GRADE),flow/lib/pins.tcl $(wildcard $(TOP_FLOW)/pins_*.tsv)))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(call run_stage,$(call top_settings,design floorplan) && $(TOP_ENV) STAGE_INPUT=$(TOP)/1_synth.v \
	  $(PNR) $(TOP_FLOW)/floorplan.tcl,floorplan)

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP_SCRIPTS) $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/settings/floorplan.env $(call top_grade,floorplan) \
	  $(TOP_FLOW)/settings/pdn.env $(call top_grade,pdn) $(if $(GRADE),flow/lib/spares.tcl))

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	$(call run_stage,$(call top_settings,design floorplan pdn) && $(TOP_ENV) STAGE_INPUT=$(TOP)/2_floorplan.odb \
	  $(PNR) $(TOP_FLOW)/pdn.tcl,power grid)

$(TOP)/4_place.stamp: $(TOP)/3_pdn.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP_SCRIPTS) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/settings/place.env $(call top_grade,place) \
	  $(TOP_FLOW)/settings/pdn.env $(call top_grade,pdn) $(if $(GRADE),flow/lib/spares.tcl))

$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	$(call run_stage,$(call top_settings,design floorplan pdn place) && $(TOP_ENV) STAGE_INPUT=$(TOP)/3_pdn.odb \
	  $(PNR) $(TOP_FLOW)/place.tcl,placement)

$(TOP)/4_place.def $(TOP)/4_place.v: $(TOP)/4_place.odb

# from the tree on, every stage times both corners, with the port budgets on the tree's mean arrival
TOP_FAST_ENV = FAST_LIB_FILES='$(call ASAP7_LIBS,FF) $(TOP_BANK_LIB) $(TOP_LANE_FAST_LIB)' \
  LANE_VIEW=$(TOP_LANE_LIB) CLOCK_TREES_TCL=$(PNR_CLOCK_TREES) NET_LAYERS_TCL=$(PNR_NET_LAYERS) \
  HOLD_REPAIR_TCL=$(PNR_HOLD_REPAIR)

$(TOP)/5_1_cts.stamp: $(TOP)/4_place.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP_SCRIPTS) $(TOP_LANE_FAST_LIB) $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/tree.tcl \
	  $(TOP_FLOW)/settings/clock.env $(call top_grade,clock) $(PNR_CLOCK_TREES) $(PNR_NET_LAYERS) $(PNR_HOLD_REPAIR))

$(TOP)/5_1_cts.odb: $(TOP)/5_1_cts.stamp
	$(call run_stage,$(call top_settings,design floorplan pdn place clock) && $(TOP_ENV) $(TOP_FAST_ENV) \
	  STAGE_INPUT=$(TOP)/4_place.odb $(PNR) $(TOP_FLOW)/clock.tcl,clock tree)

# the top uses all three thresholds, and each filler continues its neighbours' implant
TOP_FILLERS = $(ASAP7_FILLERS) FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
TOP_ROUTED_ENV = $(TOP_ENV) $(TOP_FAST_ENV) CLOCK_TREE_BUILT=1 FILL_CELLS='$(TOP_FILLERS)' \
  PHYSICAL_CELLS='TAPCELL_ASAP7_75t_R $(TOP_FILLERS)'
TOP_ROUTE_SETTINGS = $(call top_settings,design floorplan pdn place clock route)

$(TOP)/5_2_grt.stamp: $(TOP)/5_1_cts.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP_SCRIPTS) $(TOP_FLOW)/tree.tcl $(TOP_FLOW)/balance.tcl $(TOP_FLOW)/global_route.tcl \
	  $(TOP_FLOW)/settings/clock.env $(call top_grade,clock) $(TOP_FLOW)/settings/route.env $(call top_grade,route) $(PNR_NET_LAYERS) $(PNR_HOLD_REPAIR))

$(TOP)/5_2_grt.odb: $(TOP)/5_2_grt.stamp
	$(call run_stage,$(TOP_ROUTE_SETTINGS) && $(TOP_ROUTED_ENV) STAGE_INPUT=$(TOP)/5_1_cts.odb \
	  $(PNR) $(TOP_FLOW)/global_route.tcl,global route)

# detailed routing and the repair on extracted wires; a route that has not converged within its time limit is stopped,
# and fails the stage
$(TOP)/5_3_route.stamp: $(TOP)/5_2_grt.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP_SCRIPTS) $(TOP_FLOW)/route.tcl $(TOP_FLOW)/settings/route.env $(call top_grade,route) $(PNR_ROUTED_REPAIR))

$(TOP)/5_3_route.odb: $(TOP)/5_3_route.stamp
	$(call run_stage,$(TOP_ROUTE_SETTINGS) && $(TOP_ROUTED_ENV) STAGE_INPUT=$(TOP)/5_2_grt.odb \
	  ROUTED_REPAIR_TCL=$(PNR_ROUTED_REPAIR) timeout $$DETAILED_ROUTE_TIME_LIMIT $(PNR) $(TOP_FLOW)/route.tcl,detailed route)

# engineering changes on the routed top that the flow keeps, in order; the low-power base also repairs the scan
# enable's tree, which the release's and the grade's layouts did not need
TOP_ROUTED_ECO = $(TOP_FLOW)/eco/clock_trim.tcl $(if $(GRADE),$(TOP_FLOW)/eco/branch_hold.tcl) \
  $(if $(filter low_power,$(GRADE)),$(TOP_FLOW)/eco/scan_enable_slew.tcl) $(PNR_ROUTED_HOLD)

$(TOP)/5_4_eco.stamp: $(TOP)/5_3_route.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP_SCRIPTS) $(TOP_FLOW)/tree.tcl $(TOP_FLOW)/eco.tcl flow/lib/eco.tcl $(TOP_ROUTED_ECO) \
	  $(TOP_FLOW)/settings/clock.env $(call top_grade,clock) $(TOP_FLOW)/settings/route.env $(call top_grade,route) $(TOP_FLOW)/settings/eco.env $(call top_grade,eco))

$(TOP)/5_4_eco.odb: $(TOP)/5_4_eco.stamp
	$(call run_stage,$(TOP_ROUTE_SETTINGS) && $(call top_settings,eco) && $(TOP_ROUTED_ENV) STAGE_INPUT=$(TOP)/5_3_route.odb \
	  ECO_SCRIPTS='$(TOP_ROUTED_ECO)' timeout $$DETAILED_ROUTE_TIME_LIMIT $(PNR) $(TOP_FLOW)/eco.tcl,routed change)

# fill and the final database; the DEF is written before extraction, which drops the router's patches
$(TOP)/6_final.stamp: $(TOP)/5_4_eco.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP_SCRIPTS) $(TOP_FLOW)/tree.tcl $(TOP_FLOW)/finish.tcl)

$(TOP)/6_final.odb: $(TOP)/6_final.stamp
	$(call run_stage,$(TOP_ROUTE_SETTINGS) && $(TOP_ROUTED_ENV) STAGE_INPUT=$(TOP)/5_4_eco.odb \
	  $(PNR) $(TOP_FLOW)/finish.tcl,fill and final database)

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

# the top streamed with the lane as an empty cell, then the lane's own layout merged in; the banks and the lanes'
# tables have no layout in the kit and stay black boxes
TOP_BLACK_BOXES = fakeram_256x128|fakeram7_64x28
TOP_LANE_GDS = $(TOP_LANE_VIEWS)/6_final.gds

$(TOP)/6_final.gds.stamp: $(TOP)/6_final.def FORCE
	$(call stamp,,$< flow/lib/stream_gds.py $(TOP_FLOW)/merge_gds.py $(ASAP7_LAYER_MAP) $(TOP_LEFS) $(ASAP7_CELL_GDS) \
	  $(TOP_LANE_GDS))

# KLayout finds LEFs from the DEF's folder, so the lane's abstract goes by its whole path
$(TOP)/6_final.gds: $(TOP)/6_final.gds.stamp
	$(call run_stage,$(call stream_gds,$(TOP)/6_final.def,$(ASAP7_CELL_LEFS) $(TOP_BANK_LEF) $(abspath $(TOP_LANE_LEF)),\
	  $(ASAP7_CELL_GDS),$(TOP_BLACK_BOXES)|$(LANE_MASTER_NAME))_top.gds && \
	  python3 $(TOP_FLOW)/merge_gds.py --top $@_top.gds --block $(TOP_LANE_GDS) --black-boxes '$(TOP_BLACK_BOXES)' \
	  --out $@ && rm $@_top.gds,GDS,6_final_gds)

# the abstract and one timing view a corner, each in a session of its own, from the routed top and its extraction,
# with the lanes and banks by their own views; the constraints lose their driving cell, which the timing model would
# count into every arc
TOP_VIEW_SDC = $(TOP)/isc_top.views.sdc
TOP_VIEW_ENV = $(ASAP7_KIT_ENV) DESIGN_NAME=isc_top STAGE_INPUT=$(TOP)/6_final.odb STAGE_SPEF=$(TOP)/6_final.spef \
  SDC_FILE=$(TOP_VIEW_SDC)

$(TOP_VIEW_SDC): $(TOP_SDC)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP)/views.stamp: $(TOP)/6_final.odb $(TOP_VIEW_SDC) FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP)/6_final.spef $(TOP_VIEW_SDC) $(TOP_FLOW)/views.tcl $(TOP_BANK_LIB) \
	  $(TOP_LANE_VIEWS)/isc_lane_ss.lib $(TOP_LANE_VIEWS)/isc_lane_tt.lib $(TOP_LANE_VIEWS)/isc_lane_ff.lib tools/tools.mk)

define top_view
$(TOP)/isc_top_$(1).lib: $(TOP)/views.stamp
	$$(call run_stage,$(TOP_VIEW_ENV) LIB_FILES='$$(call ASAP7_LIBS,$(2)) $(TOP_BANK_LIB) $(TOP_LANE_VIEWS)/isc_lane_$(1).lib' \
	  VIEW_NAME=isc_top_$(1) VIEW_LIB=$$@ $(PNR) $(TOP_FLOW)/views.tcl,timing view $(2))
endef
$(eval $(call top_view,ss,SS))
$(eval $(call top_view,tt,TT))
$(eval $(call top_view,ff,FF))

$(TOP)/isc_top.lef: $(TOP)/views.stamp
	$(call run_stage,$(TOP_VIEW_ENV) LIB_FILES='$(call ASAP7_LIBS,SS) $(TOP_BANK_LIB) $(TOP_LANE_LIB)' VIEW_LEF=$@ \
	  $(PNR) $(TOP_FLOW)/views.tcl,abstract)

# checks and pictures of the placed top
TOP_CHECK = openroad -python -exit -no_splash scripts/check_top_floorplan.py
TOP_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_BANK_LEF) $(TOP_LANE_LEF)

top-check: $(TOP)/4_place.odb
	@$(TOP_CHECK) $(if $(GRADE),--grade $(GRADE)) $(TOP)/4_place.def $(TOP_FLOW)/settings $(TOP_LEFS) > $(TOP)/reports/4_place.check.txt 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|ORD-0039' $(TOP)/reports/4_place.check.txt; \
	  exit $$status

top-picture: $(TOP)/4_place.odb
	$(ASAP7_KIT_ENV) MACRO_LEFS='$(TOP_BANK_LEF) $(TOP_LANE_LEF)' PICTURE_DEF=$(TOP)/4_place.def \
	  PICTURE_FILE=$(TOP)/reports/4_place.png PICTURE_RESOLUTION=0.1 \
	  $(PICTURE) $(TOP_FLOW)/picture.tcl > $(TOP)/logs/4_place_picture.log 2>&1
	@echo "picture: $(TOP)/reports/4_place.png"

# the routed top with its clock tree, for the documents
TOP_PICTURE_WIDTH = 600
TOP_PICTURE_NAME ?= isc_top$(GRADE_SUFFIX)

top-route-picture: $(TOP)/6_final.odb
	@$(ASAP7_KIT_ENV) MACRO_LEFS='$(TOP_BANK_LEF) $(TOP_LANE_LEF)' PICTURE_DEF=$(TOP)/6_final.def \
	  PICTURE_FILE=$(TOP)/reports/6_final.png PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) $(PICTURE) $(TOP_FLOW)/route_picture.tcl \
	  > $(TOP)/logs/6_final_picture.log 2>&1
	@mkdir -p doc/images && cp $(TOP)/reports/6_final.png doc/images/$(TOP_PICTURE_NAME).png
	@echo "picture: doc/images/$(TOP_PICTURE_NAME).png"

top-early: $(TOP)/4_place.odb
	signoff run signoff/isc_top.toml --early $(TOP)/4_place.def

# hold paths of the routed top at FF with its hold cells taken out, by kind of end, in each mode
HOLD_PATHS_DB ?= $(TOP)/6_final.odb
HOLD_PATHS_OUT ?= $(TOP)/reports
HOLD_PATHS_SLACK = 10

.PHONY: top-hold-paths
top-hold-paths:
	@mkdir -p $(HOLD_PATHS_OUT)
	@for mode in func shift; do \
	  HOLD_LIBERTY='$(call ASAP7_LIBS,FF) $(ASAP7)/lib/NLDM/fakeram7_64x28.lib $(TOP_BANK_LIB) $(TOP_LANE_FAST_LIB)' \
	  HOLD_DB=$(HOLD_PATHS_DB) HOLD_SDC=constraints/isc_top.$$mode.sdc HOLD_KIT=$(ASAP7) \
	  HOLD_SLACK_MAX=$(HOLD_PATHS_SLACK) HOLD_JSON=$(HOLD_PATHS_OUT)/hold_paths.$$mode.json \
	  $(PNR) scripts/hold_paths.tcl > $(HOLD_PATHS_OUT)/hold_paths.$$mode.log 2>&1 || \
	  { tail -5 $(HOLD_PATHS_OUT)/hold_paths.$$mode.log; exit 1; }; \
	  grep '^hold cells' $(HOLD_PATHS_OUT)/hold_paths.$$mode.log; \
	  python3 scripts/hold_paths.py $(HOLD_PATHS_OUT)/hold_paths.$$mode.json --name "mode $$mode, FF" \
	    --slack-max $(HOLD_PATHS_SLACK) | tee $(HOLD_PATHS_OUT)/hold_paths.$$mode.txt || exit 1; \
	done
