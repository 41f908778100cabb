ifndef TOOLS_MK
include tools/tools.mk
endif

# release 1.0 with an empty revision, revision 1.1 with eco1, its 1.2 GHz grade with 1200mhz and the grade's
# revision 1.4 with 1200mhz_eco2; the revision picks the data that the checks read
CHECK_REVISION ?=
CHECK_SUFFIX = $(if $(CHECK_REVISION),_$(CHECK_REVISION))

CHECKS ?= build/checks$(CHECK_SUFFIX)
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_KIT ?= $(FLOW_HOME)/platforms/asap7

# the specification's limits
CHECK_INSERTION_MAX_PS = 595
CHECK_SKEW_MAX_PS = 100
CHECK_LANE_SKEW_MAX_PS = 40
CHECK_TOP_SKEW_MAX_PS = 40
CHECK_LANE_OFFSET_MAX_PS = 20
CHECK_BANK_STAGES = 7
CHECK_SLVT_MAX_PCT = 25
CHECK_TOP_CHAINS = 8
CHECK_LANE_CHAINS = 2

# the design
CHECK_TOP_MODULE = isc_top
CHECK_LANE_MODULE = isc_lane
CHECK_LANES = 4
CHECK_LANE_PREFIX = u_lane
CHECK_BANK_MODULE = fakeram_256x128
CHECK_BANK_ADDRESS = addr_in
CHECK_BANKS = 8
CHECK_LANE_WORD_REGISTER = u_decompress.word
CHECK_CLOCK_PORT = clk
CHECK_PORT_GROUPS = u_pixel_input.head_data* u_pixel_input.skid_data* u_fabric_port.fill_in_*
CHECK_DESIGN ?= $(if $(CHECK_REVISION),designs/isc_top_$(CHECK_REVISION).json,design.json)
# a speed grade and its revisions time against the grade's functional constraints, and revision 1.1 against
# release 1.0's
CHECK_GRADES = 1200mhz
CHECK_GRADE = $(filter $(CHECK_GRADES),$(firstword $(subst _, ,$(CHECK_REVISION))))
CHECK_SDC_func = constraints/isc_top$(if $(CHECK_GRADE),_$(CHECK_GRADE)).func.sdc
CHECK_SDC_shift = constraints/isc_top.shift.sdc
CHECK_MODES = func shift
CHECK_CORNERS = SS FF

# final netlists and parasitics, as the sign-off command exports them
CHECK_TOP_SIGNOFF ?= build/signoff/isc_top$(CHECK_SUFFIX)
CHECK_LANE_SIGNOFF ?= build/signoff/isc_lane$(CHECK_SUFFIX)
CHECK_TOP_FINAL ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_LANE_FINAL ?= $(CHECK_LANE_SIGNOFF)/layout/final.v
CHECK_TOP_SPEF_SS ?= $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef
CHECK_TOP_SPEF_FF ?= $(CHECK_TOP_SIGNOFF)/parasitics/FF.spef
CHECK_LANE_SPEF_SS ?= $(CHECK_LANE_SIGNOFF)/parasitics/SS.spef
CHECK_LANE_SPEF_FF ?= $(CHECK_LANE_SIGNOFF)/parasitics/FF.spef

# netlists or DEFs for the threshold mix
CHECK_VT_TOP ?= $(CHECK_TOP_FINAL)
CHECK_VT_LANE ?= $(CHECK_LANE_FINAL)

# views and models
check_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(CHECK_KIT)/lib/NLDM/fakeram7_64x28.lib $(CHECK_KIT)/lib/NLDM/fakeram_256x128.lib
CHECK_CELL_MODELS = $(wildcard $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_*.v)
CHECK_MEMORY_MODELS = rtl/models/fakeram7_64x28.sv rtl/models/fakeram_256x128.sv
CHECK_GATE_MODEL = tests/clock_gate_model.sv

# simulator command lines; the scripts fill in the file list and the bench
CHECK_SIM_RTL = $(SIM) sim --threads $(CHECK_THREADS) -f {files} --top {top}
CHECK_SIM_NETLIST = $(SIM) sim --threads $(CHECK_THREADS) -nospecify -f {files} --top {top}

