# proofs that drawn mutants which the bench does not catch change no output that the specification defines
FORMAL_BUILD ?= build/formal
comma := ,
FORMAL_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  rtl/models/fakeram7_64x28.sv rtl/models/fakeram_256x128.sv
FORMAL_OWN := formal/formal_clock_port.sv formal/formal_clock.v tests/clock_gate_model.sv formal/isc_top_formal.sv
FORMAL_DEPTH ?= 110
FORMAL_DEPTH_CLOSE ?= 180
FORMAL_DEPTH_COEFFICIENT ?= 170
FORMAL_RESET ?= 32
FORMAL_TIMEOUT ?= 3600
FORMAL_BOXES_TOP := isc_lane fakeram_256x128 fakeram7_64x28
FORMAL_BOXES_LANE := fakeram_256x128 fakeram7_64x28 isc_decompress isc_stress_lookup isc_update isc_predistort isc_recompress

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
	  grep -q "DONE ($(if $(6),FAIL,PASS)" $(4)/sby.log || { echo "mutant $(1): $(if $(6),no counterexample,not proved) (sby exit $$status), see $(4)/sby.log"; exit 1; }
	@echo "mutant $(1)$(if $(filter 1,$(5)), after a reset closely behind another): $(if $(6),counterexample with a $(3)-edge reset as it must be,no defined output changes)"
endef

.PHONY: formal-mutants formal-top-mutants formal-lane-mutants formal-fault

formal-mutants: formal-top-mutants formal-lane-mutants

formal-top-mutants:
	$(call formal_proof,96,$(FORMAL_BOXES_TOP),$(FORMAL_RESET),$(FORMAL_BUILD)/m96,0)
	$(call formal_proof,96,$(FORMAL_BOXES_TOP),$(FORMAL_RESET),$(FORMAL_BUILD)/m96_close,1)
	$(call formal_proof,102,$(FORMAL_BOXES_TOP),$(FORMAL_RESET),$(FORMAL_BUILD)/m102,0)
	$(call formal_proof,102,$(FORMAL_BOXES_TOP),$(FORMAL_RESET),$(FORMAL_BUILD)/m102_close,1)
	$(call formal_proof,11,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m11,0)
	$(call formal_proof,11,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m11_close,1)

formal-lane-mutants:
	$(call formal_proof,17,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m17,0)
	$(call formal_proof,17,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m17_close,1)
	$(call formal_proof,100,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m100,0)
	$(call formal_proof,95,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/m95,0,,,$(FORMAL_DEPTH_COEFFICIENT))

# proofs on inputs at which the mutant is seen, where only a counterexample passes: mutant 96 with a one-edge
# reset, mutant 17 with the lanes' own reset stage cut free, mutant 100 with the decoder's lane address cut free
# and mutant 95 with the decoder's lane write valid cut free
formal-fault:
	$(call formal_proof,96,$(FORMAL_BOXES_TOP),1,$(FORMAL_BUILD)/fault,0,fail)
	$(call formal_proof,17,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/fault_m17,0,fail,isc_top_formal/dut.u_lane?.reset_n)
	$(call formal_proof,100,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/fault_m100,0,fail,isc_top_formal/dut.u_config_decoder.cfg_addr)
	$(call formal_proof,95,$(FORMAL_BOXES_LANE),$(FORMAL_RESET),$(FORMAL_BUILD)/fault_m95,0,fail,isc_top_formal/dut.u_config_decoder.cfg_valid,$(FORMAL_DEPTH_COEFFICIENT))
