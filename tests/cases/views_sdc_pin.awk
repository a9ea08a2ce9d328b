# The first pin under case analysis gets a name that the netlist lacks.
!done && /^set_case_analysis .*get_pins \{/ { sub(/get_pins \{/, "get_pins {missing_"); done = 1 }
{ print }
