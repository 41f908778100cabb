.PHONY: eco2-pin-timing eco2-pin-timing-fault

# setup and hold at the D pins of the thirty result registers behind the change, on the base and on the changed lane,
# each corner in a session of its own with the base's functional constraints
ECO2_PIN_DIR = $(ECO2_LANE)/reports/pin_timing
ECO2_PIN_TABLE = $(ECO2_LANE)/reports/eco2.pin_timing.rst

# the sessions take a thread count of their own, so that they can run narrow without a change to the layouts' stamps
ECO2_PIN_CORES ?= $(NUM_CORES)

# one session: $(1) name, $(2) lane folder, $(3) corner, $(4) constraints
define eco2_pin_session
$(ECO2_PIN_DIR)/$(1).stamp: $(2)/6_final.odb $(2)/6_final.spef $(4) FORCE
	$$(call stamp,,$(2)/6_final.odb $(2)/6_final.spef $(4) eco/eco2/pin_timing.tcl $$(call ASAP7_LIBS,$(3)) \
	  $$(LANE_MACRO_LIB) tools/tools.mk)

$(ECO2_PIN_DIR)/$(1).tsv: private NUM_CORES := $(ECO2_PIN_CORES)
$(ECO2_PIN_DIR)/$(1).tsv: $(ECO2_PIN_DIR)/$(1).stamp
	$$(call run_stage,$$(call lane_view_env,$(2)) SDC_FILE=$(4) LIB_FILES='$$(call ASAP7_LIBS,$(3)) $$(LANE_MACRO_LIB)' \
	  PIN_TIMING_TABLE=$$@ $$(PNR) eco/eco2/pin_timing.tcl,$(2) at $(3))
endef

$(eval $(call eco2_pin_session,before_ss,$(LANE),SS,$(LANE_SDC)))
$(eval $(call eco2_pin_session,before_ff,$(LANE),FF,$(LANE_SDC)))
$(eval $(call eco2_pin_session,after_ss,$(ECO2_LANE),SS,$(LANE_SDC)))
$(eval $(call eco2_pin_session,after_ff,$(ECO2_LANE),FF,$(LANE_SDC)))

# the table and the verdict from four sessions: a name, the table, then before SS, before FF, after SS and after FF
define ECO2_PIN_CHECK
import sys

name, table, *paths = sys.argv[1:]
runs = []
for path in paths:
    rows = {}
    for line in open(path):
        register, setup, hold = line.rstrip("\n").split("\t")
        rows[register] = {"setup": float(setup), "hold": float(hold)}
    runs.append(rows)
before = {"SS": runs[0], "FF": runs[1]}
after = {"SS": runs[2], "FF": runs[3]}
registers = list(runs[2])
if len(registers) != 30 or any(sorted(run) != sorted(registers) for run in runs):
    print(f"FAIL: the sessions do not time the same thirty registers\n{name}: FAIL")
    sys.exit(1)

def worst(run, check):
    return min(slack[check] for slack in run.values())

