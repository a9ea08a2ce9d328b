# clock-pin slew, mended on the routed and repaired layout
#
# The edit judges each join of a clock net on the placement's estimates, and
# some routed leaves come out over the limit (150 ps at the typical corner;
# on the layout of commit 70d4dc2, 12 pins of two nets, run record Release
# 1.2, round 21). A tighter bound in the edit moved many joins and copies at
# once and cost setup on the register file's paths (rounds 24 and 25), so the
# few nets over the bound are mended here, one by one, on extracted wires:
#
# * a net with new registers on it: they move to a copy of its driver (a
#   buffer of at least the fourth size, or the same clock gate) that stands
#   beside them, its input on the driver's own input net;
# * a net without them is routed again, since the router may have moved its
#   wires to make room for the ECO's; and where its driver's input net
#   carries the clock input of one of the edit's copies, that input moves one
#   level up, to the net that feeds the input net's driver. (On the layout of
#   commit 70d4dc2, a clock gate's net of six registers had 85 um of wire
#   where release 1.1 has 75, and moving the copy's input alone took its
#   slew from 0.251 to 0.249 ns.)
#
# Only the changed nets are routed again. The bound is 0.240 ns at the slow
# corner: over the layout of commit 70d4dc2, the typical corner's clock-pin
# slew was 0.62 times the slow corner's (0.182/0.290 and 0.152/0.246 ns).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_RESULTS)/eco_5_repair.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
source $::env(FLOW_SCRIPTS)/corner_rules.tcl
source $::env(FLOW_SCRIPTS)/layers.tcl
set block [ord::get_db_block]
set ::db [ord::get_db]
set bound 0.240

set held {}
set file [open $::env(ECO_RESULTS)/eco_held.txt]
while {[gets $file name] >= 0} { dict set held $name 1 }
close $file

proc pin_slew {pin} {
  with_output_to_variable text [list report_slews -scenes slow -digits 6 $pin]
  if {[regexp {\^ [0-9.e+-]+:([0-9.e+-]+) v [0-9.e+-]+:([0-9.e+-]+)} $text -> rise fall]} {
    return [expr {max($rise, $fall)}]
  }
  error "no slew read at [get_full_name $pin]"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc is_gate {inst} { expr {$inst ne "" && [string match *lgcp* [[$inst getMaster] getName]]} }
proc is_buffer {inst} { expr {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} }
proc clock_input {inst} { expr {[is_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]} }
proc clock_output {inst} { expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]} }

# the clock nets with a register pin over the bound
proc over_bound {} {
  global block bound
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    if {$slew <= $bound} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} continue
    set name [[$iterm getNet] getName]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} { dict set nets $name $slew }
  }
  return $nets
}

# the slow corner's extraction, as the timer reads it
proc extract_slow {} {
  extract_parasitics -ext_model_file $::slow_rules
  set spef $::env(ECO_RESULTS)/eco_clock_fix.spef
  write_spef $spef
  read_spef -corner slow $spef
}
extract_slow
set over [over_bound]
puts "clock fix: [dict size $over] clock nets with a pin over $bound ns at the slow corner"

global_route -start_incremental
set changed {}
set copies 0
dict for {name slew} $over {
  set net [$block findNet $name]
  set driver [driver_of $net]
  if {![is_gate $driver] && ![is_buffer $driver]} {
    puts "clock fix: $name ([format %.3f $slew] ns) has no gate or buffer as its driver; left as it is"
    continue
  }
  set new {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![dict exists $held [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend new $inst
    }
  }
  if {[llength $new]} {
    # a copy of the driver beside the new registers
    incr copies
    set master [[$driver getMaster] getName]
    if {$master in {sg13g2_buf_1 sg13g2_buf_2}} { set master sg13g2_buf_4 }
    set copy [odb::dbInst_create $block [$::db findMaster $master] "eco_clock_copy_fix_$copies"]
    set copy_net [odb::dbNet_create $block "eco_clock_net_fix_$copies"]
    $copy_net setSigType CLOCK
    [clock_input $copy] connect [[clock_input $driver] getNet]
    [clock_output $copy] connect $copy_net
    if {[is_gate $driver]} {
      foreach pin {GATE SCE} { [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet] }
    }
    set first [lindex $new 0]
    $copy setLocation {*}[$first getLocation]
    $copy setPlacementStatus PLACED
    foreach inst $new {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $copy_net
    }
    foreach item [list $net $copy_net [[clock_input $driver] getNet]] { dict set changed [$item getName] $item }
    puts "clock fix: $name ([format %.3f $slew] ns): [llength $new] new registers to [$copy getName] ($master), its input on [[[clock_input $driver] getNet] getName]"
    continue
  }
  # A net of the start: the router may have moved its wires to make room,
  # so it is routed again, and a copy's clock input on the input net of its
  # driver moves one level up.
  dict set changed $name $net
  puts "clock fix: $name ([format %.3f $slew] ns): routed again"
  set input_net [[clock_input $driver] getNet]
  set above [driver_of $input_net]
  if {![is_buffer $above]} continue
  set parent [[$above findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match eco_clock_copy_* [$inst getName]]} continue
    $iterm disconnect
    $iterm connect $parent
    dict set changed [$input_net getName] $input_net
    dict set changed [$parent getName] $parent
    puts "clock fix: $name: [$inst getName]'s input from [$input_net getName] to [$parent getName]"
  }
}

# the copies take free sites beside their registers; every other cell stays
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_clock_copy_fix_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "clock fix: [dict size $changed] clock nets routed again"
global_route -end_incremental
set report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1

# Where a violation stays, the nets that it names are routed again from the
# global routes, four times at most, as in the close stage.
for {set call 0} {$call < 4 && [file size $report] > 0} {incr call} {
  set channel [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "clock fix: [llength $names] nets in violations routed again"
  global_route -end_incremental
  detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
}
# Violations that stay go on to the close stage, whose route check fails
# on them; the slews are read again only on a clean route, since extraction
# refuses shorts.
if {[file size $report] > 0} {
  puts "clock fix: violations stay (see $report); the close stage routes them again"
} else {
  extract_slow
  set over [over_bound]
  dict for {name slew} $over { puts "clock fix: after, $name [format %.3f $slew] ns" }
  puts "clock fix: after, [dict size $over] clock nets with a pin over $bound ns at the slow corner"
}
write_db $::env(ECO_RESULTS)/eco_6_clock.odb
