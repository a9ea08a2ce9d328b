# synthesis: gatesyn
SYNTHESIS = gatesyn $(TOOLS_DIR)/synth.tcl

# place and route: laypnr, under the stock flow and for single scripts
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)

# clock tree bounds of laypnr's own
# Skew is bounded because port registers must lie within 300 ps of the mean
# arrival, and the builder would spend up to a tenth of the period otherwise.
# The tree aims at 0.18 ns of slew at the slow corner, in buffers alone: release
# 1.0's tree reached 73 ps at the typical corner against a limit of 150 ps and
# built every leaf net as an inverter pair (run record Clock power, skew and cells of release 1.0).
export CTS_TOOL_ARGS = -max_skew 0.25 -max_slew 0.18 -no_inverters

# repair on extracted wires after detailed routing, a command of laypnr's own
export POST_DETAIL_ROUTE_TCL = $(abspath $(TOOLS_DIR)/route_repair.tcl)

# equivalence: eqcheck, on a netlist against the RTL with the synthesis hints
EQUIVALENCE = $(TOOLS_DIR)/equivalence.sh
