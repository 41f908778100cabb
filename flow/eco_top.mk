# a top whose own layout is carried over unchanged from $(TOP) while a lane changed: $(1) its folder, $(2) the changed
# lane's folder, $(3) the make targets' prefix; its GDS takes the changed lane, and its timing views the lane's views
define eco_top
$(1)/6_final.def: $$(TOP)/6_final.def
	@mkdir -p $$(@D)
	cp $$< $$@

# placement, pins, outline and wires on every layer against the released top
.PHONY: $(3)-top-gds $(3)-top-views $(3)-top-layout
$(3)-top-gds: $(1)/6_final.gds $(1)/6_final.def
$(3)-top-views: $(1)/isc_top.lef $(1)/isc_top_ss.lib $(1)/isc_top_tt.lib $(1)/isc_top_ff.lib

$(3)-top-layout: $(1)/6_final.def
	@if cmp -s $$(TOP)/6_final.def $$<; then echo "$(3)-top-layout: PASS, the top's layout equals $$(TOP)'s"; \
	else echo "$(3)-top-layout: FAIL, the top's layout differs from $$(TOP)'s"; \
	  diff $$(TOP)/6_final.def $$< | head -5; exit 1; fi

$(1)/6_final.gds.stamp: $$(TOP)/6_final.def $(2)/6_final.gds FORCE
	$$(call stamp,,$$(filter-out FORCE,$$^) flow/lib/stream_gds.py $$(TOP_FLOW)/merge_gds.py $$(ASAP7_LAYER_MAP) $$(TOP_LEFS) \
	  $$(ASAP7_CELL_GDS))

$(1)/6_final.gds: $(1)/6_final.gds.stamp
	$$(call run_stage,$$(call stream_gds,$$(TOP)/6_final.def,$$(ASAP7_CELL_LEFS) $$(TOP_BANK_LEF) $$(abspath $$(TOP_LANE_LEF)),\
	  $$(ASAP7_CELL_GDS),$$(TOP_BLACK_BOXES)|$$(LANE_MASTER_NAME))_top.gds && \
	  python3 $$(TOP_FLOW)/merge_gds.py --top $$@_top.gds --block $(2)/6_final.gds --black-boxes '$$(TOP_BLACK_BOXES)' \
	  --out $$@ && rm $$@_top.gds,GDS,6_final_gds)

$(1)/views.stamp: $$(TOP)/6_final.odb $$(TOP_VIEW_SDC) $(2)/isc_lane.lef $(2)/isc_lane_ss.lib $(2)/isc_lane_tt.lib \
  $(2)/isc_lane_ff.lib FORCE
	$$(call stamp,$$(NUM_CORES),$$(filter-out FORCE,$$^) $$(TOP)/6_final.spef $$(TOP_FLOW)/views.tcl $$(TOP_BANK_LIB) tools/tools.mk)

$(1)/isc_top_ss.lib: $(1)/views.stamp
	$$(call run_stage,$$(call eco_top_view_env,$(1)) LIB_FILES='$$(call ASAP7_LIBS,SS) $$(TOP_BANK_LIB) $(2)/isc_lane_ss.lib' \
	  VIEW_NAME=isc_top_ss VIEW_LIB=$$@ $$(PNR) $$(TOP_FLOW)/views.tcl,timing view SS)

$(1)/isc_top_tt.lib: $(1)/views.stamp
	$$(call run_stage,$$(call eco_top_view_env,$(1)) LIB_FILES='$$(call ASAP7_LIBS,TT) $$(TOP_BANK_LIB) $(2)/isc_lane_tt.lib' \
	  VIEW_NAME=isc_top_tt VIEW_LIB=$$@ $$(PNR) $$(TOP_FLOW)/views.tcl,timing view TT)

$(1)/isc_top_ff.lib: $(1)/views.stamp
	$$(call run_stage,$$(call eco_top_view_env,$(1)) LIB_FILES='$$(call ASAP7_LIBS,FF) $$(TOP_BANK_LIB) $(2)/isc_lane_ff.lib' \
	  VIEW_NAME=isc_top_ff VIEW_LIB=$$@ $$(PNR) $$(TOP_FLOW)/views.tcl,timing view FF)

$(1)/isc_top.lef: $(1)/views.stamp
	$$(call run_stage,$$(call eco_top_view_env,$(1)) LIB_FILES='$$(call ASAP7_LIBS,SS) $$(TOP_BANK_LIB) $(2)/isc_lane_ss.lib' \
	  VIEW_LEF=$$@ $$(PNR) $$(TOP_FLOW)/views.tcl,abstract)
endef

eco_top_view_env = $(ASAP7_KIT_ENV) DESIGN_NAME=isc_top STAGE_INPUT=$(TOP)/6_final.odb STAGE_SPEF=$(TOP)/6_final.spef \
  SDC_FILE=$(TOP_VIEW_SDC) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports
