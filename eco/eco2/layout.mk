include tools/eco.mk

# the metal-only change of true black on a routed lane with spares, named by its revision: 1200mhz_eco2 (revision
# 1.4) on release 1.3's lane of the 1.2 GHz grade, low_power_eco2 (revision 1.6) on revision 1.5's lane of the product;
# the base's grade gives the routed database, its settings and constraints
ECO2_REVISION ?= 1200mhz_eco2
ECO2_GRADE = $(patsubst %_eco2,%,$(ECO2_REVISION))
ECO2_LANE ?= build/isc_lane_$(ECO2_REVISION)
ECO2_TOP = build/isc_top_$(ECO2_REVISION)
ECO2_CONFIG = signoff/isc_lane_$(ECO2_REVISION).toml
ECO2_LANE_DESIGN = designs/isc_lane_$(ECO2_REVISION).json
ECO2_LANE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_LANE_DESIGN)"))["files"]))')
ECO2_LANE_VIEWS = $(ECO2_LANE)/isc_lane.lef $(ECO2_LANE)/isc_lane_ss.lib $(ECO2_LANE)/isc_lane_tt.lib $(ECO2_LANE)/isc_lane_ff.lib
ECO2_LANE_ENV = $(LANE_ROUTED_ENV) RESULTS_DIR=$(ECO2_LANE) REPORTS_DIR=$(ECO2_LANE)/reports
ECO2_TOUCHED = $(ECO2_LANE)/eco2.touched.txt
ECO2_WIRING = python3 eco/eco2/wiring.py
ECO2_ROUTE = eco/eco2/route_change.tcl eco/eco2/read_change.tcl

# layers whose masks must stay as they are; new wires keep to the layers below them
ECO2_HELD_LAYERS = V3 M4 V4 M5 V5 M6

# each revision's sources; revision 1.4's moved pins were chosen by reading release 1.3's netlist and stay as that
# list, so that release 1.4 rebuilds as released, while revision 1.6 finds them by query
ECO2_SOURCES_1200mhz_eco2 = $(ECO2)/src.done
ECO2_SOURCES_low_power_eco2 = build/low_power_eco2/src.done
ECO2_MOVES_1200mhz_eco2 = eco/eco2/moves_release13.tcl
ECO2_MOVES = $(ECO2_MOVES_$(ECO2_REVISION))
ECO2_DRC_DRAWS_1200mhz_eco2 = build/drc_eco2
ECO2_DRC_DRAWS = $(or $(ECO2_DRC_DRAWS_$(ECO2_REVISION)),build/drc_$(ECO2_REVISION))
ECO2_SPARE_TABLES_1200mhz_eco2 = build/spare_tables_eco2
ECO2_SPARE_TABLES = $(or $(ECO2_SPARE_TABLES_$(ECO2_REVISION)),build/spare_tables_$(ECO2_REVISION))

ECO2_TARGETS = eco2-lane-synth eco2-lane-change eco2-lane-final eco2-lane-gds eco2-lane-views eco2-lane-equivalence \
  eco2-lane-equivalence-fault eco2-wiring eco2-pin-timing eco2-pin-timing-fault \
  eco2-masks eco2-masks-fault eco2-top-gds eco2-top-views eco2-top-layout eco2-spare-check eco2-picture eco2-drc-windows
.PHONY: $(ECO2_TARGETS)

# the change builds with its base's settings
ifneq ($(GRADE),$(ECO2_GRADE))
$(ECO2_TARGETS):
	@$(MAKE) --no-print-directory GRADE=$(ECO2_GRADE) ECO2_REVISION=$(ECO2_REVISION) $@
else

eco2-lane-synth: $(ECO2_LANE)/1_synth.v
eco2-lane-change: $(ECO2_LANE)/5_eco2.odb
eco2-lane-final: $(ECO2_LANE)/6_final.odb
eco2-lane-gds: $(ECO2_LANE)/6_final.gds
eco2-lane-views: $(ECO2_LANE_VIEWS)

