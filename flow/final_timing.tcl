# parasitics of each corner
# The extraction rules are nominal. As in sign-off, the slow corner reads their
# capacitance 1.12 times and the fast corner 0.88 times.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} { utl::error FLW 601 "no parasitics in $spef" }
foreach corner {slow fast} scale {1.12 0.88} {
  set corner_spef $::env(RESULTS_DIR)/6_final_$corner.spef
  exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $spef > $corner_spef
  read_spef -corner $corner $corner_spef
}

# slack at both corners
set summary [open $::env(REPORTS_DIR)/6_timing_summary.rpt w]
foreach corner {slow fast} {
  foreach check {max min} name {setup hold} {
    set line [format "%s %s: worst %.3f ns, total %.3f ns" $name $corner \
      [worst_slack -$check -corner $corner] [total_negative_slack -$check -corner $corner]]
    puts "timing: $line"
    puts $summary $line
  }
}
close $summary

set report $::env(REPORTS_DIR)/6_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 3 >> $report
report_checks -path_delay max -corner slow -slack_max 0.0 -group_path_count 1000 \
  -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/6_setup_violations.rpt
report_checks -path_delay min -corner fast -slack_max 0.0 -group_path_count 1000 \
  -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/6_hold_violations.rpt

# clock arrival and skew
source $::env(PROJECT_DIR)/scripts/clock_report.tcl
