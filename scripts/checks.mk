THREADS ?= 8
TOOLS_DIR ?= tools

# The including Makefile keeps its own default goal.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

CHECKS = build/checks
BUILD ?= build/pnr
CHECKS_LAYOUT = $(BUILD)/results/ihp-sg13g2/fseq/$(LAYOUT_VARIANT)
CHECKS_NETLIST = $(CHECKS_LAYOUT)/6_final.v
# the synthesized netlist of the layout's design: the flow's own copy for the
# release
CHECKS_SYNTH ?= $(CHECKS_LAYOUT)/1_2_yosys.v
BENCH_DIR ?= .
CHECKS_SIM = NETLIST_SIM=$(TOOLS_DIR)/netlist_sim.sh BENCH_DIR=$(BENCH_DIR)

CHECKS_TARGETS = check-scan check-unknown check-gating check-outline check-power check-topmetal2 check-port-registers \
  check-table-reset
CHECKS_CASES = check-scan-case check-scan-setup-case check-scan-hold-case check-unknown-case check-gating-case \
  check-outline-case check-power-case check-topmetal2-case check-port-registers-case check-table-reset-case

.PHONY: checks checks-cases $(CHECKS_TARGETS) $(CHECKS_CASES)

checks: $(CHECKS_TARGETS)

checks-cases: $(CHECKS_CASES)

# scan shift through every chain
check-scan:
	$(CHECKS_SIM) scripts/check_scan.sh $(CHECKS_NETLIST) $(CHECKS)/scan $(THREADS)

# One scan flop without its scan enable must break its chain.
check-scan-case:
	@mkdir -p $(CHECKS)/scan_case
	awk -f tests/cases/scan_enable_cut.awk $(CHECKS_NETLIST) > $(CHECKS)/scan_case/6_final.v
	@if $(CHECKS_SIM) scripts/check_scan.sh $(CHECKS)/scan_case/6_final.v $(CHECKS)/scan_case $(THREADS) > $(CHECKS)/scan_case.log; then \
	  echo "the scan check passed a flop without its scan enable"; false; fi
	@grep -q "^FAIL  scan/shift:" $(CHECKS)/scan_case.log
	@echo "tests/cases/scan_enable_cut.awk fails as it should"

# A scan_en change one core period before the edge that samples it must fail
# scan_enable_setup, and one 1 ns after an edge scan_enable_hold, while the
# chains still shift.
check-scan-setup-case:
	@mkdir -p $(CHECKS)/scan_setup_case
	@if $(CHECKS_SIM) scripts/check_scan.sh $(CHECKS_NETLIST) $(CHECKS)/scan_setup_case $(THREADS) tests/cases/scan_enable_late.txt \
	  > $(CHECKS)/scan_setup_case.log; then \
	  echo "the scan check passed tests/cases/scan_enable_late.txt"; false; fi
	@grep -q "^pass  scan/shift:" $(CHECKS)/scan_setup_case.log
	@grep -q "^FAIL  scan/enable: .* [1-9][0-9]* setup and 0 hold violations" $(CHECKS)/scan_setup_case.log
	@echo "tests/cases/scan_enable_late.txt fails as it should"

check-scan-hold-case:
	@mkdir -p $(CHECKS)/scan_hold_case
	@if $(CHECKS_SIM) scripts/check_scan.sh $(CHECKS_NETLIST) $(CHECKS)/scan_hold_case $(THREADS) tests/cases/scan_enable_early.txt \
	  > $(CHECKS)/scan_hold_case.log; then \
	  echo "the scan check passed tests/cases/scan_enable_early.txt"; false; fi
	@grep -q "^pass  scan/shift:" $(CHECKS)/scan_hold_case.log
	@grep -q "^FAIL  scan/enable: .* 0 setup and [1-9][0-9]* hold violations" $(CHECKS)/scan_hold_case.log
	@echo "tests/cases/scan_enable_early.txt fails as it should"

# control outputs after reset, in four states
check-unknown:
	$(CHECKS_SIM) scripts/check_unknown.sh $(CHECKS_NETLIST) $(CHECKS)/unknown $(THREADS)

