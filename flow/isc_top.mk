# top level, with the kit, stamps and stage runner of flow/flow.mk
TOP = build/isc_top
TOP_FLOW = flow/isc_top
TOP_SHARED_RTL = rtl/common/isc_pkg.sv rtl/common/isc_clock_gate.sv
ifndef TOP_RTL
TOP_RTL := $(shell python3 -c 'import json; top = json.load(open("design.json"))["files"]; \
  lane = json.load(open("designs/isc_lane.json"))["files"]; \
  print(" ".join(f for f in top if f not in lane or f in "$(TOP_SHARED_RTL)".split()))')
endif
TOP_SDC = constraints/isc_top.func.sdc
TOP_BANK_LEF = $(ASAP7)/lef/fakeram_256x128.lef
TOP_BANK_LIB = $(ASAP7)/lib/NLDM/fakeram_256x128.lib

# the lane's abstract and timing views, as the lane flow writes them (lane-views), or another folder given
TOP_LANE_VIEWS ?= $(LANE)
TOP_LANE_LEF = $(TOP_LANE_VIEWS)/isc_lane.lef
TOP_LANE_LIB = $(TOP_LANE_VIEWS)/isc_lane_ss.lib

TOP_ENV = $(ASAP7_KIT_ENV) MACRO_LEFS='$(TOP_BANK_LEF) $(TOP_LANE_LEF)' \
  LIB_FILES='$(call ASAP7_LIBS,SS) $(TOP_BANK_LIB) $(TOP_LANE_LIB)' DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
  SDC_FILE=$(TOP_SDC) FLOW_DIR=$(TOP_FLOW) RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports
top_settings = set -a && $(foreach file,$(1),. $(TOP_FLOW)/settings/$(file).env &&) set +a
TOP_SCRIPTS = $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/layout.tcl flow/lib/scan.tcl flow/lib/report.tcl \
  $(TOP_FLOW)/settings/design.env tools/tools.mk $(TOP_SDC) $(TOP_LANE_LEF) $(TOP_LANE_LIB)

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-picture top-early

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

# synthesis with the lane as a black box, timed by its view
$(TOP)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(NUM_CORES),$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(TOP_FLOW)/settings/design.env $(call ASAP7_LIBS,SS) $(TOP_BANK_LIB) $(TOP_LANE_LIB) $(TOP_LANE_LEF))

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	$(call run_stage,$(call top_settings,design) && $(TOP_ENV) DONT_USE_CELLS='$(ASAP7_DONT_USE) SDF*' \
	  SYNTH_LIB_FILES='$(call ASAP7_LIBS,SS) $(TOP_BANK_LIB) $(TOP_LANE_LIB)' VERILOG_FILES='$(TOP_RTL)' \
	  SYNTH_NETLIST=$@ SYNTH_STAGES=$(TOP)/1_synth_stages SYNTH_REPORT_DIR=$(TOP)/reports $(SYNTH) $(SYNTH_SCRIPT),synthesis)

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP_SCRIPTS) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/settings/floorplan.env)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	$(call run_stage,$(call top_settings,design floorplan) && $(TOP_ENV) STAGE_INPUT=$(TOP)/1_synth.v \
	  $(PNR) $(TOP_FLOW)/floorplan.tcl,floorplan)

$(TOP)/3_pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP_SCRIPTS) $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/settings/floorplan.env \
	  $(TOP_FLOW)/settings/pdn.env)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.stamp
	$(call run_stage,$(call top_settings,design floorplan pdn) && $(TOP_ENV) STAGE_INPUT=$(TOP)/2_floorplan.odb \
	  $(PNR) $(TOP_FLOW)/pdn.tcl,power grid)

$(TOP)/4_place.stamp: $(TOP)/3_pdn.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(TOP_SCRIPTS) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/settings/place.env \
	  $(TOP_FLOW)/settings/pdn.env)

$(TOP)/4_place.odb: $(TOP)/4_place.stamp
	$(call run_stage,$(call top_settings,design floorplan pdn place) && $(TOP_ENV) STAGE_INPUT=$(TOP)/3_pdn.odb \
	  $(PNR) $(TOP_FLOW)/place.tcl,placement)

$(TOP)/4_place.def $(TOP)/4_place.v: $(TOP)/4_place.odb

# checks and pictures of the placed top
TOP_CHECK = openroad -python -exit -no_splash scripts/check_top_floorplan.py
TOP_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_BANK_LEF) $(TOP_LANE_LEF)

top-check: $(TOP)/4_place.odb
	@$(TOP_CHECK) $(TOP)/4_place.def $(TOP_FLOW)/settings $(TOP_LEFS) > $(TOP)/reports/4_place.check.txt 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|ORD-0039' $(TOP)/reports/4_place.check.txt; \
	  exit $$status

top-picture: $(TOP)/4_place.odb
	$(ASAP7_KIT_ENV) MACRO_LEFS='$(TOP_BANK_LEF) $(TOP_LANE_LEF)' PICTURE_DEF=$(TOP)/4_place.def \
	  PICTURE_FILE=$(TOP)/reports/4_place.png PICTURE_RESOLUTION=0.1 \
	  $(PICTURE) $(TOP_FLOW)/picture.tcl > $(TOP)/logs/4_place_picture.log 2>&1
	@echo "picture: $(TOP)/reports/4_place.png"

top-early: $(TOP)/4_place.odb
	signoff run signoff/isc_top.toml --early $(TOP)/4_place.def
