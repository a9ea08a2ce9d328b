PYTHON_EXE ?= python3

# The including Makefile keeps its own default goal.
WORKLOADS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# power and static drop of each workload, on the routed layout
# Each run is the sign-off's own power and IR check with the bench run given as
# the workload. The runs go one after another on four cores, so that a layout
# run or a whole sign-off can share the machine.
WORKLOADS = idle half-bar workload
WORKLOADS_OUT ?= build/workloads
WORKLOADS_THREADS ?= 4
WORKLOADS_SCALE = 1.25

.PHONY: workloads workloads-table $(addprefix workload-,$(WORKLOADS))
.NOTPARALLEL: workloads

WORKLOADS_READ = $(PYTHON_EXE) -c "$$WORKLOADS_TABLE" $(WORKLOADS_SCALE) $(WORKLOADS_OUT) $(WORKLOADS)

workloads: $(addprefix workload-,$(WORKLOADS))
	@$(WORKLOADS_READ)

$(addprefix workload-,$(WORKLOADS)): workload-%: sources
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D workload=test=$* -j $(WORKLOADS_THREADS) --out $(WORKLOADS_OUT)/$*

workloads-table:
	@$(WORKLOADS_READ)

# A run counts only where its power total names the bench run that was asked
# for, because a workload that the configuration ignores would still pass.
define WORKLOADS_SCRIPT
import json
import re
import sys

scale = float(sys.argv[1])
out = sys.argv[2]
names = sys.argv[3:]
power_figures = ["power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw"]
drop_pattern = re.compile(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+ mV) at ")
problems = []
rows = []

for name in names:
    folder = f"{out}/{name}"
    known = len(problems)
    try:
        with open(f"{folder}/report.json") as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        problems.append(f"{folder}: no report ({error})")
        continue

    checks = report.get("checks", {})
    items = {}
    for check in ("power", "ir"):
        status = checks.get(check, {}).get("status")
        if status != "pass":
            problems.append(f"{folder}: {check} check is {status}")
        for item in checks.get(check, {}).get("items", []):
            items[item.get("name")] = item.get("text", "")

    total = items.get("total", "")
    if f" on the run test={name}," not in total:
        problems.append(f"{folder}: the power total was not taken on test={name}: '{total}'")
    if " corner typ_" not in total:
        problems.append(f"{folder}: the power total is not at the typical corner: '{total}'")

    figures = report.get("figures", {})
    missing = [figure for figure in power_figures if not isinstance(figures.get(figure), (int, float))]
    if missing:
        problems.append(f"{folder}: no figure {', '.join(missing)}")
        continue

    drops = {}
    for rail in ("VDD", "VSS"):
        text = items.get(f"drop/{rail}", "")
        match = drop_pattern.match(text)
        if not match:
            problems.append(f"{folder}: drop of {rail} not read from '{text}'")
            continue
        drops[rail] = (float(match.group(1)), match.group(2))
    if len(problems) > known:
        continue

    cells = figures["sequential_power_mw"] + figures["combinational_power_mw"] + figures["clock_power_mw"]
    seconds = max(check.get("seconds", 0) for check in checks.values())
    rows.append([name, f"{figures['power_mw']:.2f}", f"{cells:.2f}", f"{figures['clock_power_mw']:.2f}",
                 f"{figures['macro_power_mw']:.2f}",
                 f"{drops['VDD'][0]:.3f} ({drops['VDD'][1]})", f"{drops['VSS'][0]:.3f} ({drops['VSS'][1]})",
                 f"{scale * drops['VDD'][0]:.3f}", f"{scale * drops['VSS'][0]:.3f}", f"{seconds / 60:.0f}", folder])

header = ["workload", "total mW", "cells mW", "clock mW", "macros mW", "VDD %", "VSS %",
          f"VDD % x{scale}", f"VSS % x{scale}", "minutes", "run"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print("Typical corner. Cells are sequential, combinational and clock power, without the macros. A static drop is")
print(f"linear in current, so the drop at {scale} times a workload's power is its measured drop times {scale}.")

for problem in problems:
    print(f"FAIL  {problem}")
sys.exit(1 if problems else 0)
endef

workloads workloads-table: export WORKLOADS_TABLE = $(WORKLOADS_SCRIPT)

.DEFAULT_GOAL := $(WORKLOADS_DEFAULT_GOAL)
