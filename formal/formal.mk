# proofs that drawn mutants which the bench does not catch change no output that the specification defines
FORMAL_SUFFIX = $(if $(CHECK_REVISION),_$(CHECK_REVISION))
FORMAL_BUILD ?= build/formal$(FORMAL_SUFFIX)
FORMAL_DESIGN ?= $(or $(CHECK_DESIGN),design.json)
comma := ,
FORMAL_RTL := $(shell [ -f $(FORMAL_DESIGN) ] && \
  python3 -c "import json; print(' '.join(json.load(open('$(FORMAL_DESIGN)'))['files']))") \
  rtl/models/fakeram7_64x28.sv rtl/models/fakeram_256x128.sv
FORMAL_OWN := formal/formal_clock_port.sv formal/formal_clock.v tests/clock_gate_model.sv formal/isc_top_formal.sv
FORMAL_DEPTH ?= 110
FORMAL_DEPTH_CLOSE ?= 180
FORMAL_DEPTH_COEFFICIENT ?= 170
FORMAL_RESET ?= 32
FORMAL_TIMEOUT ?= 3600
FORMAL_BOXES_TOP := isc_lane fakeram_256x128 fakeram7_64x28
FORMAL_BOXES_LANE := fakeram_256x128 fakeram7_64x28 isc_decompress isc_stress_lookup isc_update isc_predistort isc_recompress

# proofs of each level's survivors and the fault proofs that go with them; the survivors come from each revision's
# draw of mutants, so another revision runs no proof until its own lists are given; revision 1.1's draw leaves
# release 1.0's survivors, at the same lines with the same changes
# the 1.2 GHz grade is revision 1.1's RTL at a shorter period, so it takes revision 1.1's lists; the draws of
# revisions 1.4, 1.5 and 1.6 leave the same survivors, and revision 1.7 leaves them with survivors 103 and 109 of its top
# draw, which have no proof (record "Port faults mended, revision 1.7")
ifeq ($(filter-out eco1 1200mhz 1200mhz_eco2 low_power low_power_eco2 low_power_eco3,$(CHECK_REVISION)),)
FORMAL_MUTANTS_TOP ?= m96 m96_close m102 m102_close m11 m11_close
FORMAL_MUTANTS_LANE ?= m17 m17_close m100 m95
FORMAL_FAULTS ?= fault fault_m17 fault_m100 fault_m95
endif

# $(1) mutant, $(2) black boxes, $(3) minimum reset, $(4) folder, $(5) 1 for a reset closely behind another,
# $(6) not empty where the proof must fail, $(7) nets cut to free values, $(8) depth other than the default
define formal_proof
	@rm -rf $(4) && mkdir -p $(4)
	@python3 formal/strip_assertions.py $(4)/sources $(FORMAL_RTL)
	@cp $(FORMAL_OWN) $(4)/sources/
	@sed -e "s|@DEPTH@|$(or $(8),$(if $(filter 1,$(5)),$(FORMAL_DEPTH_CLOSE),$(FORMAL_DEPTH)))|" -e "s|@MUTANT@|$(1)|" -e "s|@RESET@|$(3)|" -e "s|@BACK@|$(5)|" -e "s|@HIGH@|$(if $(filter 1,$(5)),10,3)|" \
	  -e "s|@SOURCES@|formal_clock_port.sv $(notdir $(FORMAL_RTL)) clock_gate_model.sv isc_top_formal.sv|" \
	  -e "s|@BLACKBOXES@|$(addprefix --blackboxed-module ,$(2))|" -e "s|@CUT@|$(if $(7),cutpoint $(7))|" \
	  -e "s|@FILES@|$$(ls -d $$(realpath $(4)/sources)/* | tr '\n' ' ' | sed 's/ /\\n/g')|" formal/mutant.sby > $(4)/mutant.sby
	@timeout $(FORMAL_TIMEOUT) sby -f -d $(4)/run $(4)/mutant.sby > $(4)/sby.log 2>&1; \
	  status=$$?; grep -E "summary|DONE" $(4)/sby.log | tail -3; \
	  grep -q "DONE ($(if $(6),FAIL,PASS)" $(4)/sby.log || { echo "mutant $(1): $(if $(6),no counterexample,not proved) (sby exit $$status), see $(4)/sby.log"; exit 1; }; \
	  echo "mutant $(1)$(if $(filter 1,$(5)), after a reset closely behind another): $(if $(6),counterexample with a $(3)-edge reset as it must be,no defined output changes)"
