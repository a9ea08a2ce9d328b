# clock tree buffers sized down where the tree has room
# The tree builder drives most clock nets well inside its slew aim: on the
# layout of 6278caf, 1,379 of its 3,484 buffers were larger than the smallest,
# and those of sizes 8 and 16 with the nets that they drive took 17.3 mW of the
# 35.0 mW of clock power at full load (make clock-record). A smaller buffer
# delays its branch, so each step down is taken only
# where every pin that the buffer drives stays within the slew bound, and no
# register or memory below it then arrives later than the latest arrival of its
# clock as built. Branches that arrive early are slowed toward the latest,
# which narrows the spread of arrivals from below. Larger cells go first, those
# nearer the clock pin before the others, and the passes repeat until none is
# taken. A smaller cell keeps its place within the larger one's footprint.
# Buffers that drive registers keep their size (their clock pins have the least
# margin to sign-off's slew limit), and so do the buffers above a memory, whose
# read path ends at registers that would not follow. A buffer that drives
# registers whose clock pins have more slew than the register bound then takes
# one size up.
#
# slew_bound: bound on the slew at the slow corner of every pin that a sized
# buffer drives, in ns; register_slew: the bound on registers' clock pins.

proc clock_power_arrival {pin {clock_name ""}} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\((clk|reg_clk) \^\) r ([0-9.e+-]+):([0-9.e+-]+)} $text -> clock early late]} {
    return ""
  }
  if {$clock_name ne ""} { upvar 1 $clock_name found; set found $clock }
  expr {($early + $late) / 2.0}
}

proc clock_power_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc clock_power_size_down {slew_bound register_slew} {
  set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}
  set size_rank {sg13g2_buf_16 0 sg13g2_buf_8 1 sg13g2_buf_4 2 sg13g2_buf_2 3 sg13g2_buf_1 4}

  # clock pins of registers and memories, and the buffers above each
  # A net's chain of buffers up to the clock port is found once, through
  # buffers and clock gates.
  set sinks [all_registers -clock_pins -edge_triggered]
  set chain_of [dict create]
  set below [dict create]
  foreach sink $sinks {
    set sink_name [get_full_name $sink]
    set net [get_nets -quiet -of_objects $sink]
    set chain {}
    set walked {}
    while {$net ne ""} {
      set net_name [get_full_name $net]
      if {[dict exists $chain_of $net_name]} {
        set chain [concat $chain [dict get $chain_of $net_name]]
        break
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[string match sg13g2_buf_* $master]} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        lappend walked $net_name [llength $chain]
        lappend chain [get_full_name $cell]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        lappend walked $net_name [llength $chain]
      } else {
        break
      }
      set net [get_nets -quiet -of_objects $input]
    }
    foreach {walked_net count} $walked {
      if {![dict exists $chain_of $walked_net]} {
        dict set chain_of $walked_net [lrange $chain $count end]
      }
    }
    foreach buffer $chain {
      dict lappend below $buffer $sink_name
    }
  }

  # arrivals as built, and the latest of each clock
  set arrival [dict create]
  set clock_of [dict create]
  set latest_of [dict create]
  foreach sink $sinks {
    set time [clock_power_arrival $sink clock]
    if {$time eq ""} continue
    dict set arrival [get_full_name $sink] $time
    dict set clock_of [get_full_name $sink] $clock
    if {![dict exists $latest_of $clock] || $time > [dict get $latest_of $clock]} { dict set latest_of $clock $time }
  }
  if {![dict size $latest_of]} { utl::error FLW 701 "no clock arrival found at the registers" }

  # Buffers that drive registers keep their size: the registers' clock pins
  # have the least margin to sign-off's slew limit.
  set drives_registers [dict create]
  foreach sink $sinks {
    if {[string match sg13g2_*lgcp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $sink]] name]]} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $sink] -filter "direction == output"]
    if {[llength $driver] == 1} { dict set drives_registers [get_full_name [get_cells -of_objects $driver]] 1 }
  }

  # Buffers above a memory's clock pin keep their size too: a memory's read
  # path (5 ns from its clock) ends at registers whose clock would not follow.
  foreach sink $sinks {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $sink]] getMaster] isBlock]} continue
    set net_name [get_full_name [get_nets -of_objects $sink]]
    if {![dict exists $chain_of $net_name]} continue
    foreach buffer [dict get $chain_of $net_name] {
      dict set drives_registers $buffer 1
    }
  }

  # buffers, larger first, nearer the clock port first
  set buffers {}
  dict for {buffer names} $below {
    set level [llength [dict get $chain_of [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]]]]
    lappend buffers [list $buffer $level]
  }
  set buffers [lsort -integer -index 1 $buffers]

  set taken 0
  array set steps {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set taken_now 0
    foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
      foreach item $buffers {
        set buffer [lindex $item 0]
        set cell [get_cells $buffer]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {$master ne $size} continue
        set names [dict get $below $buffer]
        set latest -1.0
        set late_sink ""
        foreach name $names {
          if {![dict exists $arrival $name]} continue
          set time [dict get $arrival $name]
          if {$time > $latest} { set latest $time; set late_sink $name }
        }
        if {$late_sink eq ""} continue
        set latest_all [dict get $latest_of [dict get $clock_of $late_sink]]
        if {$latest >= $latest_all} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {[dict exists $drives_registers $buffer]} continue
        set before [clock_power_arrival [get_pins $late_sink]]
        replace_cell $cell [dict get $smaller $master]
        set shift [expr {[clock_power_arrival [get_pins $late_sink]] - $before}]
        if {[clock_power_slew $loads] > $slew_bound || $latest + $shift > $latest_all} {
          replace_cell $cell $master
          continue
        }
        foreach name $names {
          if {[dict exists $arrival $name]} { dict set arrival $name [expr {[dict get $arrival $name] + $shift}] }
        }
        incr taken_now
        if {![info exists steps($master)]} { set steps($master) 0 }
        incr steps($master)
      }
    }
    # the arrivals again, as the timer has them
    set latest_now [dict create]
    set least_now [dict create]
    dict for {name time} $arrival {
      set time [clock_power_arrival [get_pins $name]]
      dict set arrival $name $time
      set clock [dict get $clock_of $name]
      if {![dict exists $latest_now $clock] || $time > [dict get $latest_now $clock]} { dict set latest_now $clock $time }
      if {![dict exists $least_now $clock] || $time < [dict get $least_now $clock]} { dict set least_now $clock $time }
    }
    incr taken $taken_now
    puts "clock power: pass $pass, $taken_now buffers sized down"
    dict for {clock latest} $latest_of {
      puts [format "clock power:   %s pins arrive from %.3f to %.3f ns (latest as built %.3f)" \
        $clock [dict get $least_now $clock] [dict get $latest_now $clock] $latest]
    }
    if {$taken_now == 0} break
  }
  foreach master [lsort [array names steps]] {
    puts "clock power: $steps($master) steps down from $master"
  }
  puts "clock power: $taken steps down in all"

  # register nets over the register slew bound: their buffer one size up
  set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 0} {$round < 2} {incr round} {
    set up 0
    foreach buffer [dict keys $drives_registers] {
      set cell [get_cells $buffer]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {![dict exists $larger $master]} continue
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      if {[clock_power_slew $loads] <= $register_slew} continue
      replace_cell $cell [dict get $larger $master]
      incr up
    }
    puts [format "clock power: %d buffers one size up for register clock pins over %.3f ns of slew" $up $register_slew]
    if {$up == 0} break
  }
}

