# extraction rules of the slow corner
# The kit's rules are nominal. Sign-off reads the slow corner at 1.12 times their
# capacitance and the fast corner at 0.88 times. This copy scales both capacitance
# columns of every table but the resistance tables, so that repairs on extracted
# wires see the slow corner's load.
set ::slow_rules $::env(RESULTS_DIR)/rcx_slow.rules
set source [open $::env(RCX_RULES)]
set target [open $::slow_rules w]
set scaled 1
while {[gets $source line] >= 0} {
  if {[regexp {^Metal\s+\d+\s+(\S+)} $line -> kind]} { set scaled [expr {![string match RES* $kind]}] }
  if {$scaled && [regexp {^\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s*$} $line -> distance coupling fringe resistance]} {
    set line [format "%s %g %g %s" $distance [expr {1.12 * $coupling}] [expr {1.12 * $fringe}] $resistance]
  }
  puts $target $line
}
close $source
close $target
