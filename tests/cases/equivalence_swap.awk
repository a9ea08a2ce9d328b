# The first two-input AND of the netlist becomes an OR with the same pins.
!done && /^ sg13g2_and2_1 / { sub(/sg13g2_and2_1/, "sg13g2_or2_1"); done = 1 }
{ print }