# one timing session of the final netlists: $(1) script, $(2) mode, $(3) corner, $(4) report stem
check_session = CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(CHECK_SDC_$(2)) CHECK_LIBERTY='$(call check_libs,$(3))' \
  CHECK_PORT_GROUPS='$(CHECK_PORT_GROUPS)' \
  CHECK_TOP_NETLIST=$(CHECK_TOP_FINAL) CHECK_LANE_NETLIST=$(CHECK_LANE_FINAL) \
  CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(3)) CHECK_LANE_SPEF=$(CHECK_LANE_SPEF_$(3)) \
  CHECK_TOP_MODULE=$(CHECK_TOP_MODULE) CHECK_LANE_MODULE=$(CHECK_LANE_MODULE) CHECK_LANES=$(CHECK_LANES) \
  CHECK_CLOCK_PORT=$(CHECK_CLOCK_PORT) CHECK_INSERTION_MAX_PS=$(CHECK_INSERTION_MAX_PS) \
  CHECK_SKEW_MAX_PS=$(CHECK_SKEW_MAX_PS) CHECK_LANE_SKEW_MAX_PS=$(CHECK_LANE_SKEW_MAX_PS) \
  CHECK_TOP_SKEW_MAX_PS=$(CHECK_TOP_SKEW_MAX_PS) CHECK_LANE_OFFSET_MAX_PS=$(CHECK_LANE_OFFSET_MAX_PS) \
  CHECK_BANK_MODULE=$(CHECK_BANK_MODULE) CHECK_BANK_ADDRESS=$(CHECK_BANK_ADDRESS) CHECK_BANKS=$(CHECK_BANKS) \
  CHECK_BANK_STAGES=$(CHECK_BANK_STAGES) CHECK_TABLE=$(4).tsv CHECK_REPORT=$(4).rpt CHECK_DETAILS=$(4).details \
  timeout $(CHECK_TIMEOUT) $(PNR) $(1) > $(4).log 2>&1; echo $$? > $(4).exit

# a session passes only on its own last line, which a crash or a time-out never writes
check_verdict = if [ -s $(1).rpt ]; then grep -Evx '$(2): (PASS|FAIL)' $(1).rpt; else tail -5 $(1).log; fi; \
  if grep -qx '$(2): PASS' $(1).rpt 2>/dev/null; then echo '$(2): PASS'; \
  elif [ "$$(cat $(1).exit)" = 124 ]; then echo '$(2): FAIL, timed out after $(CHECK_TIMEOUT) s'; status=1; \
  else echo '$(2): FAIL, see $(1).log'; status=1; fi

check_total = echo "$(1): $$( [ $$status = 0 ] && echo PASS || echo FAIL )"; exit $$status

vt_mix = python3 scripts/vt_mix.py --top $(1) --lane $(2) --top-module $(CHECK_TOP_MODULE) \
  --lane-module $(CHECK_LANE_MODULE) --lanes $(CHECK_LANES) --limit $(CHECK_SLVT_MAX_PCT)

# $(1) name, $(2) folder, then the RTL's design description or netlists
reset_rtl = scripts/reset_xcheck --name '$(1)' --run '$(CHECK_SIM_RTL)' --out $(2) --bench tests/reset_xcheck_tb.sv \
  --timeout $(CHECK_TIMEOUT) --design $(3) $(addprefix --model ,$(CHECK_MEMORY_MODELS) $(CHECK_GATE_MODEL))
reset_netlist = scripts/reset_xcheck --name '$(1)' --run '$(CHECK_SIM_NETLIST)' --out $(2) \
  --bench tests/reset_xcheck_tb.sv --timeout $(CHECK_TIMEOUT) $(addprefix --netlist ,$(3)) \
  $(addprefix --model ,$(CHECK_CELL_MODELS) $(CHECK_MEMORY_MODELS))

