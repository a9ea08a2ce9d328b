set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set reports $::env(ROUTE_REPORTS)
file mkdir $reports
set memories {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# one corner a session
# With both corners loaded, the port budgets' mean clock arrival mixes them, so
# each corner is timed in a session of its own, as in sign-off. The slow
# session also writes the netlist and the layout reports.
set corner $::env(ROUTE_CORNER)
array set stdcell {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
define_corners $corner
# The cells' Liberty is the platform's copy, which the flow and sign-off read.
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell($corner).lib
foreach memory $memories {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib
}
read_db $::env(LAYOUT_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist for the equivalence check
if {$corner eq "slow"} {
  write_verilog $::env(ROUTE_NETLIST)
}

# parasitics first, so that the port budgets count from the mean clock
# arrival over the extracted wires, as in sign-off
# The kit's rules are nominal. Sign-off reads the slow corner at 1.12 times
# their capacitance and the fast corner at 0.88 times, and so does this check.
source $platform/setRC.tcl
set ::env(RCX_RULES) $platform/rcx_patterns.rules
set ::env(RESULTS_DIR) $reports
source flow/corner_rules.tcl
extract_parasitics -for_timing -ext_model_file [expr {$corner eq "slow" ? $::slow_rules : $::fast_rules}]

# constraints as the flow reads them after the tree
# A constraint that names an object the design lacks is reported while the
# file is read, in the session's log.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# timing
report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/setup_$corner.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/hold_$corner.rpt
if {$corner ne "slow"} {
  exit
}
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks > $reports/check_setup.rpt

# macros
set report [open $reports/macros.rpt w]
set die [$block getDieArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend problems "off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  puts $report "[$inst getName] [format {%.2f %.2f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] [$inst getOrient] [expr {[llength $problems] ? [join $problems {, }] : {legal}}]"
}
close $report
# check_placement stops the session on a fault, so its message is kept instead
set report [open $reports/placement.rpt w]
if {[catch {check_placement -verbose} message]} {
  puts $report "placement illegal: $message"
} else {
  puts $report "placement legal"
}
close $report

# supplies
set report [open $reports/supplies.rpt w]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts $report "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
puts $report "supply pins unconnected $unconnected"
close $report
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    set result "grid $net_name broken: $message"
  } else {
    set result "grid $net_name connected"
  }
  set report [open $reports/supplies.rpt a]
  puts $report $result
  close $report
}

# routing
set report [open $reports/wiring.rpt w]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts $report "unrouted [$net getName]"
    incr unrouted
  }
}
puts $report "nets unrouted $unrouted"
close $report
