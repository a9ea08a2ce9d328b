# edit, place and route globally the thermal trip on release 1.1's layout
# Incremental global routing only sees edits made between its start and its
# end, so the edit, the legalisation and the repair share one session. Each is
# still written as a database of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(FLOW_SCRIPTS)/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
global_route -start_incremental

# edit list
set ::created {}
set ::listed {}
set ::touched_names {}
set ::released {}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc attach {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on [$inst getName]" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched_names [$old getName]
    lappend ::released $old
  }
  set net [net_named $name]
  $iterm connect $net
  lappend ::touched_names $name
}

# Names from the netlist keep their brackets escaped, as the layout's own
# instances do, so that the DEF and the parasitics name them alike.
proc new_inst {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $::block $cell [string map {[ \\[ ] \\]} $name]]
  lappend ::created $inst
  dict set ::listed $inst $name
  return $inst
}

proc cell {name master pins} {
  set inst [new_inst $name $master]
  foreach {pin net} $pins { attach $inst $pin $net }
}

proc flop {name master output} {
  set inst [new_inst $name $master]
  attach $inst Q $output
  lappend ::flops $inst
}

proc connect {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  attach $inst $pin $net
}

# a register's clock and scan place are taken from a register nearby
set ::flops {}
set ::clock_from {}
set ::scan_from {}
set ::gates {}
set ::aliases {}

proc clock {name siblings} { dict set ::clock_from $name $siblings }
proc scan {name siblings} { dict set ::scan_from $name $siblings }
proc alias {name nets} { dict set ::aliases $name $nets }
proc gate {name master enable output peers} {
  set inst [new_inst $name $master]
  attach $inst GATE $enable
  attach $inst GCLK $output
  dict set ::gates $name $peers
}

source $::env(ECO_EDITS)

# new cells at the centre of what they connect
# The pins that a cell drives count three times, so that a cone gathers at the
# register or macro pin that it feeds. Nets of more than sixteen pins, such as
# the slot count, and the outputs of the new registers, which reach across the
# block (TRIP_LIMIT, TRIP, silent), do not count.
proc centre {inst} {
  set x 0.0
  set y 0.0
  set weight 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set others [$net getITerms]
    if {[llength $others] > 17} continue
    if {![$iterm isOutputSignal] && [dict exists $::new_outputs [$net getName]]} continue
    set factor [expr {[$iterm isOutputSignal] ? 3.0 : 1.0}]
    foreach other $others {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      set box [$peer getBBox]
      set x [expr {$x + $factor * ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + $factor * ([$box yMin] + [$box yMax]) / 2}]
      set weight [expr {$weight + $factor}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + $factor * ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + $factor * ([$box yMin] + [$box yMax]) / 2}]
      set weight [expr {$weight + $factor}]
    }
  }
  if {$weight == 0} { return {} }
  return [list [expr {int($x / $weight)}] [expr {int($y / $weight)}]]
}