# A ready flop without reset must leave sns_ready unknown.
check-unknown-case:
	@mkdir -p $(CHECKS)/unknown_case
	awk -f tests/cases/unknown_ready_unreset.awk $(CHECKS_NETLIST) > $(CHECKS)/unknown_case/6_final.v
	@if $(CHECKS_SIM) scripts/check_unknown.sh $(CHECKS)/unknown_case/6_final.v $(CHECKS)/unknown_case $(THREADS) > $(CHECKS)/unknown_case.log; then \
	  echo "the unknown-output check passed a ready flop without reset"; false; fi
	@grep -q "^  sns_ready unknown in [1-9]" $(CHECKS)/unknown_case.log
	@echo "tests/cases/unknown_ready_unreset.awk fails as it should"

# port registers within 0.3 ns of their clock's mean arrival, both corners
CHECKS_CLOCK_REPORT = $(BUILD)/reports/ihp-sg13g2/fseq/$(LAYOUT_VARIANT)/6_clock.rpt
CHECKS_PORT_OFFSET_NS = 0.3

check-port-registers:
	@mkdir -p $(CHECKS)
	tclsh scripts/check_port_registers.tcl $(CHECKS_CLOCK_REPORT) $(CHECKS_PORT_OFFSET_NS)

check-port-registers-case:
	@mkdir -p $(CHECKS)
	awk -f tests/cases/port_register_far.awk $(CHECKS_CLOCK_REPORT) > $(CHECKS)/port_register_far.rpt
	@if tclsh scripts/check_port_registers.tcl $(CHECKS)/port_register_far.rpt $(CHECKS_PORT_OFFSET_NS) > $(CHECKS)/port_registers_case.log; then \
	  echo "the port register check passed tests/cases/port_register_far.awk"; false; fi
	@grep -q "^FAIL  ports/slow/fire_:" $(CHECKS)/port_registers_case.log
	@echo "tests/cases/port_register_far.awk fails as it should"

# flops behind clock gates
CHECKS_GATED_PCT = 90

check-gating:
	@mkdir -p $(CHECKS)
	tclsh scripts/check_gating.tcl $(CHECKS_NETLIST) $(CHECKS_GATED_PCT)

check-gating-case:
	@mkdir -p $(CHECKS)
	@if tclsh scripts/check_gating.tcl tests/cases/gating_port_clocks.v $(CHECKS_GATED_PCT) > $(CHECKS)/gating_case.log; then \
	  echo "the gating check passed tests/cases/gating_port_clocks.v"; false; fi
	@grep -q "^FAIL  gating/share: 6 of 10 flops" $(CHECKS)/gating_case.log
	@echo "tests/cases/gating_port_clocks.v fails as it should"

# placed utilisation against the outline
# The outline is 63% of the synthesized area as a 4:1 strip. The placed figure
# takes the same ceiling of 75% as the floorplan check.
CHECK_OUTLINE = OUTLINE_SIZING=63 OUTLINE_ASPECT=4 OUTLINE_UTILISATION="62.5 75" \
  timeout 900 openroad -no_init -no_splash -exit scripts/check_outline.tcl

check-outline:
	@mkdir -p $(CHECKS)
	LAYOUT_DEF=$(CHECKS_LAYOUT)/6_final.def SYNTH_NETLIST=$(CHECKS_SYNTH) $(CHECK_OUTLINE) > $(CHECKS)/outline.log 2>&1 \
	  || { grep "^FAIL\|^Error" $(CHECKS)/outline.log; false; }
	@grep "^pass\|^      " $(CHECKS)/outline.log

check-outline-case:
	@mkdir -p $(CHECKS)
	@if LAYOUT_DEF=tests/cases/outline_square.def SYNTH_NETLIST=tests/cases/outline_square.v $(CHECK_OUTLINE) > $(CHECKS)/outline_case.log 2>&1; then \
	  echo "the outline check passed tests/cases/outline_square.def"; false; fi
	@for item in aspect sizing utilisation; do \
	  grep -q "^FAIL  outline/$$item:" $(CHECKS)/outline_case.log || { echo "tests/cases/outline_square.def did not fail outline/$$item"; false; }; \
	done
	@echo "tests/cases/outline_square.def fails as it should"

# power of idle and half-bar against full load
# Each run is simulated twice on the routed netlist, once whole for its result
# and window, and once up to the window's end for the activity in it.
CHECKS_POWER = $(CHECKS)/power
CHECKS_POWER_RUNS = workload half-bar idle
CHECKS_IDLE_PCT = 15
CHECKS_HALF_PCT = 60

