# Slack of the routed layout at one corner, in a session of its own.
# The flow times the slow and fast corners in one session. There the port
# delays count from the one register whose arrival lies nearest the mean at
# both corners, while the sign-off, which loads one corner at a time, takes the
# register nearest that corner's own mean. This session loads one corner, as
# the sign-off does, so its port paths count from the same register.
# Environment: LAYOUT_DATABASE, LAYOUT_PARASITICS, CORNER (slow, typ or fast),
# CORNER_LIBS (the corner's Liberty files), CORNER_REPORT, MODE (func by default).
foreach name {LAYOUT_DATABASE LAYOUT_PARASITICS CORNER CORNER_LIBS CORNER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "corner_timing: $name is not set" }
}
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_DATABASE)
if {![file exists $::env(LAYOUT_PARASITICS)]} { error "corner_timing: no parasitics in $::env(LAYOUT_PARASITICS)" }
read_spef $::env(LAYOUT_PARASITICS)

# The mode's case analysis, as the sign-off applies it.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set corner $::env(CORNER)
set report [open $::env(CORNER_REPORT) w]
foreach check {max min} name {setup hold} {
  set line [format "%s %s %s: worst %.3f ns, total %.3f ns" $mode $name $corner \
    [worst_slack -$check] [total_negative_slack -$check]]
  puts "corner timing: $line"
  puts $report $line
}
# the register that each clock's port delays count from
foreach clock {clk reg_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "corner_timing: $clock has no reference register: $words" }
  set line "reference $clock: [get_full_name [lindex $words $at+1]]"
  puts "corner timing: $line"
  puts $report $line
}
close $report

report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3
