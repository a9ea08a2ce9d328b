THREADS ?= 8
TOOLS_DIR ?= tools
SOURCES ?= build/pnr/src

# The including Makefile keeps its own default goal.
SCHEDULE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

SCHEDULE_OUT = build/sram_schedule
SCHEDULE_CHECK = bench/sram_schedule_check.sv
SCHEDULE_CASES = $(sort $(wildcard tests/cases/sram_schedule/*.diff))
SCHEDULE_CASE_RUN = +test=register
SCHEDULE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCHEDULE_MODELS = $(SCHEDULE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCHEDULE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SCHEDULE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SCHEDULE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SCHEDULE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCHEDULE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCHEDULE_BENCH = $(SOURCES)/model/fseq_model_pkg.sv $(SOURCES)/model/fseq_model.sv $(SOURCES)/tb/fseq_tb.sv $(SCHEDULE_CHECK)
SCHEDULE_MESSAGE = (line buffer of die|table of pair|bank of die) [0-9]+, phase [0-9]+ cycle [0-9]+:

.PHONY: sram-schedule sram-schedule-case

# The check binds into the design, which the sign-off's bench may not do, so
# it runs here with every run of the bench, on the patched sources.
sram-schedule: sources
	@mkdir -p $(SCHEDULE_OUT)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SCHEDULE_OUT)/runs
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '-_'); \
	  $(TOOLS_DIR)/netlist_sim.sh $(SCHEDULE_OUT)/$$name.log fseq_tb $(THREADS) $(SCHEDULE_MODELS) -- \
	    $(SOURCES)/rtl/*.v $(SCHEDULE_BENCH) $$run +period_ns=8 > /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SCHEDULE_OUT)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "pass  $$run"; \
	  else \
	    echo "FAIL  $$run (simulator exit $$status, see $(SCHEDULE_OUT)/$$name.log)"; \
	    grep -m 3 -o -E "$(SCHEDULE_MESSAGE).*" $(SCHEDULE_OUT)/$$name.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(SCHEDULE_OUT)/runs; \
	[ $$failed -eq 0 ]

# Each case enables a macro in one cycle that the schedule does not ask for,
# and the bench alone passes it. The check must fail the run with its own
# message.
sram-schedule-case: sources
	@failed=0; \
	for case in $(SCHEDULE_CASES); do \
	  name=$$(basename $$case .diff); \
	  rm -rf $(SCHEDULE_OUT)/$$name && mkdir -p $(SCHEDULE_OUT)/$$name && cp -r $(SOURCES)/rtl $(SCHEDULE_OUT)/$$name/; \
	  if ! patch -d $(SCHEDULE_OUT)/$$name -p1 --no-backup-if-mismatch -s < $$case; then \
	    echo "FAIL  $$name: the case no longer applies to the RTL"; failed=$$((failed + 1)); continue; \
	  fi; \
	  $(TOOLS_DIR)/netlist_sim.sh $(SCHEDULE_OUT)/$$name.log fseq_tb $(THREADS) $(SCHEDULE_MODELS) -- \
	    $(SCHEDULE_OUT)/$$name/rtl/*.v $(SCHEDULE_BENCH) $(SCHEDULE_CASE_RUN) +period_ns=8 > /dev/null; \
	  status=$$?; \
	  message=$$(grep -m 1 -o -E "$(SCHEDULE_MESSAGE).*" $(SCHEDULE_OUT)/$$name.log); \
	  if [ $$status -ne 0 ] && [ -n "$$message" ]; then \
	    echo "pass  $$name: $$message"; \
	  else \
	    echo "FAIL  $$name: the check did not fail the run (simulator exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

.DEFAULT_GOAL := $(SCHEDULE_DEFAULT_GOAL)
