# synthesis: gatesyn
SYNTHESIS = gatesyn $(TOOLS_DIR)/synth.tcl

# place and route: laypnr, under the stock flow and for single scripts
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)

# clock tree bounds of laypnr's own
# Skew is bounded because port registers must lie within 300 ps of the mean
# arrival, and the builder would spend up to a tenth of the period otherwise.
# The tree is built of buffers alone: release 1.0's tree built every leaf net as
# an inverter pair (run record Clock power, skew and cells of release 1.0). It
# aims at 0.21 ns of slew at the slow corner. Its wires are estimated as
# extraction finds them (parasitics.tcl), so the aim is the slew that the routed
# tree has; at 0.18 ns the same placement took 4,735 tree buffers against 3,565,
# and 2.5 mW more clock power (run record Release 1.2's clock tree).
export CTS_TOOL_ARGS = -max_skew 0.25 -max_slew 0.21 -no_inverters

# wire estimates of every stage, from the extraction rules (laypnr's forecast)
export LAYER_PARASITICS_FILE = $(abspath $(TOOLS_DIR)/parasitics.tcl)

# repair on extracted wires after detailed routing, a command of laypnr's own
export POST_DETAIL_ROUTE_TCL = $(abspath $(TOOLS_DIR)/route_repair.tcl)

# equivalence: eqcheck, on a netlist against the RTL with the synthesis hints
EQUIVALENCE = $(TOOLS_DIR)/equivalence.sh
