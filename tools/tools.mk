# synthesis: gatesyn
SYNTHESIS = gatesyn $(TOOLS_DIR)/synth.tcl

# place and route: laypnr, under the stock flow and for single scripts
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)

# repair on extracted wires after detailed routing, a command of laypnr's own
export POST_DETAIL_ROUTE_TCL = $(abspath $(TOOLS_DIR)/route_repair.tcl)

# equivalence: eqcheck, on a netlist against the RTL with the synthesis hints
EQUIVALENCE = $(TOOLS_DIR)/equivalence.sh
