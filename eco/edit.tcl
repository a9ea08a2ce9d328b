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

# slack of each net of the layout before the edit, at its driver, on the
# placement's estimates: it decides which held nets feed new cells through a
# buffer (below)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::held_slack {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} { dict set ::held_slack [$net getName] [get_property $pin slack_max] }
  }
}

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
# block (TRIP_LIMIT, TRIP, silent), do not count. The held cells whose nets a
# new cell reads count four times more, so that the long wires lie on the new
# nets and not on held ones: at the centre of all pins, TRIP_LIMIT's write
# mux stood about 1 mm from the write data register it reads, and the trip
# comparisons 600 to 900 um from the zone sums (rounds 30 to 34 of the run
# record).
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
      set scale $factor
      if {![$iterm isOutputSignal] && [$other isOutputSignal] && ![dict exists $::created_names [$peer getName]]} {
        set scale [expr {4.0 * $factor}]
      }
      set box [$peer getBBox]
      set x [expr {$x + $scale * ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + $scale * ([$box yMin] + [$box yMax]) / 2}]
      set weight [expr {$weight + $scale}]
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

# A new register that samples a net of the layout does so through a buffer at
# that net's driver, so that the held net, which may lie on a path with little
# slack, grows by one input and a short stub alone (the layout of commit
# 0135cff missed setup by 0.355 ns where such a register's wire loaded a held
# zone decode).
proc old_driver {inst} {
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    set peer [$iterm getInst]
    if {[$iterm isOutputSignal] && [$peer isPlaced] && ![dict exists $::created_names [$peer getName]]} { return $peer }
  }
  return ""
}
set taps 0
foreach inst $::flops {
  set driver [old_driver $inst]
  if {$driver eq ""} continue
  incr taps
  set net [[[$inst findITerm D] getNet] getName]
  set buffer [new_inst "eco_tap_$taps" sg13g2_buf_2]
  attach $buffer A $net
  attach $buffer X "eco_tap_net_$taps"
  attach $inst D "eco_tap_net_$taps"
  place_at $buffer [$driver getLocation]
  puts "tap: [$inst getName] samples $net through [$buffer getName] at [$driver getName]"
}

# A new register stands beside a register clocked alike: the one nearest to
# the other pins of its data net where that net comes from the layout, else
# the one nearest to its data pins; among registers nearly as near, one whose
# leaf net has room within the kit's fanout limit of eight comes first. It
# takes that register's reset and the place after it in its chain. Its clock
# net is chosen once it stands on a legal site (below).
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
foreach inst $::flops {
  set name [dict get $::listed $inst]
  if {[dict exists $::clock_from $name]} {
    set peer [nearest_leaf $inst [dict get $::clock_from $name]]
    place_at $inst [$peer getLocation]
  } else {
    set peer [nearest $inst [dict get $::scan_from $name]]
  }
  attach $inst RESET_B [[[$peer findITerm RESET_B] getNet] getName]
  scan_after $inst $peer
}

# the logic again, between registers that now stand where they belong
place_cells $logic

# A new gate stands at the centre of the registers that it clocks.
proc sinks_centre {net self} {
  set x 0.0
  set y 0.0
  set n 0
  foreach iterm [$net getITerms] {
    set peer [$iterm getInst]
    if {$peer eq $self} continue
    set p [$peer getLocation]
    set x [expr {$x + [lindex $p 0]}]
    set y [expr {$y + [lindex $p 1]}]
    incr n
  }
  return [list [expr {int($x / $n)}] [expr {int($y / $n)}]]
}
dict for {name peers} $::gates {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  place_at $inst [sinks_centre [[$inst findITerm GCLK] getNet] $inst]
}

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

