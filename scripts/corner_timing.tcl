# one corner a session
# The flow's later stages read the constraints as written after the tree, whose
# port delays count from the register that lay nearest the mean on the tree's
# estimated wires. Here they are read afresh on the routed layout, one corner
# at a time as the sign-off reads them.
foreach name {LAYOUT_DATABASE LAYOUT_PARASITICS CORNER CORNER_LIBS CORNER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "corner_timing: $name is not set" }
}
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_DATABASE)
if {![file exists $::env(LAYOUT_PARASITICS)]} { error "corner_timing: no parasitics in $::env(LAYOUT_PARASITICS)" }
read_spef $::env(LAYOUT_PARASITICS)

# mode as the sign-off reads it
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# worst slack and reference registers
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
