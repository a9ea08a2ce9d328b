set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow typ fast}
array set stdcell {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set mode $::env(VIEWS_MODE)

# all three corners
# Port budgets count from the register whose clock arrival is nearest the mean
# at every corner loaded, so that one reference pin serves each corner.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell($corner).lib
  foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib
  }
}
read_db $::env(LAYOUT_DATABASE)
foreach corner $corners {
  read_spef -corner $corner [format $::env(VIEWS_SPEF) $corner]
}

# the mode as sign-off reads it
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)

# The written file holds the port budgets as numbers against a register's
# clock pin, and sources nothing.
write_sdc $::env(VIEWS_SDC)

# The timer names the first corner's library in each set_driving_cell. The
# cells are named alone, so that a session of any one corner reads the file.
set file [open $::env(VIEWS_SDC)]
set text [read $file]
close $file
set file [open $::env(VIEWS_SDC) w]
puts -nonewline $file [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
close $file

set report [open $::env(VIEWS_REPORT) w]
foreach corner $corners {
  puts $report [format "slack %s setup %.4f hold %.4f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