# synthesis of the revised RTL by the lane's own stage, in a make of its own folder, which takes none of the rules below
ifneq ($(LANE),$(ECO2_LANE))
$(ECO2_LANE)/1_synth.v: $(ECO2_SOURCES_$(ECO2_REVISION)) FORCE
	@$(MAKE) --no-print-directory LANE=$(ECO2_LANE) LANE_RTL='$(ECO2_LANE_RTL)' $@

# the spares wired and the pins moved on the base's final lane; every wire stays as it was
$(ECO2_LANE)/eco2_edit.stamp: $(LANE)/6_final.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) flow/lib/cone_eco.tcl eco/eco2/layout_change.tcl $(ECO2_MOVES) \
	  $(LANE_FLOW)/settings/route.env $(LANE_FLOW)/settings/eco.env $(call lane_grade,place))

$(ECO2_LANE)/eco2_edit.def: $(ECO2_LANE)/eco2_edit.stamp
	$(call run_stage,$(call lane_settings,design place route eco) && $(ECO2_LANE_ENV) STAGE_INPUT=$(LANE)/6_final.odb \
	  ECO_NAME=eco2 ECO_TOUCHED=$(ECO2_TOUCHED) $(if $(ECO2_MOVES),ECO_MOVES=$(ECO2_MOVES)) $(PNR) \
	  eco/eco2/layout_change.tcl,functional change)

# the router cuts back the nets that lost pins, with the new nets left unrouted, since the old wiring still lies on
# the moved pins and shuts them in; revision 1.4 routed the new nets in this session too and keeps doing so
ECO2_PRUNE_NEW_1200mhz_eco2 = 1

# revision 1.6's select nets each serve two colors, so a pin keeps its via where the branch above it splits
ECO2_WIRING_FLAGS_low_power_eco2 = --keep-access

# the router cuts back the nets that lost pins; their dead branches then go to the nets that the pins moved to, and
# the touched nets are routed with every other net held, their own wiring on the held layers fixed and the held layers
# blocked
$(ECO2_LANE)/eco2_prune.def: $(ECO2_LANE)/eco2_edit.def $(ECO2_ROUTE)
	@: > $(ECO2_LANE)/eco2_prune.blockages
	@awk -F '\t' '$$1 == "net" && $$3 == "new" {print $$2}' $(ECO2_LANE)/reports/eco2.changes.tsv > $(ECO2_LANE)/eco2_new.txt
	$(call run_stage,$(call lane_settings,design route) && $(ECO2_LANE_ENV) ECO_ROUTE_DEF=$< ECO_TOUCHED=$(ECO2_TOUCHED) \
	  $(if $(ECO2_PRUNE_NEW_$(ECO2_REVISION)),,ECO_UNROUTED=$(ECO2_LANE)/eco2_new.txt) \
	  ECO_BLOCKAGES=$(ECO2_LANE)/eco2_prune.blockages ECO_ROUTING_LAYERS=$$MIN_ROUTING_LAYER-$$MAX_ROUTING_LAYER \
	  ECO_NAME=eco2_prune $(PNR) eco/eco2/route_change.tcl,cut back)

# the touched nets are routed, spliced into the edited DEF and checked; a marker on their wires becomes a blockage
# about it, and the nets are routed again, for up to three rounds
ECO2_MARKED = $(ECO2_LANE)/eco2.marked.txt
ECO2_ROUTED = $(ECO2_TOUCHED)
ECO2_SESSION = $(call lane_settings,design route) && $(ECO2_LANE_ENV) ECO_TOUCHED=$(ECO2_TOUCHED)

