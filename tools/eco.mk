include tools/tools.mk

# the registers whose next state differs between two netlists, register by register with scan held off: $(1) folder,
# $(2) golden netlist, $(3) candidate netlist, $(4) liberty files, $(5) top module, $(6) list written, $(7) ports
# taken off both, $(8) patterns of cells taken off both (such as spare cells, which have no partner)
define changed_registers
	@rm -rf $(1) && mkdir -p $(1)/in
	@python3 tools/eqcheck_netlist.py $(2) $(1)/in/golden.v $(7) $(addprefix --drop ,$(8))
	@python3 tools/eqcheck_netlist.py $(3) $(1)/in/candidate.v $(7) $(addprefix --drop ,$(8))
	@sed -e "s|@LIBERTY@|[$(subst $(space),$(comma) ,$(strip $(4)))]|" -e "s|@GOLDEN@|in/golden.v|" \
	  -e "s|@CANDIDATE@|in/candidate.v|" -e "s|@TOP@|$(5)|" -e "s|@REPORT@|report.json|" -e "s|@LOG@|eqcheck.log|" \
	  tools/eqcheck_changed.yaml > $(1)/job.yaml
	@cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep "Verdict" run.log; \
	  [ $$status -le 1 ] || { tail -5 run.log; exit 1; }
	@python3 tools/eqcheck_differences.py $(1)/report.json $(6)
endef

# the files behind changed_registers, for the stamps of the stages that call it
CHANGED_REGISTERS_INPUTS = tools/eco.mk tools/eqcheck_changed.yaml tools/eqcheck_differences.py tools/eqcheck_netlist.py
