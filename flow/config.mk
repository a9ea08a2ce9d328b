export PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fseq
export DESIGN_NICKNAME = fseq

# design
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

# corners
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# floorplan
# The core holds the synthesized area with macros, 3,597,596 um2, at 63% as a
# 4:1 strip, in whole sites and rows: 9,957 sites of 0.48 um by 315 rows of
# 3.78 um, 4,779.36 x 1,190.70 um. The die adds the 10 um margin, rounded up to
# the site and row grid on each side.
export CORE_AREA = 10.08 11.34 4789.44 1202.04
export DIE_AREA = 0 0 4799.52 1213.38
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0

# pins
# The floorplan places the pins in their windows. The flow places them again
# within the same windows once the cells are placed.
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PLACE_PINS_ARGS = -corner_avoidance 50 -min_distance 2 -min_distance_in_tracks

# routing layers
# Signals stay on Metal2 to Metal5, and Metal1 carries pins and rails.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/layers.tcl

# macros
# Halo and channel are the floorplan's keep-outs around each SRAM.
export MACRO_PLACE_HALO = 40 40
export MACRO_CHANNEL = 150
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl

# scan
export SCAN_CHAINS = 32
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/grid.tcl

# placement
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl

# clock tree
# Leaves stay within the kit's fanout limit of 8. Every level above the
# registers' own nets asks for the non-default rule (minimum width, wider
# spacing), which cut the routed clock power by 0.6 mW in the attempts; global
# routing drops it on nets where the room is needed. The tree builder's own
# bounds on skew and slew are set with the tools (tools/tools.mk).
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -apply_ndr full $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
# Tree buffers are then sized down where every pin that they drive keeps its
# slew within this bound at the slow corner (ns), and no clock pin arrives
# later than the latest as built (flow/clock_power.tcl).
export CLOCK_POWER_SLEW = 0.21
# Buffers that drive registers keep their size, and take one size up where
# their registers' clock pins have more slew than this (ns; routing adds 0.02
# to 0.04 ns, and sign-off's 150 ps at the typical corner is about 0.25 ns at
# the slow one).
export CLOCK_POWER_REGISTER_SLEW = 0.20
# Register nets of the tree whose registers all arrive more than this before
# the latest clock pin then get a buffer ahead of them (ns).
export CLOCK_POWER_SPREAD = 0.25
export POST_CTS_TCL = $(FLOW_SCRIPTS)/repair.tcl
# After detailed routing the tree is evened out again on the slow corner's
# extraction (flow/clock_routed.tcl): buffers are sized down where the pins
# that they drive keep this slew (ns; the register bound where they drive
# registers) and no register below them arrives later than the latest as
# routed or loses the setup slack kept. On a register net whose slew the wire
# sets, the typical corner reads about 0.73 times the slow corner's slew (a
# lone register 1.1 mm from its buffer: 0.212 and 0.155 ns), so 0.19 ns keeps
# such a net under sign-off's 150 ps at the typical corner. Register nets more
# than the spread before the latest clock pin then get a buffer ahead of them,
# in up to three rounds, where their registers keep 0.15 ns of setup room
# beyond that slack.
export CLOCK_ROUTED_SLEW = 0.21
export CLOCK_ROUTED_REGISTER_SLEW = 0.19
export CLOCK_ROUTED_SETUP = 0.25
export CLOCK_ROUTED_SPREAD = 0.45
export HOLD_SLACK_MARGIN = 0.1
# Routing in the crowded centre of the die cost up to 1.1 ns of the slack that
# the repairs before it saw, on the register read multiplexer and the lanes'
# step flags, so those repairs keep 0.4 ns in hand.
export SETUP_SLACK_MARGIN = 0.4

# routing
# The repairs at global routing reroute the nets that they touch and the nets
# around them, the clock's among them, which then go round the crowded centre:
# on one tree the registers' arrivals on global routes spread over 0.38 ns
# before those repairs and 0.71 ns after them. The tree's routes are kept:
# timing is repaired before global routing, on wires estimated as extraction
# finds them, and after detailed routing, on extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1

# fill
# Fill cells alone, because the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final report
# Extraction takes the LEF's cut resistance, and timing reads each corner's own
# parasitics. The static drop is left to sign-off, which feeds the grid at its pins.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/via_resistance.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
