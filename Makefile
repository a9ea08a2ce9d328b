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

.PHONY: all synth floorplan place cts route picture check check-case clean
all: place picture check

synth:
	$(call stage,synth,$(RTL) $(CONSTRAINTS) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(BUILD)/synth/synth.v,\
	  $(SYNTHESIS) $(TOP) $(BUILD)/synth constraints/func.sdc $(THREADS) $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; false; })

floorplan: synth
	$(call stage,floorplan,$(KEYS)/synth $(CONSTRAINTS) $(FLOW_CONFIG) flow/floorplan.tcl flow/macros.tcl flow/scan_replace.tcl \
	  flow/grid.tcl flow/tracks.tcl flow/layers.tcl,$(RESULTS)/2_floorplan.odb,\
	  mkdir -p $(RESULTS) && cp $(BUILD)/synth/synth.v $(RESULTS)/1_2_yosys.v && \
	  echo "source $(abspath constraints/func.sdc)" > $(RESULTS)/1_2_yosys.sdc && \
	  $(FLOW_MAKE) do-1_synth do-floorplan)

place: floorplan
	$(call stage,place,$(KEYS)/floorplan $(FLOW_CONFIG) flow/scan_stitch.tcl flow/place.tcl flow/write_def.tcl,$(RESULTS)/3_place.def,\
	  $(FLOW_MAKE) do-place && \
	  LAYOUT_DATABASE=$(RESULTS)/3_place.odb LAYOUT_DEF=$(RESULTS)/3_place.def $(LAYOUT_SCRIPT) flow/write_def.tcl > $(BUILD)/write_def.log 2>&1)

cts: place
	$(call stage,cts,$(KEYS)/place $(FLOW_CONFIG) flow/repair.tcl,$(RESULTS)/4_cts.odb,$(FLOW_MAKE) do-cts)

route: cts
	$(call stage,route,$(KEYS)/cts $(FLOW_CONFIG),$(RESULTS)/5_route.odb,$(FLOW_MAKE) do-route)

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