# A net of the layout with less than 2 ns of setup slack that new cells read
# from more than 30 um off its driver feeds them through a buffer beside that
# driver, so that the held net grows by one input and a short stub. (In an
# earlier edit, the new read mask's decode loaded two held nets of the
# register file's address decode, with 0.41 ns of slack, with 185 and 257 um
# of wire, and the read path to core_rdata missed setup by 0.72 ns. Buffers
# on all 282 held nets read from afar crowded the drivers' rows, and detailed
# routing no longer converged.) A buffer that the legaliser then moves more
# than 30 um off the driver is taken back.
set ::net_taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set far 0
  set loads {}
  foreach iterm [$net getITerms] {
    set peer [$iterm getInst]
    if {[$iterm isOutputSignal]} { set driver $peer; continue }
    if {[dict exists $created_names [$peer getName]]} { lappend loads $iterm }
  }
  if {$driver eq "" || [dict exists $created_names [$driver getName]] || ![llength $loads]} continue
  set name [$net getName]
  if {![dict exists $::held_slack $name] || [dict get $::held_slack $name] >= 2.0} continue
  foreach iterm $loads {
    if {[distance [$iterm getInst] $driver] > 30000} { set far 1 }
  }
  if {!$far} continue
  incr taps
  set name [$net getName]
  set buffer [new_inst "eco_tap_$taps" sg13g2_buf_2]
  dict set created_names [$buffer getName] 1
  attach $buffer A $name
  attach $buffer X "eco_tap_net_$taps"
  foreach iterm $loads { attach [$iterm getInst] [[$iterm getMTerm] getName] "eco_tap_net_$taps" }
  place_at $buffer [$driver getLocation]
  dict set ::net_taps $buffer [list $driver $name "eco_tap_net_$taps"]
}
puts "eco: [dict size $::net_taps] nets of the layout feed new cells through a buffer"
detailed_placement
set undone 0
dict for {buffer entry} $::net_taps {
  lassign $entry driver name tap
  if {[distance $buffer $driver] <= 30000} continue
  foreach iterm [[$block findNet $tap] getITerms] {
    if {[$iterm getInst] ne $buffer} { attach [$iterm getInst] [[$iterm getMTerm] getName] $name }
  }
  set ::created [lsearch -all -inline -not -exact $::created $buffer]
  odb::dbNet_destroy [$block findNet $tap]
  odb::dbInst_destroy $buffer
  incr undone
}
puts "eco: $undone of those buffers taken back, the legaliser having moved them off their driver"
check_placement -verbose

# Clocks, on legal sites: each new register and gate joins, among the clock
# nets of the registers or gates clocked alike, the one whose driver is
# nearest to it and that has room within the kit's fanout limit of eight, so
# that no leaf grows past the limit and no clock pin hangs on a long wire.
set_propagated_clock [all_clocks]
proc net_distance {inst net} {
  # from its driver: the leaf's wire fans out from there, and the nearest
  # sink may itself hang far from it
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [distance $inst [$iterm getInst]] }
  }
  # a net that a port drives is the root of its tree, which no copy joins
  return 1000000000
}
set ::clock_nets {}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc is_gate {inst} { expr {$inst ne "" && [string match *lgcp* [[$inst getMaster] getName]]} }
proc is_buffer {inst} { expr {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} }
proc input_pin {inst} { expr {[is_gate $inst] ? "CLK" : "A"} }

