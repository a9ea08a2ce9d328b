lassign $argv reports drc_report pending_file

set failures 0
proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts "pass  $item: $text"
  } else {
    puts "FAIL  $item: $text"
    incr failures
  }
}

proc lines_of {path} {
  if {![file readable $path]} {
    verdict 0 files/[file tail $path] "missing"
    return {}
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# pending rows of this check
# A router violation or a negative slack may stand only while its row is listed,
# and a listed row under which nothing fails must go.
set pending [dict create]
foreach line [lines_of $pending_file] {
  if {[regexp {^\s*(#|$)} $line]} continue
  regexp {^(\S+)\s*(.*)$} $line -> key reason
  dict set pending $key $reason
}
proc allowed {key failing item text} {
  global pending
  if {[dict exists $pending $key]} {
    if {$failing} {
      puts "open  $item: $text (listed under $key)"
    } else {
      verdict 0 $item "$text, but $key is still listed"
    }
  } else {
    verdict [expr {!$failing}] $item $text
  }
}

# constraints matching nothing
set unmatched {}
foreach line [concat [lines_of $reports/session_slow.log] [lines_of $reports/session_fast.log]] {
  if {[regexp {\[WARNING STA-\d+\] (.*(not found|does nothing).*)$} $line -> message]} { lappend unmatched $message }
}
verdict [expr {![llength $unmatched]}] constraints/unmatched \
  "[llength $unmatched] constraints match nothing [lrange $unmatched 0 4]"

# unconstrained endpoints and other gaps
set gaps {}
foreach line [lines_of $reports/check_setup.rpt] {
  if {[string trim $line] ne ""} { lappend gaps $line }
}
verdict [expr {![llength $gaps]}] constraints/check_setup "[llength $gaps] lines [lrange $gaps 0 5]"

# macros
set macros [lines_of $reports/macros.rpt]
set illegal [lsearch -all -inline -not -regexp $macros { legal$}]
verdict [expr {[llength $macros] == 20 && ![llength $illegal]}] macros/legal \
  "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 3]"
set placement [lines_of $reports/placement.rpt]
verdict [expr {$placement eq {{placement legal}}}] placement/legal [join $placement]

# supplies
set supplies [lines_of $reports/supplies.rpt]
set count [lindex [lsearch -inline -regexp $supplies {^supply pins unconnected \d+$}] end]
verdict [expr {$count eq "0"}] supplies/pins "[expr {$count eq "" ? "no count" : $count}] supply pins unconnected [lrange [lsearch -all -inline $supplies unconnected*] 0 3]"
foreach net {VDD VSS} {
  set line [lsearch -inline $supplies "grid $net *"]
  verdict [expr {$line eq "grid $net connected"}] supplies/$net [expr {$line eq "" ? "no grid check" : $line}]
}

# unrouted nets
set wiring [lines_of $reports/wiring.rpt]
set count [lindex [lsearch -inline -regexp $wiring {^nets unrouted \d+$}] end]
verdict [expr {$count eq "0"}] routing/unrouted "[expr {$count eq "" ? "no count" : $count}] nets unrouted [lrange [lsearch -all -inline $wiring {unrouted *}] 0 3]"

# router violations
set markers {}
foreach line [lines_of $drc_report] {
  if {[regexp {^violation type: (.*)$} $line -> type]} { lappend markers $type }
}
set types [lsort -unique $markers]
allowed route-drc [expr {[llength $markers] > 0}] routing/drc "[llength $markers] router violations $types"

# slack by corner
foreach check {setup hold} {
  set worst ""
  set where ""
  foreach corner {slow fast} {
    set found 0
    foreach line [lines_of $reports/${check}_$corner.rpt] {
      if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
        incr found
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where $corner
        }
      }
    }
    if {!$found} { verdict 0 timing/$check/$corner "no slack in the report" }
  }
  if {$worst ne ""} {
    allowed route-$check [expr {$worst < 0}] timing/$check "worst $worst ns at the $where corner"
  }
}

puts "route check: $failures failed"
exit [expr {$failures > 0}]
