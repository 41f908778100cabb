include tools/eco.mk

# revision 1.1 of the lane, changed on release 1.0's routed lane
ECO1_LANE = build/isc_lane_eco1
ECO1_LANE_DESIGN = designs/isc_lane_eco1.json
ECO1_LANE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_LANE_DESIGN)"))["files"]))')
ECO1_LANE_VIEWS = $(ECO1_LANE)/isc_lane.lef $(ECO1_LANE)/isc_lane_ss.lib $(ECO1_LANE)/isc_lane_tt.lib $(ECO1_LANE)/isc_lane_ff.lib

# the cones end at registers, clock gates and tables, whose names both netlists share
ECO1_CONE_ENDS = ^(DFF|SDF|ICG|fakeram)
ECO1_LANE_ENV = $(LANE_ROUTED_ENV) RESULTS_DIR=$(ECO1_LANE) REPORTS_DIR=$(ECO1_LANE)/reports

.PHONY: eco1-lane-synth eco1-lane-registers eco1-lane-change eco1-lane-final eco1-lane-gds eco1-lane-views \
  eco1-lane-equivalence

eco1-lane-synth: $(ECO1_LANE)/1_synth.v
eco1-lane-registers: $(ECO1_LANE)/eco1.registers.txt
eco1-lane-change: $(ECO1_LANE)/5_eco1.odb
eco1-lane-final: $(ECO1_LANE)/6_final.odb
eco1-lane-gds: $(ECO1_LANE)/6_final.gds
eco1-lane-views: $(ECO1_LANE_VIEWS)

# synthesis of the revised RTL by the lane's own stage, in a make of its own folder, which takes none of the rules below
ifneq ($(LANE),$(ECO1_LANE))
$(ECO1_LANE)/1_synth.v: $(ECO1)/src.done FORCE
	@$(MAKE) --no-print-directory LANE=$(ECO1_LANE) LANE_RTL='$(ECO1_LANE_RTL)' $@

# registers whose next state differs between the released routed lane and the revised netlist
$(ECO1_LANE)/eco1.registers.stamp: $(ECO1_LANE)/1_synth.v $(LANE)/6_final.v FORCE
	$(call stamp,,$(filter-out FORCE,$^) $(CHANGED_REGISTERS_INPUTS) \
	  $(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB))

$(ECO1_LANE)/eco1.registers.txt: $(ECO1_LANE)/eco1.registers.stamp
	@echo "eco1.registers.txt: changed registers"
	$(call changed_registers,$(ECO1_LANE)/changed,$(LANE)/6_final.v,$(ECO1_LANE)/1_synth.v,$(call ASAP7_LIBS,SS) \
	  $(LANE_MACRO_LIB),isc_lane,$@,scan_out)

# their fan-in cones in the revised netlist, as commands on the routed database
$(ECO1_LANE)/eco1.cones.tcl: $(ECO1_LANE)/eco1.registers.txt $(ECO1_LANE)/1_synth.v flow/lib/cone_copy.py
	python3 flow/lib/cone_copy.py --netlist $(ECO1_LANE)/1_synth.v --registers $< --lef $(ASAP7_CELL_LEFS) \
	  $(LANE_MACRO_LEF) --ends '$(ECO1_CONE_ENDS)' --prefix eco1_ --out $@ --summary $(ECO1_LANE)/reports/eco1.cones.tsv

# the change on release 1.0's final lane: the rest locked, the new cells placed, the touched nets routed again
$(ECO1_LANE)/5_eco1.stamp: $(LANE)/6_final.odb $(ECO1_LANE)/eco1.cones.tcl FORCE
	$(call stamp,$(NUM_CORES) $(ECO1_CONE_ENDS),$(filter-out FORCE,$^) $(LANE_SCRIPTS) $(LANE_FLOW)/eco.tcl flow/lib/eco.tcl \
	  flow/lib/cone_eco.tcl eco/eco1/layout_change.tcl $(PNR_HOLD_REPAIR) $(LANE_FLOW)/settings/route.env $(LANE_FLOW)/settings/eco.env)

$(ECO1_LANE)/5_eco1.odb: $(ECO1_LANE)/5_eco1.stamp
	$(call run_stage,$(call lane_settings,design route eco) && $(ECO1_LANE_ENV) STAGE_INPUT=$(LANE)/6_final.odb \
	  ECO_SCRIPT=eco/eco1/layout_change.tcl ECO_CONES=$(ECO1_LANE)/eco1.cones.tcl ECO_KEEP_MASTERS='$(ECO1_CONE_ENDS)' \
	  HOLD_REPAIR_TCL=$(PNR_HOLD_REPAIR) ECO_NAME=5_eco1 timeout $$DETAILED_ROUTE_TIME_LIMIT $(PNR) $(LANE_FLOW)/eco.tcl,functional change)

$(ECO1_LANE)/6_final.stamp: $(ECO1_LANE)/5_eco1.odb FORCE
	$(call stamp,$(NUM_CORES),$< $(LANE_SCRIPTS) $(LANE_FLOW)/finish.tcl)

$(ECO1_LANE)/6_final.odb: $(ECO1_LANE)/6_final.stamp
	$(call run_stage,$(call lane_settings,design route) && $(ECO1_LANE_ENV) STAGE_INPUT=$(ECO1_LANE)/5_eco1.odb \
	  $(PNR) $(LANE_FLOW)/finish.tcl,fill and final database)

$(ECO1_LANE)/6_final.def $(ECO1_LANE)/6_final.v $(ECO1_LANE)/6_final.spef: $(ECO1_LANE)/6_final.odb

$(eval $(call lane_outputs,$(ECO1_LANE)))

# the changed lane against the revised netlist: no register may differ
eco1-lane-equivalence: $(ECO1_LANE)/6_final.v $(ECO1_LANE)/1_synth.v
	$(call changed_registers,$(ECO1_LANE)/equivalence,$(ECO1_LANE)/6_final.v,$(ECO1_LANE)/1_synth.v, \
	  $(call ASAP7_LIBS,SS) $(LANE_MACRO_LIB),isc_lane,$(ECO1_LANE)/equivalence/differences.txt,scan_out)
	@test ! -s $(ECO1_LANE)/equivalence/differences.txt || \
	  { echo "eco1-lane-equivalence: registers differ:"; cat $(ECO1_LANE)/equivalence/differences.txt; exit 1; }
	@echo "eco1-lane-equivalence: the changed lane equals the revised netlist"

# the cells that the lane's sign-off excuses from its frozen placement are those that the change removed
ECO1_LANE_CONFIG = signoff/isc_lane_eco1.toml

.PHONY: eco1-lane-except
eco1-lane-except: $(ECO1_LANE)/5_eco1.odb
	@python3 -c 'import sys, tomllib; \
	  listed = set(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"]); \
	  removed = set(line.split("\t")[1] for line in open(sys.argv[2]) if line.startswith("removed\t")); \
	  print("eco1-lane-except: %d listed, %d removed" % (len(listed), len(removed))); \
	  [print("  listed, not removed:", name) for name in sorted(listed - removed)]; \
	  [print("  removed, not listed:", name) for name in sorted(removed - listed)]; \
	  sys.exit(listed != removed or not removed)' $(ECO1_LANE_CONFIG) $(ECO1_LANE)/reports/5_eco1.changes.tsv

# the top is release 1.0's database; its GDS takes the changed lane, and its timing views the changed lane's. The
# sign-off of revision 1.1's top compares its layout with release 1.0's
ECO1_TOP = build/isc_top_eco1
$(eval $(call eco_top,$(ECO1_TOP),$(ECO1_LANE),eco1))
endif