# A copy of a leaf gate or leaf buffer beside a register: the same inputs,
# with its clock input on the net with room whose driver is nearest, among the
# nets of the buffer tree that feeds the driver's peers (the other gates of the
# same clock, or the other leaves of the same clock) at the level of the
# driver's own input or below it: leaf nets for a gate, and for a leaf buffer
# also the leaf nets under the nets that feed leaf buffers. A copy is made of
# the layout's own gates and buffers only, and its clock input takes no copy in
# turn; where no net has room for it, no copy is made. A net above the
# driver's level feeds a whole branch of the tree: in round 27 of the run
# record, a gate's copy whose input took clknet_2_1__f_clk, 84 um away, delayed
# that branch by 0.31 ns at the fast corner, which took 379 registers under the
# hold margin (the route's repair added 719 hold buffers for them) and put the
# fire interface's registers 0.403 ns apart.
set ::copies 0
set ::copied {}
set ::origin {}
proc original {inst} {
  set name [$inst getName]
  while {[dict exists $::origin $name]} { set name [dict get $::origin $name] }
  return [$::block findInst $name]
}
proc copy_driver {driver inst names} {
  set driver [original $driver]
  set peers {}
  foreach name $names {
    set peer [driver_of [$::block findNet $name]]
    if {$peer ne ""} { lappend peers [original $peer] }
  }
  if {[is_gate $driver]} {
    if {[dict exists $::gates [$driver getName]]} {
      set peers [lmap peer [dict get $::gates [$driver getName]] { $::block findInst $peer }]
    }
    dict for {name list} $::gates {
      if {[lsearch -exact $list [$driver getName]] >= 0} {
        set peers [lmap peer $list { $::block findInst $peer }]
        break
      }
    }
  }
  # the nets of the clock tree that feeds the driver's peers; first those at
  # the level of the driver's own input, so that the copy's clock arrives as
  # the driver's does: leaf nets for a gate, which hangs on a leaf as its
  # peers do, and the nets that feed leaf buffers for a leaf buffer
  set inputs {}
  foreach peer $peers {
    foreach name [tree_nets [[$peer findITerm [input_pin $peer]] getNet]] { dict set inputs $name 1 }
  }
  set level {}
  set below {}
  foreach name [dict keys $inputs] {
    set net [$::block findNet $name]
    set source [driver_of $net]
    set leaf [expr {$source ne "" && [string match clkbuf_leaf_* [$source getName]]}]
    if {[is_gate $driver]} {
      if {$leaf} { lappend level $name }
    } else {
      foreach iterm [$net getITerms] {
        if {[string match clkbuf_leaf_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} { lappend level $name; break }
      }
      if {$leaf && [lsearch -exact $level $name] < 0} { lappend below $name }
    }
  }
  set candidates [concat [ranked $inst $level] [ranked $inst [concat $level $below]]]
  if {![llength $candidates]} { set candidates [ranked $inst [dict keys $inputs]] }
  if {![llength $candidates]} { return "" }
  incr ::copies
  # a copy of a leaf buffer is at least of the fourth size, since its leaf's
  # wire is not known when it is made
  set master [[$driver getMaster] getName]
  if {$master in {sg13g2_buf_1 sg13g2_buf_2}} { set master sg13g2_buf_4 }
  set copy [new_inst "eco_clock_copy_$::copies" $master]
  dict set ::origin [$copy getName] [$driver getName]
  if {[is_gate $driver]} {
    foreach pin {GATE SCE} { attach $copy $pin [[[$driver findITerm $pin] getNet] getName] }
    set output GCLK
  } else {
    set output X
  }
  set net "eco_clock_net_$::copies"
  attach $copy $output $net
  dict lappend ::copied [$driver getName] $net
  place_at $copy [$inst getLocation]
  # its input on the nearest net whose slew it keeps within bounds, at the
  # driver's level first and within 100 um; else on the nearest, at that
  # level or below
  set input ""
  foreach entry $candidates {
    lassign $entry name distance
    if {$distance > 100000} continue
    lassign [try_join $copy [input_pin $driver] $name] ok before after
    if {$ok} { set input $name; break }
  }
  # farther off, the nearest whose slew it keeps within bounds; else the one
  # whose slew it leaves least
  if {$input eq ""} {
    set least ""
    foreach entry [lsort -integer -index 1 $candidates] {
      lassign $entry name distance
      lassign [try_join $copy [input_pin $driver] $name] ok before after
      if {$ok} { set input $name; break }
      if {$least eq "" || $after < [lindex $least 2]} { set least [list $name $distance $after] }
    }
    if {$input eq ""} {
      lassign $least input distance after
      attach $copy [input_pin $driver] $input
      dict set ::slew_before $input [net_slew $input]
    }
  }
  dict set ::clock_nets $input 1
  puts [format "clock: %s copies %s beside %s, its input on %s %.1f um from its driver, slew %.3f ns" [$copy getName] \
    [$driver getName] [$inst getName] $input [expr {$distance / 1000.0}] $after]
  return $net
}

# the nets of the buffer tree above and below a clock net: up through clock
# buffers to the tree's root net, then down through every clock buffer
set ::trees {}
proc is_tree_buffer {inst} { expr {$inst ne "" && [string match clkbuf_* [$inst getName]]} }
proc tree_nets {net} {
  set top $net
  while {1} {
    set driver [driver_of $top]
    if {![is_tree_buffer $driver]} break
    set top [[$driver findITerm A] getNet]
  }
  if {[dict exists $::trees [$top getName]]} { return [dict get $::trees [$top getName]] }
  set names {}
  set queue [list $top]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend names [$net getName]
    foreach iterm [$net getITerms] {
      set peer [$iterm getInst]
      if {[is_tree_buffer $peer] && [[$iterm getMTerm] getName] eq "A"} { lappend queue [[$peer findITerm X] getNet] }
    }
  }
  dict set ::trees [$top getName] $names
  return $names
}

# among clock nets and the copies of their drivers, those with room, nearest
# driver first, as {name distance} pairs
proc ranked {inst names} {
  set nets {}
  foreach name $names {
    dict set nets $name 1
    set driver [driver_of [$::block findNet $name]]
    if {$driver eq ""} continue
    set driver [original $driver]
    if {[dict exists $::copied [$driver getName]]} {
      foreach output [dict get $::copied [$driver getName]] { dict set nets $output 1 }
    }
  }
  set list {}
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    if {[llength [$net getITerms]] > 8} continue
    lappend list [list $name [net_distance $inst $net]]
  }
  return [lsort -integer -index 1 $list]
}

# The worst slew at the slow corner over a clock net's sinks, on the
# placement's estimates. A new sink may join a net only where that stays
# within 0.20 ns, or grows by 5 ps at most where the net was over it before:
# the layout of commit 0135cff, and an edit that judged by distance alone,
# left leaf nets of weak buffers and gates with clock-pin slews of up to
# 0.97 ns at the slow corner (the limit is 150 ps at the typical corner, and
# release 1.1's worst pin has 0.23 ns at the slow corner). The bound is loose:
# the routed slew came out about 1.5 times the estimate (run record Release
# 1.2, rounds 17 and 18).
proc net_slew {name} {
  estimate_parasitics -placement
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
    with_output_to_variable text [list report_slews -scenes slow -digits 6 $pin]
    if {[regexp {\^ [0-9.e+-]+:([0-9.e+-]+) v [0-9.e+-]+:([0-9.e+-]+)} $text -> rise fall]} {
      set worst [expr {max($worst, $rise, $fall)}]
    }
  }
  return $worst
}
set ::slew_before {}
proc try_join {inst pin name} {
  if {![dict exists $::slew_before $name]} { dict set ::slew_before $name [net_slew $name] }
  set before [dict get $::slew_before $name]
  attach $inst $pin $name
  set after [net_slew $name]
  if {$after <= 0.20 || $after <= $before + 0.005} {
    dict set ::slew_before $name $after
    return [list 1 $before $after]
  }
  [$inst findITerm $pin] disconnect
  return [list 0 $before $after]
}

