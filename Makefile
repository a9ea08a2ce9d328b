TOP = fseq
THREADS ?= 8
BUILD = build/pnr
TOOLS_DIR = tools

include $(TOOLS_DIR)/tools.mk

RTL ?= $(sort $(wildcard rtl/*.v))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
FLOW_CONFIG = flow/config.mk
RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/base
KEYS = $(BUILD)/keys

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(BUILD)) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

# A stage runs again only when the content of its inputs changes. Its key is the
# hash of those inputs together with the key of the stage before it.
# $(call stage,NAME,INPUTS,OUTPUT,COMMANDS)
define stage
	@mkdir -p $(KEYS)
	@key=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ -f $(KEYS)/$(1) ] && [ "$$(cat $(KEYS)/$(1))" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	  rm -f $(KEYS)/$(1) && { $(4); } && echo $$key > $(KEYS)/$(1); \
	fi
endef

.PHONY: all synth floorplan place placed-timing cts route final layout-picture picture check check-case clean
all: place picture check

synth:
	$(call stage,synth,$(RTL) $(CONSTRAINTS) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(BUILD)/synth/synth.v,\
	  $(SYNTHESIS) $(TOP) $(BUILD)/synth constraints/synthesis.sdc $(THREADS) $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; false; })

floorplan: synth
	$(call stage,floorplan,$(KEYS)/synth $(CONSTRAINTS) $(FLOW_CONFIG) flow/floorplan.tcl flow/macros.tcl flow/scan_replace.tcl \
	  flow/grid.tcl flow/tracks.tcl flow/layers.tcl flow/via_resistance.tcl flow/corner_rules.tcl \
  $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/parasitics.tcl,$(RESULTS)/2_floorplan.odb,\
	  mkdir -p $(RESULTS) && cp $(BUILD)/synth/synth.v $(RESULTS)/1_2_yosys.v && \
	  echo "source $(abspath constraints/func.sdc)" > $(RESULTS)/1_2_yosys.sdc && \
	  $(FLOW_MAKE) do-1_synth do-floorplan)

place: floorplan
	$(call stage,place,$(KEYS)/floorplan $(FLOW_CONFIG) flow/scan_stitch.tcl flow/place.tcl flow/write_def.tcl,$(RESULTS)/3_place.def,\
	  $(FLOW_MAKE) do-place && \
	  LAYOUT_DATABASE=$(RESULTS)/3_place.odb LAYOUT_DEF=$(RESULTS)/3_place.def $(LAYOUT_SCRIPT) flow/write_def.tcl > $(BUILD)/write_def.log 2>&1)

cts: place
	$(call stage,cts,$(KEYS)/place $(FLOW_CONFIG) flow/repair.tcl flow/clock_power.tcl scripts/clock_report.tcl,$(RESULTS)/4_cts.odb,$(FLOW_MAKE) do-cts)

route: cts
	$(call stage,route,$(KEYS)/cts $(FLOW_CONFIG) $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/route_repair.tcl flow/via_resistance.tcl \
	  flow/corner_rules.tcl flow/clock_routed.tcl flow/clock_power.tcl,$(RESULTS)/5_route.odb,$(FLOW_MAKE) do-route)

# The merged GDS gets the block's pin shapes on the drawing datatype too, which
# the kit's DRC reads.
final: route
	$(call stage,final,$(KEYS)/route $(FLOW_CONFIG) flow/via_resistance.tcl flow/final_timing.tcl \
	  scripts/clock_report.tcl flow/gds_pins.py,$(RESULTS)/6_final.gds,\
	  $(FLOW_MAKE) do-finish && $(FLOW_MAKE) do-gds && \
	  klayout -b -rd source=$(RESULTS)/6_1_merged.gds -rd target=$(RESULTS)/6_final.gds -r flow/gds_pins.py > $(BUILD)/gds_pins.log 2>&1)

# slack of the routed layout in one session for each corner and mode, with the
# constraints read afresh, as the sign-off times it
CORNER_TIMING = $(BUILD)/corner_timing

.PHONY: corner-timing
corner-timing: final
	@rm -rf $(CORNER_TIMING) && mkdir -p $(CORNER_TIMING)
	@for mode in func shift mbist; do for corner in slow typ fast; do \
	  case $$corner in \
	    slow) cells=slow_1p08V_125C; memory=slow_1p08V_125C; spef=6_final_slow.spef;; \
	    typ) cells=typ_1p20V_25C; memory=typ_1p20V_25C; spef=6_final.spef;; \
	    fast) cells=fast_1p32V_m40C; memory=fast_1p32V_m55C; spef=6_final_fast.spef;; \
	  esac; \
	  libs="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$cells.lib"; \
	  for cell in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do \
	    libs="$$libs $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$${cell}_$$memory.lib"; done; \
	  MODE=$$mode CORNER=$$corner CORNER_LIBS="$$libs" LAYOUT_DATABASE=$(RESULTS)/6_final.odb \
	    LAYOUT_PARASITICS=$(RESULTS)/$$spef CORNER_REPORT=$(CORNER_TIMING)/$${mode}_$$corner.rpt \
	    $(LAYOUT_SCRIPT) scripts/corner_timing.tcl > $(CORNER_TIMING)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(CORNER_TIMING)/$${mode}_$$corner.log; exit 1; }; \
	  grep -q "^$$mode hold $$corner: worst" $(CORNER_TIMING)/$${mode}_$$corner.rpt \
	    || { echo "no slack in $(CORNER_TIMING)/$${mode}_$$corner.rpt"; exit 1; }; \
	done; done
	@cat $(CORNER_TIMING)/*.rpt | tee $(CORNER_TIMING)/summary.rpt

layout-picture: final
	$(call stage,layout-picture,$(KEYS)/final flow/picture.tcl,doc/layout.png,\
	  LAYOUT_DEF=$(RESULTS)/6_final.def LAYOUT_PICTURE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  timeout 900 openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/layout_picture.log 2>&1)

# slack of the placed layout, wires estimated from placement
placed-timing: place
	LAYOUT_DATABASE=$(RESULTS)/3_place.odb $(LAYOUT_SCRIPT) scripts/placed_timing.tcl > $(BUILD)/placed_timing.log 2>&1
	@grep "^placed setup" $(BUILD)/placed_timing.log

picture: place
	$(call stage,picture,$(KEYS)/place flow/picture.tcl,$(BUILD)/place.png,\
	  LAYOUT_DEF=$(RESULTS)/3_place.def LAYOUT_PICTURE=$(BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1)

CHECK_FLOORPLAN = FLOW_CONFIG=$(FLOW_CONFIG) timeout 600 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check: place
	LAYOUT_DEF=$(RESULTS)/3_place.def $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan.log 2>&1 || { grep FAIL $(BUILD)/check_floorplan.log; false; }
	@grep "failed" $(BUILD)/check_floorplan.log

# The bad floorplan must fail, on its narrow channel and its unmirrored bank.
check-case:
	@if LAYOUT_DEF=tests/cases/floorplan_channel.def $(CHECK_FLOORPLAN) > $(BUILD)/check_case.log 2>&1; then \
	  echo "the floorplan check passed tests/cases/floorplan_channel.def"; false; fi
	@grep -q "^FAIL  channels/C1:" $(BUILD)/check_case.log
	@grep -q "^FAIL  macros/orient/2,u_bank0:" $(BUILD)/check_case.log
	@echo "tests/cases/floorplan_channel.def fails as it should"

clean:
	rm -rf $(BUILD)/*

# The testbench and reference model stay as locked; the release's patches
# apply to copies, which the sign-off's bench and the checks read.
SOURCES = $(BUILD)/src
SOURCE_PATCHES = bench/model.patch bench/tb.patch
LAYOUT_VARIANT ?= base
SIGNOFF_CONFIG ?= signoff/fseq.toml
LAYOUT_DONE = final
DESIGN_RTL = $(RTL)
DESIGN_SYNTH = $(BUILD)/synth
BENCH_DIR = $(SOURCES)

.PHONY: sources

sources:
	$(call stage,sources,$(RTL) model/*.sv tb/*.sv $(SOURCE_PATCHES),$(SOURCES)/tb/fseq_tb.sv,\
	  rm -rf $(SOURCES) && mkdir -p $(SOURCES) && cp -r rtl model tb $(SOURCES)/ && \
	  for patch in $(SOURCE_PATCHES); do patch -d $(SOURCES) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done)

LAYOUT = $(BUILD)/results/ihp-sg13g2/$(TOP)/$(LAYOUT_VARIANT)
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
ROUTE_CHECKS = $(BUILD)/route_checks_$(LAYOUT_VARIANT)
ROUTE_DRC = $(BUILD)/reports/ihp-sg13g2/$(TOP)/$(LAYOUT_VARIANT)/5_route_drc.rpt
ROUTE_CASE = tests/cases/route_reports

# Each step runs even where an earlier one failed, and the last line counts them.
# A step that fails exactly as scripts/misses.txt lists is counted as a miss.
# $(call steps,STEPS)
STEPS_LOGS = $(BUILD)/steps

define steps
	@MAKE=$(MAKE) scripts/steps.sh scripts/misses.txt $(STEPS_LOGS) $(1)
endef

.PHONY: ci signoff signoff-sources signoff-full route-reports check-route check-route-case equivalence equivalence-final \
  equivalence-case early feed-points check-feed-points steps-case

# The flow's steps run once, in order, and the checks after them read what they
# built.
ci:
	$(call steps,steps-case signoff-sources route check-route check-route-case equivalence early check check-case check-feed-points \
	  check-table-reset-synth check-table-reset-case sram-schedule sram-schedule-case)

signoff: sources $(LAYOUT_DONE)
	$(call steps,steps-case signoff-full check-route equivalence-final check check-feed-points sram-schedule sram-schedule-case \
	  $(CHECKS_TARGETS) $(CHECKS_CASES))

# The runner must fail a listed step that passes, a figure other than the
# listed one, an error and a miss left off the list, and pass the listed miss.
STEPS_CASE = tests/cases/steps
STEPS_CASE_RUN = MAKE=$(MAKE) STEPS_MAKEFILE=$(STEPS_CASE)/Makefile scripts/steps.sh

steps-case:
	@mkdir -p $(BUILD)
	@if $(STEPS_CASE_RUN) $(STEPS_CASE)/misses.txt $(BUILD)/steps_case clean-pass outline-listed outline-other-figure crash \
	  > $(BUILD)/steps_case.log 2>&1; then echo "the step runner passed $(STEPS_CASE)"; false; fi
	@grep -q "^steps: 0 passed, 1 missed as listed, 3 failed$$" $(BUILD)/steps_case.log \
	  || { echo "$(STEPS_CASE): $$(tail -1 $(BUILD)/steps_case.log)"; false; }
	@grep -q "^clean-pass passed, but $(STEPS_CASE)/misses.txt lists it as a miss$$" $(BUILD)/steps_case.log
	@grep -q "^not listed in $(STEPS_CASE)/misses.txt: FAIL  outline/sizing: synthesized area 63.8%" $(BUILD)/steps_case.log
	@grep -q "^failed: clean-pass outline-other-figure crash$$" $(BUILD)/steps_case.log
	@$(STEPS_CASE_RUN) $(STEPS_CASE)/misses.txt $(BUILD)/steps_case outline-listed > $(BUILD)/steps_case_listed.log 2>&1 \
	  || { echo "the step runner failed the listed miss of $(STEPS_CASE)"; false; }
	@if $(STEPS_CASE_RUN) $(STEPS_CASE)/no_misses.txt $(BUILD)/steps_case outline-listed > $(BUILD)/steps_case_unlisted.log 2>&1; then \
	  echo "the step runner passed a miss that $(STEPS_CASE)/no_misses.txt does not list"; false; fi
	@echo "$(STEPS_CASE) fails as it should, and its listed miss passes"

signoff-sources: sources
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out build/signoff-ci

signoff-full:
	$(SIGNOFF_RUN) --record --out build/signoff-full

# routed layout
route-reports:
	@rm -rf $(ROUTE_CHECKS) && mkdir -p $(ROUTE_CHECKS)
	for corner in slow fast; do \
	  ROUTE_CORNER=$$corner LAYOUT_DATABASE=$(LAYOUT)/5_route.odb ROUTE_REPORTS=$(ROUTE_CHECKS) \
	    ROUTE_NETLIST=$(ROUTE_CHECKS)/5_route.v SDC_FILE=constraints/func.sdc \
	    $(LAYOUT_SCRIPT) scripts/route_reports.tcl > $(ROUTE_CHECKS)/session_$$corner.log 2>&1 \
	    || { tail -20 $(ROUTE_CHECKS)/session_$$corner.log; exit 1; }; \
	done

check-route: route-reports
	tclsh scripts/check_route.tcl $(ROUTE_CHECKS) $(ROUTE_DRC) signoff/pending

# The bad reports must fail every item but placement and the grid.
check-route-case:
	@mkdir -p $(BUILD)
	@if tclsh scripts/check_route.tcl $(ROUTE_CASE) $(ROUTE_CASE)/route_drc.rpt $(ROUTE_CASE)/pending > $(BUILD)/check_route_case.log; then \
	  echo "the route check passed $(ROUTE_CASE)"; false; fi
	@for item in constraints/unmatched constraints/check_setup macros/legal supplies/pins routing/unrouted routing/drc timing/setup timing/hold; do \
	  grep -q "^FAIL  $$item:" $(BUILD)/check_route_case.log || { echo "$(ROUTE_CASE) did not fail $$item"; false; }; \
	done
	@echo "$(ROUTE_CASE) fails as it should"

equivalence: route-reports
	$(EQUIVALENCE) $(ROUTE_CHECKS)/5_route.v $(DESIGN_SYNTH) build/equivalence $(THREADS) $(DESIGN_RTL)

equivalence-final:
	$(EQUIVALENCE) $(LAYOUT)/6_final.v $(DESIGN_SYNTH) build/equivalence_final $(THREADS) $(DESIGN_RTL)

# One AND turned into an OR must be found. This takes about six minutes, so it
# stays out of CI.
equivalence-case:
	@mkdir -p $(BUILD)/equivalence_case
	awk -f tests/cases/equivalence_swap.awk $(ROUTE_CHECKS)/5_route.v > $(BUILD)/equivalence_case/5_route.v
	@if $(EQUIVALENCE) $(BUILD)/equivalence_case/5_route.v $(DESIGN_SYNTH) build/equivalence_case $(THREADS) $(DESIGN_RTL); then \
	  echo "the equivalence check passed a netlist with a swapped gate"; false; \
	else echo "the netlist with a swapped gate fails as it should"; fi

early:
	$(SIGNOFF_RUN) --early $(RESULTS)/3_place.def --out build/signoff-early

# power feed points of the sign-off, from the placed layout's supply pins
feed-points:
	tclsh scripts/feed_points.tcl $(RESULTS)/3_place.def signoff/fseq.sources.toml

check-feed-points:
	@mkdir -p $(BUILD)
	tclsh scripts/feed_points.tcl $(RESULTS)/3_place.def $(BUILD)/fseq.sources.toml
	@diff signoff/fseq.sources.toml $(BUILD)/fseq.sources.toml \
	  || { echo "signoff/fseq.sources.toml differs from the layout's pins: run make feed-points"; false; }

# The checks' rules name the patched bench (BENCH_DIR) among their inputs,
# which make expands as it reads them, so it is set above.
# the project's own checks of the final layout
include scripts/checks.mk
include scripts/views.mk
include scripts/bench.mk
include scripts/workloads.mk
include scripts/clock.mk
include scripts/sram_schedule.mk