def grid(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = lambda fill: "+" + "+".join(fill * (width + 2) for width in widths) + "+"
    cells = lambda row: "| " + " | ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " |"
    lines = [rule("-"), cells(header), rule("=")]
    for row in rows:
        lines += [cells(row), rule("-")]
    return "\n".join(lines)

ps = lambda value: f"{value:.1f}"
rows = [[f"``{register}``", ps(before["SS"][register]["setup"]), ps(after["SS"][register]["setup"]),
         ps(before["FF"][register]["hold"]), ps(after["FF"][register]["hold"])] for register in registers]
rows.append(["Worst", ps(worst(before["SS"], "setup")), ps(worst(after["SS"], "setup")),
             ps(worst(before["FF"], "hold")), ps(worst(after["FF"], "hold"))])
corners = [[check.capitalize(), corner, ps(worst(before[corner], check)), ps(worst(after[corner], check))]
           for check in ("setup", "hold") for corner in ("SS", "FF")]
with open(table, "w") as out:
    out.write("Slack at the D pin of each result register, before and after the change (ps).\n\n")
    out.write(grid(["Register", "Setup SS before", "Setup SS after", "Hold FF before", "Hold FF after"], rows))
    out.write("\n\nWorst slack of the thirty pins at each corner (ps).\n\n")
    out.write(grid(["Check", "Corner", "Before", "After"], corners) + "\n")

for check, corner, old, new in corners:
    print(f"{name}: worst {check.lower()} {corner} {old} ps before, {new} ps after")

failures = []
for corner, run in after.items():
    for check in ("setup", "hold"):
        negative = [register for register in registers if run[register][check] < 0]
        if negative:
            worst_register = min(negative, key=lambda register: run[register][check])
            failures.append(f"{check} slack at {corner} after the change is negative at {len(negative)} of 30 pins, "
                            f"worst {ps(run[worst_register][check])} ps at {worst_register}")
for failure in failures:
    print(f"FAIL: {failure}")
print(f"{name}: {'FAIL' if failures else 'PASS'}, table in {table}")
sys.exit(1 if failures else 0)
endef

ECO2_PIN_BEFORE = $(addprefix $(ECO2_PIN_DIR)/,before_ss.tsv before_ff.tsv)
eco2-pin-timing eco2-pin-timing-fault: private export ECO2_PIN_CHECK := $(ECO2_PIN_CHECK)

eco2-pin-timing: $(ECO2_PIN_BEFORE) $(ECO2_PIN_DIR)/after_ss.tsv $(ECO2_PIN_DIR)/after_ff.tsv
	@python3 -c "$$ECO2_PIN_CHECK" $@ $(ECO2_PIN_TABLE) $^

# the check fails on the changed lane read with a clock period cut by more than the setup slack at these pins
ECO2_PIN_FAULT_CUT = 400
ECO2_PIN_FAULT_SDC = $(ECO2_PIN_DIR)/fault.sdc

$(ECO2_PIN_FAULT_SDC): $(LANE_SDC) FORCE
	@mkdir -p $(@D)
	@awk -v cut=$(ECO2_PIN_FAULT_CUT) '$$1 == "set" && $$2 == "period" { $$3 -= cut; cuts++ } { print } \
	  END { exit cuts != 1 }' $< > $@
	@echo "$(notdir $@): $$(grep '^set period' $@) ps"

$(eval $(call eco2_pin_session,fault_ss,$(ECO2_LANE),SS,$(ECO2_PIN_FAULT_SDC)))
$(eval $(call eco2_pin_session,fault_ff,$(ECO2_LANE),FF,$(ECO2_PIN_FAULT_SDC)))

eco2-pin-timing-fault: $(ECO2_PIN_BEFORE) $(ECO2_PIN_DIR)/fault_ss.tsv $(ECO2_PIN_DIR)/fault_ff.tsv
	@! python3 -c "$$ECO2_PIN_CHECK" $@ $(ECO2_PIN_DIR)/fault.rst $^ > $(ECO2_PIN_DIR)/fault.txt || \
	  { cat $(ECO2_PIN_DIR)/fault.txt; echo "$@: the check passed a period $(ECO2_PIN_FAULT_CUT) ps short"; exit 1; }
	@grep -q '^FAIL: setup' $(ECO2_PIN_DIR)/fault.txt && \
	  ! grep '^FAIL' $(ECO2_PIN_DIR)/fault.txt | grep -qv '^FAIL: setup' || \
	  { cat $(ECO2_PIN_DIR)/fault.txt; echo "$@: the check failed, but not on setup alone"; exit 1; }
	@grep '^FAIL' $(ECO2_PIN_DIR)/fault.txt
	@echo "$@: the check fails on a period $(ECO2_PIN_FAULT_CUT) ps short"