# $(1) name, $(2) folder, $(3) netlists, $(4) top module, $(5) chains, $(6) instances whose chains open the top's
scan_shift = scripts/scan_shift --name '$(1)' --run '$(CHECK_SIM_NETLIST)' --out $(2) --bench tests/scan_shift_tb.sv \
  --timeout $(CHECK_TIMEOUT) $(addprefix --netlist ,$(3)) --top $(4) --chains $(5) \
  $(if $(strip $(6)),--lane-prefix $(strip $(6)) --lane-chains $(CHECK_LANE_CHAINS)) \
  $(addprefix --model ,$(CHECK_CELL_MODELS) $(CHECK_MEMORY_MODELS))

# $(1) name, $(2) folder, $(3) the top's netlist, then the lane's; from revision 1.7 on the fill writes zero words
# for a zero-state frame, so the first frame is run and left unjudged
CHECK_ZERO_FILL_REVISIONS = low_power_eco3
bank_latency = scripts/bank_latency --name '$(1)' --run '$(CHECK_SIM_NETLIST)' --run-label check-bank-latency --out $(2) \
  --bench tests/bank_latency_tb.sv --timeout $(CHECK_TIMEOUT) $(addprefix --netlist ,$(3)) --top $(CHECK_TOP_MODULE) \
  --lane-module $(CHECK_LANE_MODULE) --lane-prefix $(CHECK_LANE_PREFIX) --lanes $(CHECK_LANES) \
  --bank-module $(CHECK_BANK_MODULE) --banks $(CHECK_BANKS) --word-register $(CHECK_LANE_WORD_REGISTER) \
  --latency $(CHECK_BANK_STAGES) $(if $(filter $(CHECK_ZERO_FILL_REVISIONS),$(CHECK_REVISION)),--zero-frame) \
  $(addprefix --model ,$(CHECK_CELL_MODELS) $(CHECK_MEMORY_MODELS))

CHECK_TARGETS = check-flat-timing check-clock-tree check-bank-paths check-vt-mix check-reset-rtl check-reset-netlist \
  check-scan-lane check-scan-top check-bank-latency check-faults

# one target a timing session, so that make -j runs them side by side
FLAT_TIMING_SESSIONS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-flat-timing-$(mode)-$(corner)))
CLOCK_TREE_SESSIONS = $(addprefix check-clock-tree-,$(CHECK_CORNERS))
BANK_PATH_SESSIONS = $(addprefix check-bank-paths-,$(CHECK_CORNERS))
CHECK_SESSIONS = $(FLAT_TIMING_SESSIONS) $(CLOCK_TREE_SESSIONS) $(BANK_PATH_SESSIONS)

.PHONY: checks own-checks $(CHECK_TARGETS) $(CHECK_SESSIONS)
$(CHECK_TARGETS) $(CHECK_SESSIONS): NUM_CORES = $(CHECK_THREADS)

# a session target succeeds whatever the session did, and leaves the verdict to its check; the old report goes
# first, because a session that stops early would leave it to be read again
session_run = rm -f $(4).rpt $(4).tsv $(4).details $(4).exit; $(call check_session,$(1),$(2),$(3),$(4))
session_mode = $(word 1,$(subst -, ,$(1)))
session_corner = $(lastword $(subst -, ,$(1)))

$(FLAT_TIMING_SESSIONS): check-flat-timing-%:
	@mkdir -p $(CHECKS)/flat_timing
	@$(call session_run,scripts/flat_timing.tcl,$(call session_mode,$*),$(call session_corner,$*),$(CHECKS)/flat_timing/$(subst -,_,$*))

$(CLOCK_TREE_SESSIONS): check-clock-tree-%:
	@mkdir -p $(CHECKS)/clock_tree
	@$(call session_run,scripts/clock_tree.tcl,func,$*,$(CHECKS)/clock_tree/$*)

$(BANK_PATH_SESSIONS): check-bank-paths-%:
	@mkdir -p $(CHECKS)/bank_paths
	@$(call session_run,scripts/bank_paths.tcl,func,$*,$(CHECKS)/bank_paths/$*)

check-flat-timing: $(FLAT_TIMING_SESSIONS)
	@status=0; $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  $(call check_verdict,$(CHECKS)/flat_timing/$(mode)_$(corner),flat timing $(mode) $(corner));)) \
	$(call check_total,flat timing)

