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
ASAP7_KIT_ENV = PLATFORM_DIR='$(ASAP7)' TECH_LEF='$(ASAP7_TECH_LEF)' SC_LEFS='$(ASAP7_CELL_LEFS)' \
  PLACE_SITE=asap7sc7p5t TAP_CELL_NAME=TAPCELL_ASAP7_75t_R PHYSICAL_CELLS=TAPCELL_ASAP7_75t_R \
  FLOW_LIB=flow/lib NUM_CORES=$(NUM_CORES)

PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(NUM_CORES)

# a stage's stamp holds the checksums of its inputs, and is rewritten only when they change
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(2); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# runs a stage, keeps its log, and shows the end of it on a failure
define run_stage
	@echo "$(notdir $@): $(2)"
	@start=$$(date +%s); \
	{ $(1); } > $(@D)/logs/$(basename $(notdir $@)).log 2>&1 || { tail -30 $(@D)/logs/$(basename $(notdir $@)).log; exit 1; }; \
	echo "$(notdir $@): $$(( $$(date +%s) - start )) s" | tee $(@D)/logs/$(basename $(notdir $@)).time
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# lane partition
LANE ?= build/isc_lane
LANE_FLOW = flow/isc_lane
ifndef LANE_RTL
LANE_RTL := $(if $(wildcard designs/isc_lane.json),$(shell python3 -c \
  'import json; print(" ".join(json.load(open("designs/isc_lane.json"))["files"]))'))
endif
LANE_SDC = constraints/isc_lane.func.sdc
LANE_MACRO_LEF = $(ASAP7)/lef/fakeram7_64x28.lef
LANE_MACRO_LIB = $(ASAP7)/lib/NLDM/fakeram7_64x28.lib
LANE_ENV = $(ASAP7_KIT_ENV) MACRO_LEFS='$(LANE_MACRO_LEF)' LIB_FILES='$(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB)' \
  DONT_USE_CELLS="$(ASAP7_DONT_USE) $$VT_DONT_USE" SDC_FILE=$(LANE_SDC) FLOW_DIR=$(LANE_FLOW) RESULTS_DIR=$(LANE) REPORTS_DIR=$(LANE)/reports
lane_settings = set -a && $(foreach file,$(1),. $(LANE_FLOW)/settings/$(file).env &&) set +a
LANE_SCRIPTS = $(LANE_FLOW)/setup.tcl flow/lib/scan.tcl flow/lib/report.tcl $(LANE_FLOW)/settings/design.env tools/tools.mk $(LANE_SDC)

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-eco lane-picture lane-check lane-early lane-eqcheck ci-lane

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/3_place.odb
lane-cts: $(LANE)/4_cts.odb

$(LANE)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_DERATE) $(NUM_CORES),$(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(LANE_FLOW)/settings/design.env $(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB))

$(LANE)/1_synth.v: $(LANE)/1_synth.stamp
	$(call run_stage,$(call lane_settings,design) && $(LANE_ENV) DONT_USE_CELLS="$(ASAP7_DONT_USE) $$VT_DONT_USE SDF*" \
	  SYNTH_LIB_FILES='$(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB)' VERILOG_FILES='$(LANE_RTL)' \
	  SYNTH_NETLIST=$@ SYNTH_STAGES=$(LANE)/1_synth_stages SYNTH_REPORT_DIR=$(LANE)/reports $(SYNTH) $(SYNTH_SCRIPT),synthesis)

$(LANE)/2_floorplan.stamp: $(LANE)/1_synth.v FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/settings/floorplan.env)

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.stamp
	$(call run_stage,$(call lane_settings,design floorplan) && $(LANE_ENV) STAGE_INPUT=$(LANE)/1_synth.v \
	  $(PNR) $(LANE_FLOW)/floorplan.tcl,floorplan)

$(LANE)/3_place.stamp: $(LANE)/2_floorplan.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/place.tcl $(LANE_FLOW)/settings/place.env)

$(LANE)/3_place.odb: $(LANE)/3_place.stamp
	$(call run_stage,$(call lane_settings,design place) && $(LANE_ENV) STAGE_INPUT=$(LANE)/2_floorplan.odb \
	  $(PNR) $(LANE_FLOW)/place.tcl,placement)

