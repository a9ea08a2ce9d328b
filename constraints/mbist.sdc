# core clock
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# bist enables
# The BIST enable registers (line buffers and tables, bank port A, bank port B)
# are held at 1 so that every macro port is timed through its BIST pins, which
# only this mode exercises. Each register drives its own macro ports alone, so
# holding the three together times each pass as it runs.
set bist_enable [get_pins -of_objects [get_cells u_mbist.bist_en*] -filter "direction == output"]
set_case_analysis 1 $bist_enable

# mission mode
# Scan mode is static low outside test, so the resets come from their
# synchronisers.
set_case_analysis 0 [get_ports scan_mode]

# scan enable is static low as well
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] crossing.sdc]