# early register nets slowed
# A register net of the tree (the net of a buffer or clock gate whose loads are
# all clock pins of registers) whose registers all arrive more than `spread'
# before the latest clock pin of clk gets a small buffer ahead of them, at their
# centre; up to two rounds, so up to two buffers in a row. The buffer is added
# only where its registers stay, by the estimate, within the latest arrival.
# Legalising and repair follow in the flow.
proc clock_power_register_net_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp* $master]} { return {} }
    if {![get_property $pin is_clock]} { return {} }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} { return {} }
    lappend sinks $pin
  }
  return $sinks
}

proc clock_power_lift_early {spread} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latest -1.0
  foreach sink [all_registers -clock_pins -edge_triggered] {
    set time [clock_power_arrival $sink clock]
    if {$time eq "" || $clock ne "clk"} continue
    set latest [expr {max($latest, $time)}]
  }
  set low [expr {$latest - $spread}]
  set added 0
  for {set round 0} {$round < 2} {incr round} {
    set nets [dict create]
    foreach sink [all_registers -clock_pins -edge_triggered] {
      set net [get_nets -quiet -of_objects $sink]
      if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
    set added_now 0
    foreach name [dict keys $nets] {
      set net [get_nets $name]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_*lgcp* $master]} continue
      set sinks [clock_power_register_net_sinks $net]
      if {![llength $sinks]} continue
      set late -1.0
      set ok 1
      foreach sink $sinks {
        set time [clock_power_arrival $sink clock]
        if {$time eq "" || $clock ne "clk"} { set ok 0; break }
        set late [expr {max($late, $time)}]
      }
      if {!$ok || $late >= $low || $late + 0.2 > $latest} continue
      set xs 0.0
      set ys 0.0
      foreach sink $sinks {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set x [expr {$xs / [llength $sinks] / $dbu}]
      set y [expr {$ys / [llength $sinks] / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $sinks -location [list $x $y] \
        -buffer_name clkdly -net_name clknet_dly
      incr added_now
    }
    estimate_parasitics -placement
    incr added $added_now
    puts [format "clock power: round %d, %d buffers ahead of register nets that arrived before %.3f ns (latest %.3f)" \
      $round $added_now $low $latest]
    if {$added_now == 0} break
  }
  puts "clock power: $added buffers ahead of early register nets"
}
