# core clock
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# mission mode
# Scan mode is static low outside test, so the resets come from their
# synchronisers.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable is static low as well. The layout flow leaves it free, so that the
# shift paths between neighbouring flops get hold repair at the core period. In
# test scan enable changes at least 3.2 ns after a clk edge and 40 ns before the
# edge that samples it, as scan_enable_setup and scan_enable_hold in
# scripts/scan_shift_tb.sv assert, so it is timed over five core periods with
# the hold check on the launching edge.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_multicycle_path 5 -setup -from [get_ports scan_en]
  set_multicycle_path 4 -hold -from [get_ports scan_en]
}

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] interfaces.sdc]
source [file join [file dirname [info script]] crossing.sdc]
