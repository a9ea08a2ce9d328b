lassign $argv netlist plusarg_file chain_count
source [file join [file dirname [info script]] netlist.tcl]

if {[catch {read_netlist $netlist} message]} {
  puts "FAIL  chains: $message"
  exit 1
}

# scan loads of a net
# Hold buffers and inverters may sit between a flop and the next scan input,
# so the search passes through them and counts the inversions on the way.
proc scan_loads {net} {
  global cell pins loads
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {![info exists loads($net)]} continue
    foreach load $loads($net) {
      lassign $load to pin
      if {$to eq "PORT"} {
        if {[string match {scan_out*} $pin]} { lappend found [list PORT $pin $inversions] }
      } elseif {$to eq "ASSIGN"} {
        lappend queue [list $pin $inversions]
      } elseif {[flop $cell($to)] && $pin eq "SCD"} {
        lappend found [list $to SCD $inversions]
      } elseif {[repeater $cell($to)] && [dict exists $pins($to) X]} {
        lappend queue [list [dict get $pins($to) X] $inversions]
      } elseif {[inverter $cell($to)]} {
        lappend queue [list [dict get $pins($to) Y] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

set failed 0
set on_chain 0
set lengths {}
set plusargs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set inversions 0
  set end ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      set end "[llength $next] scan loads after $length flops: [lrange $next 0 3]"
      break
    }
    lassign [lindex $next 0] to pin step
    set inversions [expr {$inversions + $step}]
    if {$to eq "PORT"} {
      if {$pin eq "scan_out\[$chain\]"} { set end ok } else { set end "ends on port $pin" }
      break
    }
    if {[info exists chained($to)]} {
      set end "reaches $to a second time"
      break
    }
    set chained($to) $chain
    incr length
    set net [dict get $pins($to) Q]
  }
  if {$end ne "ok"} {
    puts "FAIL  chains/$chain: scan_in\[$chain\] $end"
    set failed 1
    continue
  }
  incr on_chain $length
  lappend lengths $length
  lappend plusargs "+length$chain=$length" "+inverted$chain=[expr {$inversions % 2}]"
  puts [format "      chain %2d: %4d flops%s" $chain $length [expr {$inversions % 2 ? ", inverted" : ""}]]
}

# every flop on a chain
set flops 0
set missing {}
foreach instance [array names cell] {
  if {![flop $cell($instance)]} continue
  incr flops
  if {![info exists chained($instance)]} { lappend missing $instance }
}
if {[llength $missing]} {
  puts "FAIL  chains/coverage: [llength $missing] of $flops flops on no chain, such as [lrange $missing 0 2]"
  set failed 1
} else {
  puts "pass  chains/coverage: all $flops flops on the $chain_count chains"
}

if {!$failed} {
  set channel [open $plusarg_file w]
  puts $channel [join $plusargs \n]
  close $channel
  puts "pass  chains/trace: $chain_count chains from scan_in to scan_out, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
exit $failed
