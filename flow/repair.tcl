# port budgets after the tree
# The constraints are read again with the tree built, so that port delays count
# from the registers' mean clock arrival before timing is repaired.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

estimate_parasitics -placement

# the tree as built, before any repair
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock.rpt
source $::env(PROJECT_DIR)/scripts/clock_report.tcl

# buffers at the clock ports
# The tree builder may hang many first-level buffers straight on a clock port,
# more than the kit's fanout limit of eight. They are taken, eight at most and
# in order along the strip, behind buffers at the centre of each group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk reg_clk} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $port] -filter "direction == input"] {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend loads [list $x $y [get_full_name $pin]]
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [lmap load $group { lindex $load 2 }]] \
      -location [list $x $y] -buffer_name clkbuf_port_$port -net_name clknet_port_$port
    puts "clock port $port: [llength $group] loads behind a buffer at ([format %.1f $x], [format %.1f $y]) um"
  }
}

# clock tree buffers sized down within the slew bound and the latest arrival
source $::env(FLOW_SCRIPTS)/clock_power.tcl
clock_power_size_down $::env(CLOCK_POWER_SLEW) $::env(CLOCK_POWER_REGISTER_SLEW)
clock_power_lift_early $::env(CLOCK_POWER_SPREAD)
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/4_clock_sized.rpt
source $::env(PROJECT_DIR)/scripts/clock_report.tcl

repair_timing_helper
detailed_placement
