# synthesis: gatesyn
SYNTHESIS = gatesyn $(TOOLS_DIR)/synth.tcl

# place and route: laypnr, under the stock flow and for single scripts
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)