endef

FORMAL_PROOFS = m96 m96_close m102 m102_close m11 m11_close m17 m17_close m100 m95 fault fault_m17 fault_m100 fault_m95
.PHONY: own-proofs formal-mutants formal-top-mutants formal-lane-mutants formal-fault $(addprefix formal-proof-,$(FORMAL_PROOFS))

# each proof is a target of its own, one solver thread each, so that make -j runs them side by side; a list that
# was never given fails, and one given empty runs nothing
formal_list = $(if $(filter undefined,$(origin $(1))),@echo "$(2): FAIL$(comma) $(1) is not set for revision $(CHECK_REVISION)"; exit 1,\
  $(if $(strip $($(1))),@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(addprefix formal-proof-,$($(1))),\
  @echo "$(2): no proofs listed"))

# the proofs themselves as goals, the lane's first since they hold the longest, or the list's own target where a
# list was never given
formal_goals = $(if $(filter undefined,$(origin $(2))),$(1),$(addprefix formal-proof-,$($(2))))
FORMAL_GOALS = $(call formal_goals,formal-lane-mutants,FORMAL_MUTANTS_LANE) \
  $(call formal_goals,formal-top-mutants,FORMAL_MUTANTS_TOP) $(call formal_goals,formal-fault,FORMAL_FAULTS)

# a proof keeps its solver and the engine's own process busy, about 1.2 cores between them
FORMAL_JOBS ?= 10

own-proofs:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(FORMAL_JOBS) -k --output-sync=target $(FORMAL_GOALS)

formal-mutants: formal-top-mutants formal-lane-mutants

formal-top-mutants:
	$(call formal_list,FORMAL_MUTANTS_TOP,formal-top-mutants)

formal-lane-mutants:
	$(call formal_list,FORMAL_MUTANTS_LANE,formal-lane-mutants)

formal-fault:
	$(call formal_list,FORMAL_FAULTS,formal-fault)

# the design description lists the sources, so a missing one stops every proof
$(addprefix formal-proof-,$(FORMAL_PROOFS)): $(FORMAL_DESIGN)

formal-proof-m96:
	$(call formal_proof,96,$(FORMAL_BOXES_TOP),$(FORMAL_RESET),$(FORMAL_BUILD)/m96,0)

formal-proof-m96_close:
	$(call formal_proof,96,$(FORMAL_BOXES_TOP),$(FORMAL_RESET),$(FORMAL_BUILD)/m96_close,1)

formal-proof-m102:
	$(call formal_proof,102,$(FORMAL_BOXES_TOP),$(FORMAL_RESET),$(FORMAL_BUILD)/m102,0)

formal-proof-m102_close:
	$(call formal_proof,102,$(FORMAL_BOXES_TOP),$(FORMAL_RESET),$(FORMAL_BUILD)/m102_close,1)

formal-proof-m11:
	$(call formal_proof,11,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m11,0)

formal-proof-m11_close:
	$(call formal_proof,11,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m11_close,1)

formal-proof-m17:
	$(call formal_proof,17,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m17,0)

formal-proof-m17_close:
	$(call formal_proof,17,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m17_close,1)

formal-proof-m100:
	$(call formal_proof,100,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m100,0)

formal-proof-m95:
	$(call formal_proof,95,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m95,0,,,$(FORMAL_DEPTH_COEFFICIENT))

# proofs on inputs at which the mutant is seen, where only a counterexample passes: mutant 96 with a one-edge
# reset, mutant 17 with the lanes' own reset stage cut free, mutant 100 with the decoder's lane address cut free
# and mutant 95 with the decoder's lane write valid cut free
formal-proof-fault:
	$(call formal_proof,96,$(FORMAL_BOXES_TOP),1,$(FORMAL_BUILD)/fault,0,fail)

formal-proof-fault_m17:
	$(call formal_proof,17,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/fault_m17,0,fail,isc_top_formal/dut.u_lane?.reset_n)

formal-proof-fault_m100:
	$(call formal_proof,100,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/fault_m100,0,fail,isc_top_formal/dut.u_config_decoder.cfg_addr)

formal-proof-fault_m95:
	$(call formal_proof,95,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/fault_m95,0,fail,isc_top_formal/dut.u_config_decoder.cfg_valid,$(FORMAL_DEPTH_COEFFICIENT))