$(CHECKS_POWER)/%.saif: $(CHECKS_NETLIST) $(BENCH_DIR)/model/fseq_model_pkg.sv $(BENCH_DIR)/model/fseq_model.sv $(BENCH_DIR)/tb/fseq_tb.sv \
  scripts/power_activity.sh scripts/saif_pins.tcl scripts/netlist.tcl
	$(CHECKS_SIM) scripts/power_activity.sh $* $(CHECKS_NETLIST) $(CHECKS_POWER) $(THREADS)

CHECK_POWER_RATIOS = LAYOUT_DEF=$(CHECKS_LAYOUT)/6_final.def LAYOUT_SPEF=$(CHECKS_LAYOUT)/6_final.spef \
  POWER_ACTIVITY=$(CHECKS_POWER) POWER_SCOPE=fseq_tb/dut POWER_IDLE_PCT=$(CHECKS_IDLE_PCT) POWER_HALF_PCT=$(CHECKS_HALF_PCT) \
  timeout 2400 openroad -no_init -no_splash -threads $(THREADS) -exit scripts/power_ratios.tcl

check-power: $(foreach run,$(CHECKS_POWER_RUNS),$(CHECKS_POWER)/$(run).saif)
	printf "idle idle\nhalf half-bar\nfull workload\n" > $(CHECKS_POWER)/roles.txt
	@mkdir -p $(CHECKS_POWER)/reports
	POWER_ROLES=$(CHECKS_POWER)/roles.txt POWER_REPORTS=$(CHECKS_POWER)/reports $(CHECK_POWER_RATIOS) > $(CHECKS_POWER)/power.log 2>&1 \
	  || { grep "^FAIL\|^Error\|^      " $(CHECKS_POWER)/power.log; false; }
	@grep "^pass\|^      " $(CHECKS_POWER)/power.log

# The full-load activity standing in for idle must fail the idle ratio.
check-power-case: $(foreach run,$(CHECKS_POWER_RUNS),$(CHECKS_POWER)/$(run).saif)
	@mkdir -p $(CHECKS_POWER)/case_reports
	@if POWER_ROLES=tests/cases/power_workload_as_idle.txt POWER_REPORTS=$(CHECKS_POWER)/case_reports $(CHECK_POWER_RATIOS) \
	  > $(CHECKS_POWER)/power_case.log 2>&1; then \
	  echo "the power check passed tests/cases/power_workload_as_idle.txt"; false; fi
	@grep -q "^FAIL  power/idle: 100.0% of full load" $(CHECKS_POWER)/power_case.log
	@echo "tests/cases/power_workload_as_idle.txt fails as it should"

# no TopMetal2 in the block's GDS
check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(CHECKS_LAYOUT)/6_final.gds

check-topmetal2-case:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) tests/cases/topmetal2_strap.py $(CHECKS)/topmetal2_strap.gds
	@if $(PYTHON_EXE) scripts/check_topmetal2.py $(CHECKS)/topmetal2_strap.gds > $(CHECKS)/topmetal2_case.log; then \
	  echo "the TopMetal2 check passed a TopMetal2 strap"; false; fi
	@grep -q "^FAIL  topmetal2: 1 shapes" $(CHECKS)/topmetal2_case.log
	@echo "tests/cases/topmetal2_strap.py fails as it should"

# no asynchronous reset behind a table's pins, its clock gate's enable or the
# clocks of the registers on its pins
CHECKS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_LIBERTY = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
CHECKS_TABLE_NETLISTS ?= $(CHECKS_SYNTH) $(CHECKS_NETLIST)
CHECK_TABLE_RESET = $(PYTHON_EXE) scripts/check_table_reset.py

check-table-reset:
	@mkdir -p $(CHECKS)
	@failed=0; index=0; for netlist in $(CHECKS_TABLE_NETLISTS); do \
	  index=$$((index + 1)); log=$(CHECKS)/table_reset_$$index.log; \
	  $(CHECK_TABLE_RESET) --flop-clocks $$netlist $(CHECKS_LIBERTY) > $$log || failed=1; \
	  echo "$$netlist ($$log)"; grep "^FAIL\|^table resets" $$log; \
	done; [ $$failed -eq 0 ]

# the synthesized netlist alone, for a layout not yet finished
check-table-reset-synth:
	@$(MAKE) --no-print-directory check-table-reset CHECKS_TABLE_NETLISTS=$(CHECKS_SYNTH)

