lassign $argv report limit

# port registers off the mean arrival
# The clock report lists, for each corner and interface, the register farthest
# from its clock's mean arrival. Every interface must appear at both corners.
if {[catch {open $report} file]} {
  puts "FAIL  ports: $file"
  exit 1
}
set failed 0
set seen {}
set in_table 0
while {[gets $file line] >= 0} {
  if {[regexp {^corner\s+interface\s+clock\s+registers} $line]} {
    set in_table 1
    continue
  }
  if {!$in_table || [string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s*$} $line -> corner interface clock count offset]} {
    puts "FAIL  ports: unread line in $report: $line"
    set failed 1
    continue
  }
  lappend seen $corner/$interface
  if {$offset > $limit} {
    puts [format "FAIL  ports/%s/%s: %d registers on %s, farthest %.3f ns off the mean (at most %.3f)" \
      $corner $interface $count $clock $offset $limit]
    set failed 1
  } else {
    puts [format "pass  ports/%s/%s: %d registers on %s, farthest %.3f ns off the mean (at most %.3f)" \
      $corner $interface $count $clock $offset $limit]
  }
}
close $file

foreach corner {slow fast} {
  foreach interface {s_axis_ reg_ fire_ sns_} {
    if {"$corner/$interface" ni $seen} {
      puts "FAIL  ports/$corner/$interface: not in $report"
      set failed 1
    }
  }
}
puts [expr {$failed ? "port registers: failed" : "port registers: passed"}]
exit $failed
