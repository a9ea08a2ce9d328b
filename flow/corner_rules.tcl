# extraction rules of the slow and fast corners
# The kit's rules are nominal. Sign-off reads the slow corner at 1.12 times their
# capacitance and the fast corner at 0.88 times. These copies scale both
# capacitance columns of every table but the resistance tables, so that repairs
# on extracted wires see each corner's load.
proc scaled_rules {path scale} {
  set source [open $::env(RCX_RULES)]
  set target [open $path w]
  set scaled 1
  while {[gets $source line] >= 0} {
    if {[regexp {^Metal\s+\d+\s+(\S+)} $line -> kind]} { set scaled [expr {![string match RES* $kind]}] }
    if {$scaled && [regexp {^\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s*$} $line -> distance coupling fringe resistance]} {
      set line [format "%s %g %g %s" $distance [expr {$scale * $coupling}] [expr {$scale * $fringe}] $resistance]
    }
    puts $target $line
  }
  close $source
  close $target
}

set ::slow_rules $::env(RESULTS_DIR)/rcx_slow.rules
set ::fast_rules $::env(RESULTS_DIR)/rcx_fast.rules
scaled_rules $::slow_rules 1.12
scaled_rules $::fast_rules 0.88
