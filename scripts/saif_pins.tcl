lassign $argv netlist net_saif pin_saif
source [file join [file dirname [info script]] netlist.tcl]

# The simulator writes the activity of the netlist's nets, while the power
# analysis reads it at cell pins, so each net's figures go to every pin on it.
if {[catch {read_netlist $netlist} message]} {
  puts "FAIL  activity: $message"
  exit 1
}

set channel [open $net_saif]
set text [read $channel]
close $channel
if {![regexp {\(TIMESCALE\s+([^)]*)\)} $text -> timescale] || ![regexp {\(DURATION\s+(\d+)\)} $text -> duration]} {
  puts "FAIL  activity: no timescale or duration in $net_saif"
  exit 1
}

# netlist names without their escape
foreach net [array names driver] { set plain([string trimleft $net \\]) $net }
foreach net [array names loads] { set plain([string trimleft $net \\]) $net }

set nets 0
set matched 0
set port_lines {}
array set by_instance {}
foreach {- name figures} [regexp -all -inline -line {^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$} $text] {
  incr nets
  set written $name
  set name [string map {\\ {}} $name]
  if {![info exists plain($name)]} continue
  incr matched
  set net $plain($name)
  set ends {}
  if {[info exists driver($net)]} { lappend ends $driver($net) }
  if {[info exists loads($net)]} { lappend ends {*}$loads($net) }
  foreach end $ends {
    lassign $end instance pin
    if {$instance eq "PORT"} {
      lappend port_lines "($written $figures)"
    } elseif {$instance ne "ASSIGN"} {
      lappend by_instance([string trimleft $instance \\]) "($pin $figures)"
    }
  }
}
if {$nets == 0} {
  puts "FAIL  activity: no net in $net_saif"
  exit 1
}

set channel [open $pin_saif w]
puts $channel "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )"
puts $channel "(TIMESCALE $timescale)\n(DURATION $duration)\n(INSTANCE fseq_tb\n(INSTANCE dut\n(NET"
puts $channel [join $port_lines \n]
puts $channel ")"
set pin_count 0
foreach instance [array names by_instance] {
  puts $channel "(INSTANCE $instance\n(NET\n[join $by_instance($instance) \n]\n)\n)"
  incr pin_count [llength $by_instance($instance)]
}
puts $channel ")\n)\n)"
close $channel
puts [format "      %d of %d nets of the run found in the netlist, %d cell pins written" $matched $nets $pin_count]
exit [expr {$matched == 0}]
