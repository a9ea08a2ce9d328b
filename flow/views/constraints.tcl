set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set stdcell {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# one corner a session
# Port budgets count from the register whose clock arrival is nearest the mean,
# and that mean differs by corner: with several corners loaded one reference pin
# served them all, and the fast file read a hold miss that sign-off, a corner at
# a time, does not. Each file therefore holds one mode at one corner.
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell($corner).lib
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib
}
read_db $::env(LAYOUT_DATABASE)
read_spef -corner $corner $::env(VIEWS_SPEF)

# the mode as sign-off reads it
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)

# The written file sources nothing, and holds each port budget as a number
# against the clock's ideal edge at its pin: the budget plus the clock's mean
# register clock arrival at this corner for an input, less it for an output,
# which is how the specification counts them. A reference register's clock pin,
# as the constraints name one, is read by one timer at its early arrival and by
# another at its late one, 0.12 ns apart at the fast corner, and the written
# file then read a hold miss at fire_line[4] in the layout tool that the
# sign-off's timer did not.
set means [dict create]
foreach clock {clk reg_clk} { dict set means $clock [mean_clock_arrival $clock] }
set written [file rootname $::env(VIEWS_SDC)].raw.sdc
write_sdc $written
set file [open $written]
set lines [split [read $file] \n]
close $file
set out {}
set rewritten 0
foreach line $lines {
  # The timer names the corner's library in each set_driving_cell. The cells
  # are named alone, so that a session with another copy of the library reads
  # the file.
  set line [regsub {(set_driving_cell) -library \S+} $line {\1}]
  if {[regexp {^(set_(input|output)_delay) ([-\d.eE+]+) (.*-clock \[get_clocks \{(\S+)\}\].*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} $line -> command kind value middle clock rest]} {
    if {[string match *-clock_fall* $middle] || ![dict exists $means $clock]} { error "unexpected port delay: $line" }
    set mean [dict get $means $clock]
    set value [expr {$kind eq "input" ? $value + $mean : $value - $mean}]
    set line [format "%s %.4f %s %s" $command $value $middle $rest]
    incr rewritten
  }
  if {[string match *-reference_pin* $line]} { error "a reference pin is left in: $line" }
  lappend out $line
}
if {!$rewritten} { error "no port delay with a reference pin was written" }
set file [open $::env(VIEWS_SDC) w]
puts $file [format "# fseq, mode %s, corner %s: port delays count from the registers' mean clock arrival at this corner, %.4f ns for clk and %.4f ns for reg_clk, and are written as numbers against each clock's ideal edge at its pin." \
  $mode $corner [dict get $means clk] [dict get $means reg_clk]]
puts -nonewline $file [join $out \n]
close $file
file delete $written

set report [open $::env(VIEWS_REPORT) w]
puts $report [format "slack %s setup %.4f hold %.4f" $corner [worst_slack -max] [worst_slack -min]]
puts $report [format "mean clk %.4f reg_clk %.4f delays %d" [dict get $means clk] [dict get $means reg_clk] $rewritten]
close $report
