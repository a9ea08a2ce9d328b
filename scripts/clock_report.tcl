set block [ord::get_db_block]
set interfaces {s_axis_ reg_ fire_ sns_}

# register clock pins
# Macros and clock gates are no sinks of the tree, so they are left out. The
# arrival of a pin is the middle of its early and late rising arrivals.
proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[0-9.e+-\]+):(\[0-9.e+-\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}
proc slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 6 $pin]
  if {![regexp {\^ [0-9.e+-]+:([0-9.e+-]+) v [0-9.e+-]+:([0-9.e+-]+)} $text -> rise fall]} {
    error "no slew at [get_full_name $pin] in $corner"
  }
  expr {max($rise, $fall)}
}

foreach clock {clk reg_clk} {
  set pins($clock) {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    lappend pins($clock) $pin
    set clock_of([get_full_name [get_cells -of_objects $pin]]) [list $clock $pin]
  }
}

# port registers of each interface
# Outputs name the registers that launch to them, and inputs the registers that
# capture from them. The clock ports are no part of an interface.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach prefix $interfaces {
  set found {}
  foreach port [get_ports -quiet ${prefix}*] {
    if {[get_full_name $port] in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [lmap pin [get_fanin -to $port -startpoints_only] { get_cells -quiet -of_objects $pin }]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[info exists clock_of($name)]} { dict set found $name $clock_of($name) }
    }
  }
  if {![dict size $found]} { error "no port register found for $prefix" }
  set port_registers($prefix) $found
}

# report
if {![info exists ::env(CLOCK_REPORT)]} { set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/6_clock.rpt }
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-8s %-8s %8s %8s %8s %8s %8s %10s" corner clock sinks "least" mean latest skew "slew max"]
foreach corner {slow fast} {
  foreach clock {clk reg_clk} {
    set times {}
    set slews {}
    foreach pin $pins($clock) {
      set time [arrival $pin $corner $clock]
      dict set latency($corner) [get_full_name $pin] $time
      lappend times $time
      lappend slews [slew $pin $corner]
    }
    set mean($corner,$clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-8s %-8s %8d %8.3f %8.3f %8.3f %8.3f %10.3f" $corner $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean($corner,$clock) [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [tcl::mathfunc::max {*}$slews]]
  }
}

puts $report ""
puts $report [format "%-8s %-8s %-8s %9s %8s %8s %8s %14s" corner interface clock registers "least" latest skew "off the mean"]
foreach corner {slow fast} {
  foreach prefix $interfaces {
    foreach clock {clk reg_clk} {
      set times {}
      dict for {name entry} $port_registers($prefix) {
        lassign $entry register_clock pin
        if {$register_clock eq $clock} { lappend times [dict get $latency($corner) [get_full_name $pin]] }
      }
      if {![llength $times]} continue
      set offsets [lmap time $times { expr {abs($time - $mean($corner,$clock))} }]
      puts $report [format "%-8s %-8s %-8s %9d %8.3f %8.3f %8.3f %14.3f" $corner $prefix $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [tcl::mathfunc::max {*}$offsets]]
    }
  }
}
close $report
puts "clock report: $::env(CLOCK_REPORT)"
unset ::env(CLOCK_REPORT)