# A register joins the nearest net with room whose slew it keeps within
# bounds, among those whose driver lies within 100 um, for a leaf gate, or
# 60 um, for a leaf buffer; where none does, a copy of the nearest net's
# driver stands beside it. Where no copy can be made either, it joins the
# nearest net with room, and the log says so.
proc join_nets {inst pin names} {
  set list [ranked $inst $names]
  foreach entry $list {
    lassign $entry name distance
    set driver [driver_of [$::block findNet $name]]
    set reach [expr {[is_gate $driver] ? 100000 : 60000}]
    if {$distance > $reach} break
    lassign [try_join $inst $pin $name] ok before after
    if {$ok} {
      dict set ::clock_nets $name 1
      puts [format "clock: %s on %s, %.1f um from its driver, slew %.3f ns (%.3f before)" [$inst getName] $name \
        [expr {$distance / 1000.0}] $after $before]
      return
    }
    puts [format "clock: %s not on %s, slew %.3f ns (%.3f before)" [$inst getName] $name $after $before]
  }
  set choice [expr {[llength $list] ? [lindex $list 0 0] : [lindex $names 0]}]
  set driver [driver_of [$::block findNet $choice]]
  if {[is_gate $driver] || [is_buffer $driver]} {
    set net [copy_driver $driver $inst $names]
    if {$net ne ""} {
      attach $inst $pin $net
      dict set ::clock_nets $net 1
      puts "clock: [$inst getName] on $net, beside its driver"
      return
    }
  }
  if {![llength $list]} { error "no clock net with room for [$inst getName]" }
  lassign [lindex $list 0] name distance
  attach $inst $pin $name
  dict set ::clock_nets $name 1
  puts [format "clock: %s on %s, %.1f um from its driver, with no slew judged (no copy could be made)" \
    [$inst getName] $name [expr {$distance / 1000.0}]]
}
proc join_clock {inst pin peers} {
  set nets {}
  foreach name $peers {
    set peer [$::block findInst $name]
    if {$peer eq "NULL"} { error "no instance $name" }
    dict set nets [[[$peer findITerm CLK] getNet] getName] 1
  }
  join_nets $inst $pin [dict keys $nets]
}
dict for {name peers} $::gates {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  join_clock $inst CLK $peers
  attach $inst SCE [[[[nearest $inst $peers] findITerm SCE] getNet] getName]
}
foreach inst $::flops {
  set name [dict get $::listed $inst]
  if {[dict exists $::clock_from $name]} { join_clock $inst CLK [dict get $::clock_from $name] }
}
# A register of a new gate that the legaliser took far from it gets a copy of
# that gate; the nearest registers stay on the gate.
set gated {}
foreach inst $::flops {
  if {[dict exists $::clock_from [dict get $::listed $inst]]} continue
  set net [[$inst findITerm CLK] getNet]
  lappend gated [list [distance $inst [driver_of $net]] $inst [$net getName]]
}
foreach entry $gated {
  [[lindex $entry 1] findITerm CLK] disconnect
}
foreach entry [lsort -integer -index 0 $gated] {
  lassign $entry d inst net
  join_nets $inst CLK [list $net]
}
foreach inst $::created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" && [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { error "[$inst getName]/[$mterm getName] is left open" }
  }
}
# the gate copies take their sites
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
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $::clock_nets [$net getName]]} continue
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} continue
    dict set new_nets [$net getName] $net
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

# Slack on the global routes is only shown: it reads several tenths of a
# nanosecond worse than on extracted wires, and a repair here (layout of
# commit 0135cff) chased that pessimism with 166 buffers in the crowded centre of the die,
# whose routes the router then had to make room for. The repair after
# detailed routing works on extracted wires.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach inst $held { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst $held { $inst setPlacementStatus PLACED }
puts "eco: [dict size $rerouted] nets to route again"
set file [open $::env(ECO_RESULTS)/eco_rerouted.txt w]
puts $file [join [lsort [dict keys $rerouted]] "\n"]
close $file
write_db $::env(ECO_RESULTS)/eco_3_grt.odb