$(LANE)/3_place.def $(LANE)/3_place.v: $(LANE)/3_place.odb

$(LANE)/4_cts.stamp: $(LANE)/3_place.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/clock.tcl $(LANE_FLOW)/settings/clock.env)

$(LANE)/4_cts.odb: $(LANE)/4_cts.stamp
	$(call run_stage,$(call lane_settings,design clock) && $(LANE_ENV) STAGE_INPUT=$(LANE)/3_place.odb \
	  FAST_LIB_FILES='$(call ASAP7_LIBS,FF) $(LANE_MACRO_LIB)' \
	  $(PNR) $(LANE_FLOW)/clock.tcl,clock tree)

# an engineering change on a stage's database, as OpenROAD commands in ECO_SCRIPT
ECO_FROM ?= 4_cts
ECO_SCRIPT ?=

$(LANE)/$(ECO_FROM)_eco.stamp: $(LANE)/$(ECO_FROM).odb FORCE
	@test -n "$(ECO_SCRIPT)" || { echo "name the edit with ECO_SCRIPT"; exit 1; }
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/eco.tcl $(ECO_SCRIPT))

$(LANE)/$(ECO_FROM)_eco.odb: $(LANE)/$(ECO_FROM)_eco.stamp
	$(call run_stage,$(call lane_settings,design) && $(LANE_ENV) STAGE_INPUT=$(LANE)/$(ECO_FROM).odb \
	  FAST_LIB_FILES='$(call ASAP7_LIBS,FF) $(LANE_MACRO_LIB)' CLOCK_TREE_BUILT=$(if $(filter 4_% 5_% 6_%,$(ECO_FROM)),1,0) \
	  ECO_SCRIPT=$(ECO_SCRIPT) ECO_NAME=$(ECO_FROM)_eco $(PNR) $(LANE_FLOW)/eco.tcl,engineering change)

lane-eco: $(LANE)/$(ECO_FROM)_eco.odb

# checks and pictures of the placed lane
LANE_CHECK = openroad -python -exit -no_splash scripts/check_floorplan.py
LANE_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(LANE_MACRO_LEF)

lane-check: $(LANE)/3_place.odb
	@$(LANE_CHECK) $(LANE)/3_place.def $(LANE_FLOW)/settings $(LANE_LEFS) > $(LANE)/reports/3_place.check.txt 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|ORD-0039' $(LANE)/reports/3_place.check.txt; \
	  exit $$status

lane-picture: $(LANE)/3_place.odb
	@$(ASAP7_KIT_ENV) MACRO_LEFS='$(LANE_MACRO_LEF)' PICTURE_DEF=$(LANE)/3_place.def PICTURE_FILE=$(LANE)/reports/3_place.png \
	  $(PICTURE) flow/lib/picture.tcl > $(LANE)/logs/3_place_picture.log 2>&1
	@echo "picture: $(LANE)/reports/3_place.png"

lane-early: $(LANE)/3_place.odb
	signoff run signoff/isc_lane.toml --early $(LANE)/3_place.def

lane-eqcheck: $(LANE)/3_place.odb
	$(call equivalence,$(LANE),$(LANE)/3_place.v,$(LANE_RTL),$(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB),isc_lane,tools/eqcheck_lane.yaml,1_synth_stages,scan_out)

# the continuous-integration leg: placement, then the constraints, the floorplan, the early sign-off and equivalence
ci-lane: $(LANE)/3_place.odb
	@! grep -E '$(SYNTH_LOG_FAULTS)' $(LANE)/logs/1_synth.log || { echo "ci-lane: a constraint matches nothing in synthesis"; exit 1; }
	@! grep -E '$(PNR_LOG_FAULTS)' $(LANE)/logs/2_floorplan.log $(LANE)/logs/3_place.log || \
	  { echo "ci-lane: a constraint matches nothing"; exit 1; }
	@test ! -s $(LANE)/reports/3_place.check_setup.rpt || \
	  { cat $(LANE)/reports/3_place.check_setup.rpt; echo "ci-lane: unconstrained endpoints or ports"; exit 1; }
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) --no-print-directory lane-check lane-eqcheck lane-early
