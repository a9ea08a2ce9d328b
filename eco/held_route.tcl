# Routing of the ECO's nets with every other wire held as it lies
#
# The router moves the wires of neighbouring nets wherever it routes, so an
# ECO routed on the layout's database moved some 10,000 nets of the start
# (run record Release 1.2, rounds 1 to 21). Here, in a session of its own read
# from the DEF, every net that has wires becomes a special net with the same
# shapes, which the router keeps as they are; it routes the nets without wires
# alone, and scripts/def_splice.py puts their wiring into the layout's DEF.
# Held nets give way only where a new cell's pins could not be reached past
# them. A trial: it leaves violations in channels that the held wires fill
# (5 on the edit of commit f68de8f), and no way was found to mend them with
# the held wires in place (run record Release 1.2, rounds 22 and 23).
#
# In:  ECO_DEF (the layout, with the nets to route left without wires),
#      ECO_RESULTS/eco_held.txt (the start's cells)
# Out: ECO_ROUTED_DEF (the nets routed here; the held nets' wiring left out),
#      ECO_DRC (the router's violation report)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Cells of the ECO that have a net to route: around each of their pins, held
# wires on Metal1 and Metal2 and their vias within 1.2 um give way, since the
# router reaches a pin on those layers (with none released, it found no access
# to 463 pins, run record Release 1.2, round 22).
set start {}
set file [open $::env(ECO_RESULTS)/eco_held.txt]
while {[gets $file name] >= 0} { dict set start $name 1 }
close $file
proc unrouted {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"}
}
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(ECO_PIN_HALO) * $dbu)}]
set bin [expr {4 * $dbu}]
array set pin_boxes {}
set cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set open 0
  foreach iterm [$inst getITerms] { if {[unrouted [$iterm getNet]]} { set open 1; break } }
  if {!$open} continue
  incr cells
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x1 [expr {[$box xMin] - $halo}]; set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]; set y2 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        lappend pin_boxes($bx,$by) [list $x1 $y1 $x2 $y2]
      }
    }
  }
}
proc near_pin {x1 y1 x2 y2} {
  global pin_boxes bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![info exists pin_boxes($bx,$by)]} continue
      foreach box $pin_boxes($bx,$by) {
        lassign $box a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { return 1 }
      }
    }
  }
  return 0
}

# Held nets near those pins give way: their wires go. Clock nets give way as
# others do: with all clock nets held, 19 pins had no access. As special
# nets, the held clock nets lose their wider rule's spacing, so that new
# wires pass them at the least spacing (run record Release 1.2, round 23).
set released 0
set to_route 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} { incr to_route; continue }
  set it [odb::dbWireShapeItr]
  $it begin $wire
  while {[$it next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in {Metal1 Metal2} && [near_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      odb::dbWire_destroy $wire
      incr released
      break
    }
  }
}

# every other net with wires is held: its shapes become special wires
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set it [odb::dbWireShapeItr]
  $it begin $wire
  while {[$it next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held route: $cells cells to reach, $to_route nets to route, $released held nets give way to their pins, $held held"

# The held wires already take their share of each layer, so the global
# router's own adjustment is small.
set_routing_layers -signal Metal2-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} { set_global_routing_layer_adjustment $layer 0.1 }
global_route -allow_congestion
set report $::env(ECO_DRC)
detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1

proc release {net} {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}

# Where violations stay, their nets are routed again, three times at most.
# Held nets stay held: set free around the violations, even within 3 um,
# hundreds of them overflowed the global routes of a crowded channel, since
# the global router keeps counting their old wires as blockages (run record
# Release 1.2, round 23).
for {set round 1} {$round <= 3 && [file size $report] > 0} {incr round} {
  set channel [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "held route: round $round, [llength $names] nets in violations routed again"
  global_route -end_incremental
  detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1
}

proc release {net} {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}

check_antennas

# the held nets' wiring stays in the layout's DEF
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { release $net }
}
write_def $::env(ECO_ROUTED_DEF)