check-clock-tree: $(CLOCK_TREE_SESSIONS)
	@status=0; $(foreach corner,$(CHECK_CORNERS),\
	  $(call check_verdict,$(CHECKS)/clock_tree/$(corner),clock tree $(corner));) \
	$(call check_total,clock tree)

check-bank-paths: $(BANK_PATH_SESSIONS)
	@status=0; $(foreach corner,$(CHECK_CORNERS),\
	  $(call check_verdict,$(CHECKS)/bank_paths/$(corner),bank paths $(corner));) \
	tclsh scripts/bank_paths.tcl table $(CHECKS)/bank_paths/table.rst \
	  $(foreach corner,$(CHECK_CORNERS),$(CHECKS)/bank_paths/$(corner).tsv) || status=1; \
	$(call check_total,bank paths)

check-vt-mix:
	@$(call vt_mix,$(CHECK_VT_TOP),$(CHECK_VT_LANE))

check-reset-rtl:
	@$(call reset_rtl,reset xcheck rtl,$(CHECKS)/reset_rtl,$(CHECK_DESIGN))

check-reset-netlist:
	@$(call reset_netlist,reset xcheck netlist,$(CHECKS)/reset_netlist,$(CHECK_TOP_FINAL) $(CHECK_LANE_FINAL))

check-scan-lane:
	@$(call scan_shift,scan shift lane,$(CHECKS)/scan_lane,$(CHECK_LANE_FINAL),$(CHECK_LANE_MODULE),$(CHECK_LANE_CHAINS))

check-scan-top:
	@$(call scan_shift,scan shift top,$(CHECKS)/scan_top,$(CHECK_TOP_FINAL) $(CHECK_LANE_FINAL),$(CHECK_TOP_MODULE), \
	  $(CHECK_TOP_CHAINS),$(CHECK_LANE_PREFIX))

check-bank-latency:
	@$(call bank_latency,bank latency,$(CHECKS)/bank_latency,$(CHECK_TOP_FINAL) $(CHECK_LANE_FINAL))

# each deliberate fault must fail its check with the given message
FAULTS = $(CHECKS)/faults
check_again = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory
fault_run = mkdir -p $(FAULTS)/$(1); { $(3); } > $(FAULTS)/$(1)/run.log 2>&1; result=$$?; \
  if [ $$result -ne 0 ] && grep -Eq '$(2)' $(FAULTS)/$(1)/run.log; then \
    echo "fault $(1): caught"; grep -E '$(2)' $(FAULTS)/$(1)/run.log | head -3 | cut -c1-200; \
  else echo "fault $(1): NOT caught, see $(FAULTS)/$(1)/run.log"; status=1; fi;

FAULT_RUNS = flat_timing clock_tree bank_paths vt_mix reset reset_netlist scan_enable scan_cut bank_latency
FAULT_TARGETS = $(addprefix check-fault-,$(FAULT_RUNS))
.PHONY: $(FAULT_TARGETS)
$(FAULT_TARGETS): NUM_CORES = $(CHECK_THREADS)

check-fault-flat_timing:
	@status=0; $(call fault_run,flat_timing,^FAIL: setup fails at [0-9]+ endpoints in mode func, \
	  python3 tests/faults/flat_timing_fast_clock.py $(CHECK_SDC_func) $(FAULTS)/flat_timing/fast.sdc && \
	  $(check_again) check-flat-timing CHECKS=$(FAULTS)/flat_timing CHECK_MODES=func \
	    CHECK_SDC_func=$(FAULTS)/flat_timing/fast.sdc) exit $$status

check-fault-clock_tree:
	@status=0; $(call fault_run,clock_tree,^FAIL: mean of u_lane2 against the top, \
	  python3 tests/faults/clock_tree_late_lane.py $(CHECK_TOP_FINAL) $(FAULTS)/clock_tree/top.v u_lane2 8 && \
	  $(check_again) check-clock-tree CHECKS=$(FAULTS)/clock_tree CHECK_TOP_FINAL=$(FAULTS)/clock_tree/top.v) exit $$status

