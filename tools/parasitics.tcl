# wire estimates that foretell extraction
# The platform's wire values price clock wires at about two thirds of what
# extraction finds after routing (the trunk from the clk pin to the root gates
# 6.63 pF against 9.49 pF on the layout of a3b5995), and each cut at 2 ohms
# against the LEF's 20. Every stage therefore estimates from the slow corner's
# extraction rules (the corner of the skew and setup figures) and the LEF's cut
# resistance, as the repairs after routing and sign-off read the wires, and the
# clock tree is balanced on the capacitance that its routed wires will have
# (8.72 pF for that trunk, estimated from the same placement).
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
source $::env(FLOW_SCRIPTS)/corner_rules.tcl
set_extraction_rules_file -flow $::slow_rules
