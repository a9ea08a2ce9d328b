lassign $argv netlist target_pct
source [file join [file dirname [info script]] netlist.tcl]

if {[catch {read_netlist $netlist} message]} {
  puts "FAIL  gating: $message"
  exit 1
}

# clock source of each flop
# The clock pin is followed back through buffers, inverters and assigns. It
# must end on a clock gate's output or on a clock port.
set total 0
set gated 0
array set by_source {}
set strays {}
foreach instance [array names cell] {
  if {![flop $cell($instance)]} continue
  incr total
  if {![dict exists $pins($instance) CLK]} {
    lappend strays "$instance has no clock pin"
    continue
  }
  set net [dict get $pins($instance) CLK]
  set source ""
  for {set depth 0} {$depth < 200} {incr depth} {
    if {![info exists driver($net)]} {
      set source "undriven net $net"
      break
    }
    lassign $driver($net) from pin
    if {$from eq "PORT"} {
      set source port/$pin
      break
    }
    if {$from eq "ASSIGN"} {
      set net $pin
      continue
    }
    set master $cell($from)
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set source gate
      break
    }
    if {[repeater $master]} {
      set net [dict get $pins($from) A]
      continue
    }
    set source "$master $from"
    break
  }
  if {$source eq ""} { set source "a loop at $net" }
  if {$source eq "gate"} {
    incr gated
  } elseif {![string match port/* $source]} {
    lappend strays "$instance clocked from $source"
  }
  incr by_source($source)
}

if {$total == 0} {
  puts "FAIL  gating: no flop found in $netlist"
  exit 1
}
foreach source [lsort [array names by_source]] {
  puts [format "      %-12s %6d flops" $source $by_source($source)]
}
foreach stray [lrange $strays 0 9] { puts "      $stray" }

set share [expr {100.0 * $gated / $total}]
set failed 0
if {[llength $strays]} {
  puts "FAIL  gating/sources: [llength $strays] flops are clocked neither from a clock gate nor from a clock port"
  set failed 1
}
if {$share >= $target_pct} {
  puts [format "pass  gating/share: %d of %d flops behind clock gates, %.1f%% (at least %s%%)" $gated $total $share $target_pct]
} else {
  puts [format "FAIL  gating/share: %d of %d flops behind clock gates, %.1f%% (at least %s%%)" $gated $total $share $target_pct]
  set failed 1
}
exit $failed
