# Release 1.2: the thermal trip as an ECO on release 1.1's routed layout.
# The release's sources stay as they are; the patches apply to copies, and the
# ECO edits a copy of the release's final database.
THREADS ?= 8
TOOLS_DIR ?= tools

ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

include $(TOOLS_DIR)/eco.mk

ECO = $(BUILD)/eco
ECO_SOURCES = $(ECO)/src
ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(RTL))
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/$(TOP)/eco

# The release starts from release 1.1's final database; CI, which routes but
# does not finish the layout, starts from the routed one.
ECO_FROM ?= final
ifeq ($(ECO_FROM),route)
ECO_START = $(RESULTS)/5_route.odb
else
ECO_START = $(RESULTS)/6_final.odb
endif
ECO_FLOW = $(FLOW_MAKE) FLOW_VARIANT=eco
ECO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY = $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_ENV = ECO_START=$(abspath $(ECO_START)) ECO_RESULTS=$(abspath $(ECO_RESULTS)) \
  ECO_EDITS=$(abspath $(ECO)/cones/edits.tcl)

.PHONY: eco eco-sources eco-synth eco-cones eco-edit eco-route eco-clock eco-close eco-final eco-picture eco-frozen check-eco-frozen

eco: eco-final

# patched copies of the RTL, the model and the testbench
eco-sources:
	$(call stage,eco-sources,$(RTL) model/*.sv tb/*.sv $(ECO_PATCHES),$(ECO_SOURCES)/rtl/fseq.v,\
	  rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl model tb $(ECO_SOURCES)/ && \
	  for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done)

eco-synth: eco-sources
	$(call stage,eco-synth,$(ECO_RTL) $(CONSTRAINTS) eco/synth.sdc $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(ECO)/synth/synth.v,\
	  rm -rf $(ECO)/constraints && mkdir -p $(ECO)/constraints && cp $(CONSTRAINTS) eco/synth.sdc $(ECO)/constraints/ && \
	  $(SYNTHESIS) $(TOP) $(ECO)/synth $(ECO)/constraints/synth.sdc $(THREADS) $(ECO_RTL) > $(ECO)/synth.log 2>&1 \
	  || { tail -20 $(ECO)/synth.log; false; })

# edit list: the changed registers' and macro pins' cones, with the layout's
# nets wherever they compute the same
eco-cones: eco-synth $(ECO_FROM)
	$(call stage,eco-cones,$(KEYS)/eco-synth $(KEYS)/$(ECO_FROM) eco/start.tcl scripts/eco_cones.py,$(ECO)/cones/edits.tcl,\
	  mkdir -p $(ECO)/cones && LAYOUT_DATABASE=$(ECO_START) LAYOUT_NETLIST=$(ECO)/cones/start.v \
	  $(LAYOUT_SCRIPT) eco/start.tcl > $(ECO)/start.log 2>&1 && \
	  python3 scripts/eco_cones.py $(ECO)/cones $(ECO)/cones/start.v $(ECO)/synth/synth.v \
	  $(ECO_LIBERTY) > $(ECO)/cones.log 2>&1 || { tail -20 $(ECO)/cones.log; false; })

# edit, legalisation, repair of the new nets and incremental global routing
eco-edit: eco-cones
	$(call stage,eco-edit,$(KEYS)/eco-cones eco/edit.tcl $(FLOW_CONFIG) $(TOOLS_DIR)/eco.mk,$(ECO_RESULTS)/eco_3_grt.odb,\
	  mkdir -p $(ECO_RESULTS) && $(ECO_ENV) $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/edit.tcl) RUN_LOG_NAME_STEM=eco_edit \
	  > $(ECO)/edit.log 2>&1 || { tail -20 $(ECO)/edit.log; false; })

# detailed routing and repair on extracted wires
eco-route: eco-edit
	$(call stage,eco-route,$(KEYS)/eco-edit eco/route.tcl $(TOOLS_DIR)/eco_route_repair.tcl $(TOOLS_DIR)/eco.mk $(FLOW_CONFIG),$(ECO_RESULTS)/eco_5_repair.odb,\
	  $(ECO_ENV) $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=eco_route \
	  > $(ECO)/route.log 2>&1 || { tail -20 $(ECO)/route.log; false; })

# clock nets over the slew bound after routing, mended one by one
eco-clock: eco-route
	$(call stage,eco-clock,$(KEYS)/eco-route eco/clock_fix.tcl flow/layers.tcl $(FLOW_CONFIG),$(ECO_RESULTS)/eco_6_clock.odb,\
	  $(ECO_ENV) $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/clock_fix.tcl) RUN_LOG_NAME_STEM=eco_clock \
	  > $(ECO)/clock.log 2>&1 || { tail -20 $(ECO)/clock.log; false; })

# the last routing violations, by one more detailed route, and fill
eco-close: eco-clock
	$(call stage,eco-close,$(KEYS)/eco-clock eco/close.tcl flow/layers.tcl $(FLOW_CONFIG),$(ECO_RESULTS)/6_1_fill.odb,\
	  $(ECO_ENV) $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/close.tcl) RUN_LOG_NAME_STEM=eco_close \
	  > $(ECO)/close.log 2>&1 || { tail -20 $(ECO)/close.log; false; })

# the flow's final report and GDS, as for the release
eco-final: eco-close
	$(call stage,eco-final,$(KEYS)/eco-close $(FLOW_CONFIG) flow/via_resistance.tcl flow/final_timing.tcl \
	  scripts/clock_report.tcl flow/gds_pins.py,$(ECO_RESULTS)/6_final.gds,\
	  cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  $(ECO_FLOW) do-6_report > $(ECO)/final.log 2>&1 && $(ECO_FLOW) do-gds >> $(ECO)/final.log 2>&1 && \
	  klayout -b -rd source=$(ECO_RESULTS)/6_1_merged.gds -rd target=$(ECO_RESULTS)/6_final.gds -r flow/gds_pins.py \
	  > $(ECO)/gds_pins.log 2>&1)

# the picture of the ECO's layout in its run record
eco-picture: eco-final
	$(call stage,eco-picture,$(KEYS)/eco-final flow/picture.tcl,runs/14-release-1.2-layout.png,\
	  LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_PICTURE=runs/14-release-1.2-layout.png QT_QPA_PLATFORM=offscreen \
	  timeout 900 openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO)/picture.log 2>&1)

# the sign-off's [frozen] table, from the start and the ECO's DEF
ECO_FROZEN = python3 scripts/eco_frozen.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def

eco-frozen:
	$(ECO_FROZEN) signoff/fseq-eco.frozen.toml

check-eco-frozen:
	@mkdir -p $(ECO)
	$(ECO_FROZEN) $(ECO)/fseq-eco.frozen.toml
	@diff signoff/fseq-eco.frozen.toml $(ECO)/fseq-eco.frozen.toml \
	  || { echo "signoff/fseq-eco.frozen.toml differs from the ECO's layout: run make eco-frozen"; false; }

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