proc place_at {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

proc place_cells {cells} {
  for {set round 0} {$round < 40} {incr round} {
    set unplaced 0
    foreach inst $cells {
      set point [centre $inst]
      if {$point eq {}} { incr unplaced } else { place_at $inst $point }
    }
    if {$unplaced == 0 && $round >= 8} break
  }
  foreach inst $cells {
    if {![$inst isPlaced]} { error "[$inst getName] connects nothing placed" }
  }
}

proc distance {a b} {
  set p [$a getLocation]
  set q [$b getLocation]
  return [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
}

proc nearest {inst names} {
  set best ""
  set best_distance 0
  foreach name $names {
    set other [$::block findInst $name]
    if {$other eq "NULL"} { error "no instance $name" }
    set d [distance $inst $other]
    if {$best eq "" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}

# A new register joins the leaf net of a register clocked alike. Where its
# data input comes from a net of the layout, that register is the one nearest
# to a pin of the net, so that the net grows least; otherwise the one nearest
# to its data pins. Among registers nearly as near, a leaf net with room
# within the kit's fanout limit of eight comes first.
proc old_pins {inst} {
  set points {}
  foreach other [[[$inst findITerm D] getNet] getITerms] {
    set peer [$other getInst]
    if {$peer eq $inst || ![$peer isPlaced] || [dict exists $::created_names [$peer getName]]} continue
    lappend points [$peer getLocation]
  }
  return $points
}

proc nearest_leaf {inst names} {
  set points [old_pins $inst]
  if {[llength $points] == 0} { set points [list [$inst getLocation]] }
  set ranked {}
  foreach name $names {
    set other [$::block findInst $name]
    set q [$other getLocation]
    set best -1
    foreach point $points {
      set d [expr {abs([lindex $q 0] - [lindex $point 0]) + abs([lindex $q 1] - [lindex $point 1])}]
      if {$best < 0 || $d < $best} { set best $d }
    }
    lappend ranked [list $best $other]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set reach [expr {max(1.5 * [lindex $ranked 0 0], [lindex $ranked 0 0] + 40000)}]
  foreach entry $ranked {
    if {[lindex $entry 0] > $reach} break
    set other [lindex $entry 1]
    if {[llength [[[$other findITerm CLK] getNet] getITerms]] <= 8} { return $other }
  }
  return [lindex $ranked 0 1]
}

# a register after another in its scan chain
proc scan_after {inst previous} {
  set output [[$previous findITerm Q] getNet]
  set next ""
  foreach iterm [$output getITerms] {
    set peer [$iterm getInst]
    if {$peer eq $previous} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
  }
  if {$next eq ""} {
    # through the chain's hold buffers, or to the scan output
    foreach iterm [$output getITerms] {
      set peer [$iterm getInst]
      if {$peer eq $previous} continue
      set master [[$peer getMaster] getName]
      if {[string match sg13g2_dlygate* $master] || [string match sg13g2_buf* $master]} {
        set ahead [[$peer findITerm X] getNet]
        foreach far [$ahead getITerms] {
          if {[[$far getMTerm] getName] eq "SCD"} { set next $iterm }
        }
        if {[llength [$ahead getBTerms]] > 0} { set next $iterm }
      }
    }
  }
  attach $inst SCD [$output getName]
  attach $inst SCE [[[$previous findITerm SCE] getNet] getName]
  if {$next ne ""} {
    attach [$next getInst] [[$next getMTerm] getName] [[[$inst findITerm Q] getNet] getName]
  }
  puts "scan: [$inst getName] after [$previous getName]"
}

# first places from the data pins
set ::created_names {}
foreach inst $::created { dict set ::created_names [$inst getName] 1 }
set ::new_outputs {}
foreach inst $::flops { dict set ::new_outputs [[[$inst findITerm Q] getNet] getName] 1 }
set logic {}
foreach inst $::created {
  if {[lsearch -exact $::flops $inst] < 0 && ![dict exists $::gates [$inst getName]]} { lappend logic $inst }
}
place_cells $::created

# A new gate stands beside the nearest gate of the same clock, on its clock
# net and test enable, and its registers beside it.
dict for {name peers} $::gates {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  set peer [nearest $inst $peers]
  attach $inst CLK [[[$peer findITerm CLK] getNet] getName]
  attach $inst SCE [[[$peer findITerm SCE] getNet] getName]
  place_at $inst [$peer getLocation]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} { place_at [$iterm getInst] [$peer getLocation] }
  }
  puts "clock: $name beside [$peer getName]"
}

# A new register stands beside the register whose leaf net it joins, and takes
# that register's reset and the place after it in its chain.
foreach inst $::flops {
  set name [dict get $::listed $inst]
  if {[dict exists $::clock_from $name]} {
    set peer [nearest_leaf $inst [dict get $::clock_from $name]]
    attach $inst CLK [[[$peer findITerm CLK] getNet] getName]
    place_at $inst [$peer getLocation]
    puts "clock: $name beside [$peer getName]"
  } else {
    set peer [nearest $inst [dict get $::scan_from $name]]
  }
  attach $inst RESET_B [[[$peer findITerm RESET_B] getNet] getName]
  scan_after $inst $peer
}

# the logic again, between registers that now stand where they belong
place_cells $logic

# a net that a buffer tree repeats is taken from the copy nearest the cell
set realiased 0
foreach inst $::created {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $::aliases [$net getName]]} continue
    set best ""
    set best_distance 0
    foreach name [dict get $::aliases [$net getName]] {
      set candidate [$::block findNet $name]
      foreach pin [$candidate getITerms] {
        if {![$pin isOutputSignal]} continue
        set d [distance $inst [$pin getInst]]
        if {$best eq "" || $d < $best_distance} {
          set best $name
          set best_distance $d
        }
      }
    }
    if {$best ne "" && $best ne [$net getName]} {
      attach $inst [[$iterm getMTerm] getName] $best
      incr realiased
    }
  }
}
puts "eco: $realiased inputs taken from a nearer copy of their net"

