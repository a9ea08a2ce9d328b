THREADS ?= 8
TOOLS_DIR ?= tools

# The including Makefile keeps its own default goal.
BENCH_DEFAULT_GOAL := $(.DEFAULT_GOAL)

BENCH_LANES_OUT = build/bench_lanes4
BENCH_LANES_COLUMN = 8448
BENCH_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS = $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_DIR ?= .
BENCH_SOURCES = $(addprefix $(BENCH_DIR)/,$(sort $(wildcard rtl/*.v)) model/fseq_model_pkg.sv model/fseq_model.sv tb/fseq_tb.sv)

.PHONY: bench-lanes4

# The sign-off's bench keeps the design at its own LANES, so the workload at
# four lanes runs here, with BENCH_LANES defined ahead of the sources. A column
# takes 16 slots of 2048 / 4 + 16 cycles.
bench-lanes4:
	@mkdir -p $(BENCH_LANES_OUT)
	@printf '`define BENCH_LANES 4\n' > $(BENCH_LANES_OUT)/lanes.v
	$(TOOLS_DIR)/netlist_sim.sh $(BENCH_LANES_OUT)/workload.log fseq_tb $(THREADS) $(BENCH_MODELS) -- \
	  $(BENCH_LANES_OUT)/lanes.v $(BENCH_SOURCES) +test=workload +period_ns=8
	@grep -q "^BENCH PASS" $(BENCH_LANES_OUT)/workload.log \
	  || { echo "the workload at four lanes failed (see $(BENCH_LANES_OUT)/workload.log)"; false; }
	@grep "^FIGURE column_cycles" $(BENCH_LANES_OUT)/workload.log
	@grep -q "^FIGURE column_cycles $(BENCH_LANES_COLUMN)$$" $(BENCH_LANES_OUT)/workload.log \
	  || { echo "the column at four lanes is not $(BENCH_LANES_COLUMN) cycles"; false; }

.DEFAULT_GOAL := $(BENCH_DEFAULT_GOAL)