# Each of the three faulty tables must fail on its own faults, the line
# buffer's enable must go unreported, and the four clean tables must pass. With
# the flops' clocks traced, the enable of pair 0's gate must fail A_DIN too.
CHECKS_TABLE_FAULTS = "cells: no Liberty cell and no module for sg13g2_buf_3" \
  "tables: 3 RM_IHPSG13_1P_512x32_c2_bm_bist" \
  "g_pair[0].u_pair.u_table.u_ram.u_mem/A_MEN: flop g_pair[0].u_pair.u_table.me_reg " \
  "g_pair[0].u_pair.u_table.u_ram.u_mem/A_WEN: flop g_pair[0].u_pair.u_table.me_reg " \
  "g_pair[0].u_pair.u_table.u_ram.u_mem/A_REN: flop g_pair[0].u_pair.u_table.me_reg " \
  "g_pair[0].u_pair.u_table.u_ram.u_mem/A_CLK: flop u_phase_seq.en_table_reg[0] (sg13g2_dfrbpq_1) reaches GATE of g_pair[0].u_pair.u_cg_table.u_cell" \
  "g_pair[1].u_pair.u_table.u_ram.u_mem/A_ADDR: flop g_pair[1].u_pair.u_table.addr_reg[0] (sg13g2_sdfbbp_1) reaches A_ADDR[0], with preset SET_B" \
  "g_pair[1].u_pair.u_table.u_ram.u_mem/A_DLY: loop through net loop_a" \
  "g_pair[1].u_pair.u_table.u_ram.u_mem/A_BIST_EN: driven through bist_en_and" \
  "g_pair[2].u_pair.u_table.u_ram.u_mem/A_MEN: net men2 has no driver" \
  "g_pair[2].u_pair.u_table.u_ram.u_mem/A_REN: net ren2 has 2 drivers" \
  "g_pair[2].u_pair.u_table.u_ram.u_mem/A_DLY: net dly2 has no driver"

check-table-reset-case:
	@mkdir -p $(CHECKS)
	@if $(CHECK_TABLE_RESET) tests/cases/table_reset_async.v $(CHECKS_LIBERTY) > $(CHECKS)/table_reset_case.log; then \
	  echo "the table reset check passed tests/cases/table_reset_async.v"; false; fi
	@for item in $(CHECKS_TABLE_FAULTS); do \
	  grep -qF "FAIL  $$item" $(CHECKS)/table_reset_case.log || { echo "tests/cases/table_reset_async.v did not fail $$item"; false; }; \
	done
	@grep -q "^table resets: 17 passed, 12 failed, 4 skipped$$" $(CHECKS)/table_reset_case.log \
	  || { echo "tests/cases/table_reset_async.v: $$(tail -1 $(CHECKS)/table_reset_case.log), not 12 failed"; false; }
	@if grep -q "u_lb0" $(CHECKS)/table_reset_case.log; then echo "the line buffer was checked as a table"; false; fi
	@if $(CHECK_TABLE_RESET) --flop-clocks tests/cases/table_reset_async.v $(CHECKS_LIBERTY) > $(CHECKS)/table_reset_clock_case.log; then \
	  echo "the table reset check passed tests/cases/table_reset_async.v with the flops' clocks"; false; fi
	@grep -qF "FAIL  g_pair[0].u_pair.u_table.u_ram.u_mem/A_DIN: flop u_phase_seq.en_table_reg[0] (sg13g2_dfrbpq_1) reaches GATE of g_pair[0].u_pair.u_cg_table.u_cell in the clock of g_pair[0].u_pair.u_table.wdata_reg," \
	  $(CHECKS)/table_reset_clock_case.log || { echo "tests/cases/table_reset_async.v did not fail A_DIN through the clock of wdata_reg"; false; }
	@$(CHECK_TABLE_RESET) --flop-clocks tests/cases/table_reset_sync.v $(CHECKS_LIBERTY) > $(CHECKS)/table_reset_clean.log \
	  || { grep "^FAIL" $(CHECKS)/table_reset_clean.log; echo "the table reset check failed tests/cases/table_reset_sync.v"; false; }
	@echo "tests/cases/table_reset_async.v fails as it should, and tests/cases/table_reset_sync.v passes"

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