$(ECO2_LANE)/5_eco2.def: $(ECO2_LANE)/eco2_prune.def $(ECO2_ROUTE) eco/eco2/wiring.py eco/eco2/mask_compare.py \
  eco/eco2/marker_nets.tcl
	@: > $(ECO2_MARKED).all
	@for round in 1 2 3; do \
	  $(ECO2_WIRING) prepare --tech $(ASAP7_TECH_LEF) --def-in $(ECO2_LANE)/eco2_edit.def --touched $(ECO2_TOUCHED) \
	    --pruned $< --changes $(ECO2_LANE)/reports/eco2.changes.tsv --lefs $(ASAP7_CELL_LEFS) $(LANE_MACRO_LEF) \
	    --def-out $(ECO2_LANE)/eco2_route_in.def --held-layers $(ECO2_HELD_LAYERS) \
	    --blockages $(ECO2_LANE)/eco2_route.blockages $(ECO2_WIRING_FLAGS_$(ECO2_REVISION)) || exit 1; \
	  cat $(ECO2_MARKED).all >> $(ECO2_LANE)/eco2_route.blockages; \
	  echo "eco2_route.def: round $$round, $$(wc -l < $(ECO2_MARKED).all) blockages about markers"; \
	  ( $(ECO2_SESSION) ECO_ROUTE_DEF=$(ECO2_LANE)/eco2_route_in.def ECO_BLOCKAGES=$(ECO2_LANE)/eco2_route.blockages \
	    ECO_ROUTING_LAYERS=$$MIN_ROUTING_LAYER-$$MAX_ROUTING_LAYER ECO_NAME=eco2_route $(PNR) eco/eco2/route_change.tcl ) \
	    > $(ECO2_LANE)/logs/eco2_route_$$round.log 2>&1 || { tail -30 $(ECO2_LANE)/logs/eco2_route_$$round.log; exit 1; }; \
	  $(ECO2_WIRING) splice --tech $(ASAP7_TECH_LEF) --def-in $(ECO2_LANE)/eco2_edit.def \
	    --routed $(ECO2_LANE)/eco2_route.def --touched $(ECO2_TOUCHED) --def-out $@.new || exit 1; \
	  ( $(ECO2_SESSION) ECO_ROUTE_DEF=$@.new ECO_NAME=eco2_marked ECO_MARKED=$(ECO2_MARKED) \
	    $(PNR) eco/eco2/marker_nets.tcl ) > $(ECO2_LANE)/logs/eco2_marked_$$round.log 2>&1 || \
	    { tail -30 $(ECO2_LANE)/logs/eco2_marked_$$round.log; exit 1; }; \
	  if [ ! -s $(ECO2_MARKED) ]; then mv $@.new $@; exit 0; fi; \
	  echo "eco2_route.def: $$(wc -l < $(ECO2_MARKED)) markers on the routed nets"; \
	  cat $(ECO2_MARKED) >> $(ECO2_MARKED).all; \
	done; echo "eco2_route.def: markers are left after three rounds"; exit 1

$(ECO2_LANE)/5_eco2.odb: $(ECO2_LANE)/5_eco2.def eco/eco2/save_change.tcl
	$(call run_stage,$(ECO2_LANE_ENV) ECO_ROUTE_DEF=$< ECO_NAME=5_eco2 $(PNR) eco/eco2/save_change.tcl,database)

$(ECO2_LANE)/6_final.stamp: $(ECO2_LANE)/5_eco2.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/finish.tcl)

$(ECO2_LANE)/6_final.odb: $(ECO2_LANE)/6_final.stamp
	$(call run_stage,$(call lane_settings,design route) && $(ECO2_LANE_ENV) STAGE_INPUT=$(ECO2_LANE)/5_eco2.odb \
	  $(PNR) $(LANE_FLOW)/finish.tcl,fill and final database)

$(ECO2_LANE)/6_final.def $(ECO2_LANE)/6_final.v $(ECO2_LANE)/6_final.spef: $(ECO2_LANE)/6_final.odb

$(eval $(call lane_outputs,$(ECO2_LANE)))

# the changed lane against the revised netlist: no register may differ; the spare flops have no partner
ECO2_SPARE_FLOPS = spare_i[0-9][0-9]_sdfh_

