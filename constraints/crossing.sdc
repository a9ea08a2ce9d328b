# register port crossing
# Request, address and data cross into clk behind the synchronised request, and read
# data and acknowledge cross back behind the synchronised acknowledge. Each such path
# is bounded to one core period, so that the held bus has settled before its
# synchroniser strobe arrives.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# The two clocks are asynchronous and have no hold relation. The bound above still
# holds every crossing path.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