# cells that drive nothing
set removed 0
set queue {}
foreach net $::released { lappend queue [$net getName] }
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $net]
  if {$net eq "NULL"} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  if {$driver ne "" && [[$driver getMaster] getType] eq "CORE" && ![string match *dfrbpq* [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} { lappend queue [$input getName] }
    }
    puts "removed: [$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
    incr removed
    odb::dbNet_destroy $net
  } elseif {$driver eq ""} {
    odb::dbNet_destroy $net
  }
}
global_connect
puts "eco: [llength $::created] cells added, $removed removed"
write_db $::env(ECO_RESULTS)/eco_1_edit.odb

# legalise the new cells, every other cell held
set created_names {}
foreach inst $::created { dict set created_names [$inst getName] 1 }
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $created_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set file [open $::env(ECO_RESULTS)/eco_held.txt w]
foreach inst $held { puts $file [$inst getName] }
close $file

# Each cell that drives a changed register or macro pin stands beside that
# pin, and the legaliser finds the new cells their sites.
foreach inst $logic {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach other [[$iterm getNet] getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [dict exists $created_names [$peer getName]]} continue
      if {[$other isInputSignal] && ([string match *dfrbpq* [[$peer getMaster] getName]] || [[$peer getMaster] isBlock])} {
        set box [$other getBBox]
        place_at $inst [list [$box xMin] [$box yMin]]
        break
      }
    }
  }
}
detailed_placement
check_placement -verbose
write_db $::env(ECO_RESULTS)/eco_2_place.odb

# repair of the new nets alone
# Unchanged cells and nets are marked untouchable, so that the repair buffers
# and sizes only what the ECO added.
set new_nets {}
foreach inst $::created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set new_nets [$net getName] $net }
  }
}
foreach inst $held { $inst setDoNotTouch 1 }
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]]} { $net setDoNotTouch 1 }
}
# The new long nets get their buffers, and the new logic its sizes and
# buffers for setup, on the placement's wire estimates; hold is repaired on
# extracted wires after detailed routing. The repair's options that keep every
# held cell in place are the layout tool's own (ECO_REPAIR_ARGS).
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 {*}$::env(ECO_REPAIR_ARGS)
detailed_placement
check_placement -verbose

# wires of every net whose pins changed, and of the repair's nets
set rerouted {}
foreach name [concat $::touched_names [dict keys $new_nets]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set rerouted $name $net }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set rerouted [$net getName] $net }
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
write_db $::env(ECO_RESULTS)/eco_3_grt_first.odb

# setup of the new logic again on the global routes, which show the detours
# that the placement's estimates miss on long nets; the repair's changes are
# routed globally in a session of their own
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.2 {*}$::env(ECO_REPAIR_ARGS)
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] $net
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
    }
  }
}
global_route -end_incremental
foreach inst $held { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst $held { $inst setPlacementStatus PLACED }
puts "eco: [dict size $rerouted] nets to route again"
set file [open $::env(ECO_RESULTS)/eco_rerouted.txt w]
puts $file [join [lsort [dict keys $rerouted]] "\n"]
close $file
write_db $::env(ECO_RESULTS)/eco_3_grt.odb