eco2-lane-equivalence: $(ECO2_LANE)/6_final.v $(ECO2_LANE)/1_synth.v
	$(call changed_registers,$(ECO2_LANE)/equivalence,$(ECO2_LANE)/6_final.v,$(ECO2_LANE)/1_synth.v, \
	  $(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB),isc_lane,$(ECO2_LANE)/equivalence/differences.txt,scan_out,$(ECO2_SPARE_FLOPS))
	@test ! -s $(ECO2_LANE)/equivalence/differences.txt || \
	  { echo "eco2-lane-equivalence: registers differ:"; cat $(ECO2_LANE)/equivalence/differences.txt; exit 1; }
	@echo "eco2-lane-equivalence: the changed lane equals the revised netlist"

# the check fails on the base's lane, whose result registers still take the old select
eco2-lane-equivalence-fault: $(LANE)/6_final.v $(ECO2_LANE)/1_synth.v
	$(call changed_registers,$(ECO2_LANE)/equivalence_fault,$(LANE)/6_final.v,$(ECO2_LANE)/1_synth.v, \
	  $(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB),isc_lane,$(ECO2_LANE)/equivalence_fault/differences.txt,scan_out,$(ECO2_SPARE_FLOPS))
	@test -s $(ECO2_LANE)/equivalence_fault/differences.txt || \
	  { echo "eco2-lane-equivalence-fault: the base's lane passed as the revised netlist"; exit 1; }
	@echo "eco2-lane-equivalence-fault: $$(wc -l < $(ECO2_LANE)/equivalence_fault/differences.txt) registers differ on the base's lane"

# opens and dead ends by metal alone on the base and on the changed lane, each listed in its report
eco2-wiring: $(ECO2_LANE)/6_final.odb
	@for layout in $(LANE) $(ECO2_LANE); do \
	  ( $(ASAP7_KIT_ENV) STAGE_INPUT=$$layout/6_final.odb $(PNR) tools/hooks/wiring_check.tcl ) > $(ECO2_LANE)/reports/eco2.wiring.$$(basename $$layout).txt 2>&1 \
	    || { tail -5 $(ECO2_LANE)/reports/eco2.wiring.$$(basename $$layout).txt; exit 1; }; \
	  echo "eco2-wiring: $$layout, $$(grep '^wiring faults:' $(ECO2_LANE)/reports/eco2.wiring.$$(basename $$layout).txt)"; \
	done

# the wiring of every net against the base's: only the touched nets may change, and no held layer
ECO2_MASKS = python3 eco/eco2/mask_compare.py --tech $(ASAP7_TECH_LEF) --before $(LANE)/6_final.def \
  --held $(ECO2_HELD_LAYERS) --allowed $(ECO2_ROUTED)

eco2-masks: $(ECO2_LANE)/6_final.def
	$(ECO2_MASKS) --after $< --report $(ECO2_LANE)/reports/eco2.masks.tsv --nets $(ECO2_LANE)/reports/eco2.nets.txt

# the comparison fails on a copy of the changed lane in which one untouched net's first M2 wire moves by a track
ECO2_FAULT_DEF = $(ECO2_LANE)/faults/6_final_moved_wire.def

eco2-masks-fault: $(ECO2_LANE)/6_final.def
	@mkdir -p $(dir $(ECO2_FAULT_DEF))
	@python3 -c 'import re, sys; \
	  touched = set(open(sys.argv[2]).read().split()); text = open(sys.argv[1]).read(); \
	  start = text.index("\nNETS "); \
	  match = next(m for m in re.finditer(r"\n    - (\S+) [^;]*?NEW M2 \( (\d+) (\d+) \) \( (\d+) \* \)", text[start:]) \
	    if m.group(1) not in touched); \
	  at = start + match.start(3); \
	  open(sys.argv[3], "w").write(text[:at] + str(int(match.group(3)) + 270) + text[match.end(3) + start:]); \
	  print("eco2-masks-fault: moved an M2 wire of", match.group(1))' $< $(ECO2_ROUTED) $(ECO2_FAULT_DEF)
	@! $(ECO2_MASKS) --after $(ECO2_FAULT_DEF) --report $(dir $(ECO2_FAULT_DEF))masks.tsv \
	  > $(dir $(ECO2_FAULT_DEF))masks.txt || { echo "eco2-masks-fault: the comparison passed a moved wire"; exit 1; }
	@grep -q "changed, not allowed" $(dir $(ECO2_FAULT_DEF))masks.txt || \
	  { echo "eco2-masks-fault: the comparison failed, but not on the moved wire"; exit 1; }
	@grep "changed, not allowed" $(dir $(ECO2_FAULT_DEF))masks.txt
	@echo "eco2-masks-fault: the comparison fails on a moved wire"

