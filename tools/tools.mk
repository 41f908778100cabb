ifndef TOOLS_MK
TOOLS_MK := 1

NUM_CORES ?= 8

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
export SYNTH_EFFORT ?= medium
export SYNTH_LEAK_PRICE ?= 0.04
export SYNTH_DERATE ?= 0.05
SYNTH_LOG_FAULTS = \[SDC-002\]

# placement and routing
PNR = laypnr -exit -no_splash -threads $(NUM_CORES)
PNR_LOG_FAULTS = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# the router's own repair of a routed layout, sourced by the flow's repair stage
PNR_ROUTED_REPAIR = tools/hooks/routed_repair.tcl

# the top's clock trees, the layers kept for its trunk, and hold in its routed changes
PNR_CLOCK_TREES = tools/hooks/clock_trees.tcl
PNR_NET_LAYERS = tools/hooks/net_layers.tcl
PNR_ROUTED_HOLD = tools/hooks/routed_hold.tcl

# hold repair at the top's clock tree and global route
PNR_HOLD_REPAIR = tools/hooks/hold_repair.tcl

# simulation
SIM = poppy

# every bench run in the simulator, one of them from a random start
include tools/sim_bench.mk

# equivalence of a placed netlist with the RTL, scan outputs taken off both: $(1) folder, $(2) netlist, $(3) RTL,
# $(4) liberty files, $(5) top module, $(6) job file, $(7) synthesis stages, $(8) ports taken off
define equivalence
	@mkdir -p $(1)/eqcheck
	@echo "equivalence: $(2) against the RTL"
	@gatesyn ref --top $(5) $(addprefix --lib ,$(4)) $(addprefix --remove-port ,$(8)) \
	  --findings $(1)/eqcheck/findings.txt -o $(1)/eqcheck/ref.v $(3) > $(1)/eqcheck/ref.log 2>&1
	@python3 tools/eqcheck_netlist.py $(2) $(1)/eqcheck/net.v $(8)
	@sed -e "s|@LIBERTY@|[$(subst $(space),$(comma) ,$(strip $(4)))]|" -e "s|@STAGES@|$(7)|" $(6) > $(1)/eqcheck/job.yaml
	@cd $$(realpath $(1)) && eqcheck --config eqcheck/job.yaml > eqcheck/run.log 2>&1; \
	  status=$$?; grep "Verdict" eqcheck/run.log; exit $$status
endef
# the lane's job file for the equivalence check
EQUIVALENCE_LANE_JOB = tools/eqcheck_lane.yaml

comma := ,
space := $(subst ,, )

endif