check-fault-bank_paths:
	@status=0; $(call fault_run,bank_paths,^FAIL: [0-9]+ pairs take other than $(CHECK_BANK_STAGES) register stages, \
	  python3 tests/faults/bank_paths_short_return.py $(CHECK_TOP_FINAL) $(FAULTS)/bank_paths/top.v \
	    'u_crossbar.g_lane[2].return_q[' && \
	  $(check_again) check-bank-paths CHECKS=$(FAULTS)/bank_paths CHECK_TOP_FINAL=$(FAULTS)/bank_paths/top.v) exit $$status

check-fault-vt_mix:
	@status=0; $(call fault_run,vt_mix,^FAIL: $(CHECK_LANE_MODULE) .*over the limit, \
	  python3 tests/faults/vt_mix_fast_lane.py $(CHECK_VT_LANE) $(FAULTS)/vt_mix/lane.v && \
	  $(check_again) check-vt-mix CHECK_VT_LANE=$(FAULTS)/vt_mix/lane.v) exit $$status

check-fault-reset:
	@status=0; $(call fault_run,reset,reset_xcheck: pix_out_valid is X or Z at [1-9], \
	  python3 tests/faults/reset_unreset_valid.py $(CHECK_DESIGN) $(FAULTS)/reset && \
	  $(check_again) check-reset-rtl CHECKS=$(FAULTS)/reset CHECK_DESIGN=$(FAULTS)/reset/design.json) exit $$status

check-fault-reset_netlist:
	@status=0; $(call fault_run,reset_netlist,reset_xcheck: pix_out_valid is X or Z at [1-9], \
	  python3 tests/faults/reset_hold_output.py $(CHECK_TOP_FINAL) $(FAULTS)/reset_netlist/top.v pix_out_valid && \
	  $(check_again) check-reset-netlist CHECKS=$(FAULTS)/reset_netlist CHECK_TOP_FINAL=$(FAULTS)/reset_netlist/top.v) \
	exit $$status

check-fault-scan_enable:
	@status=0; $(call fault_run,scan_enable,scan_shift: chain [0-9]+ (of [0-9]+ flops )?gives, \
	  python3 tests/faults/scan_chain_faults.py $(CHECK_LANE_FINAL) $(FAULTS)/scan_enable/lane.v enable 100 && \
	  $(check_again) check-scan-lane CHECKS=$(FAULTS)/scan_enable CHECK_LANE_FINAL=$(FAULTS)/scan_enable/lane.v) \
	exit $$status

check-fault-scan_cut:
	@status=0; $(call fault_run,scan_cut,^FAIL: chain [0-9]+ ends after, \
	  python3 tests/faults/scan_chain_faults.py $(CHECK_LANE_FINAL) $(FAULTS)/scan_cut/lane.v cut 100 && \
	  $(check_again) check-scan-lane CHECKS=$(FAULTS)/scan_cut CHECK_LANE_FINAL=$(FAULTS)/scan_cut/lane.v) exit $$status

check-fault-bank_latency:
	@status=0; $(call fault_run,bank_latency,lane 2 group [0-9]+ slot [01] at edge [0-9]+: 8 cycles from bank, \
	  python3 tests/faults/bank_latency_late_return.py $(CHECK_TOP_FINAL) $(FAULTS)/bank_latency/top.v u_lane2 && \
	  $(check_again) check-bank-latency CHECKS=$(FAULTS)/bank_latency CHECK_TOP_FINAL=$(FAULTS)/bank_latency/top.v) \
	exit $$status

# the aggregates run every part to the end, side by side under make -j, and fail if any part fails
check-faults:
	@$(check_again) -k $(FAULT_TARGETS)

checks:
	@$(check_again) -k $(filter-out check-faults,$(CHECK_TARGETS))

# every own check and proof within OWN_CORES; a job is a session or a simulation of CHECK_THREADS threads, or a
# proof of one, and the parts are given as goals directly so that no waiting aggregate holds a job
OWN_CORES ?= 12
OWN_JOBS ?= $(or $(filter-out 0,$(shell expr $(OWN_CORES) / $(CHECK_THREADS))),1)

own-checks:
	@$(check_again) -j $(OWN_JOBS) -k --output-sync=target $(FORMAL_GOALS) \
	  $(filter-out check-faults,$(CHECK_TARGETS)) $(FAULT_TARGETS)