# the drc check runs its deck on a sample of the die's windows; every window that holds a wire of the change must be
# drawn by a passing run of this layout, so seeds are drawn in this order until the runs so far draw them all
# (revision 1.4 needs seeds 1 and 3)
ECO2_DRC_SEEDS ?= 1 3 2 4 5 6 7 8
ECO2_DRC_WINDOWS = python3 eco/eco2/drc_windows.py --tech $(ASAP7_TECH_LEF) --before $(LANE)/6_final.def \
  --after $(ECO2_LANE)/6_final.def --gds $(ECO2_LANE)/6_final.gds --nets $(ECO2_ROUTED) \
  --table $(ECO2_LANE)/reports/eco2.drc_windows.rst

# a draw is redone when the layout's DEF changes, since its GDS holds the dates of writing; the run empties its folder,
# so the stamp stands beside it
$(ECO2_DRC_DRAWS)/seed_%.stamp: $(ECO2_LANE)/6_final.def $(ECO2_LANE)/6_final.gds FORCE
	$(call stamp,$*,$< $(ECO2_CONFIG))

.PRECIOUS: $(ECO2_DRC_DRAWS)/seed_%.stamp
$(ECO2_DRC_DRAWS)/seed_%/report.json: $(ECO2_DRC_DRAWS)/seed_%.stamp
	$(SIGNOFF) run $(ECO2_CONFIG) --only drc --seed $* -j $(NUM_CORES) --out $(@D)

eco2-drc-windows: $(ECO2_LANE)/6_final.def
	@runs=""; seeds=""; for seed in $(ECO2_DRC_SEEDS); do \
	  $(MAKE) --no-print-directory $(ECO2_DRC_DRAWS)/seed_$$seed/report.json || exit 1; \
	  runs="$$runs --run $(ECO2_DRC_DRAWS)/seed_$$seed"; seeds="$$seeds $$seed"; \
	  if $(ECO2_DRC_WINDOWS) $$runs > $(ECO2_LANE)/reports/eco2.drc_windows.txt 2>&1; then \
	    cat $(ECO2_LANE)/reports/eco2.drc_windows.txt; echo "eco2-drc-windows: every changed window drawn by seeds$$seeds"; \
	    exit 0; fi; \
	done; cat $(ECO2_LANE)/reports/eco2.drc_windows.txt; exit 1

# the changed lane with the touched nets and the spares used in highlight, for the documents
eco2-picture: $(ECO2_LANE)/6_final.def
	@python3 eco/eco2/picture.py --def $< --tech $(ASAP7_TECH_LEF) --lefs $(ASAP7_CELL_LEFS) $(LANE_MACRO_LEF) \
	  --nets $(ECO2_ROUTED) --changes $(ECO2_LANE)/reports/eco2.changes.tsv --width 700 \
	  --out doc/images/isc_lane_$(ECO2_REVISION).png

# the top is the base's database; its GDS takes the changed lane, and its timing views the changed lane's
$(eval $(call eco_top,$(ECO2_TOP),$(ECO2_LANE),eco2))

include eco/eco2/timing.mk

# the spare islands of both levels after the change, with the spares that it used
eco2-spare-check: $(ECO2_LANE)/6_final.def $(ECO2_TOP)/6_final.def
	@$(MAKE) --no-print-directory spare-check SPARE_CHECK_LANE_DEF=$(ECO2_LANE)/6_final.def \
	  SPARE_CHECK_TOP_DEF=$(ECO2_TOP)/6_final.def SPARE_CHECK_FLAGS=--spares-used SPARE_TABLES=$(ECO2_SPARE_TABLES) SPARE_GRADE=$(ECO2_GRADE)
endif
endif
