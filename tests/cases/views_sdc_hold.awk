# The clock gets 2 ns of hold uncertainty, more than any hold slack of the
# layout, so the written constraints read a negative hold slack.
{ print }
END { print "set_clock_uncertainty -hold 2.0 [get_clocks {clk}]" }
