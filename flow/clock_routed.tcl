# clock tree evened out on extracted wires
# The tree is balanced on wires estimated from placement, and routing moves
# whole branches from there: on the layout of cf0f349 the mean arrival of the
# registers behind each root gate grew by 0.09 to 0.38 ns from the estimate to
# extraction, most on root-level nets that a large buffer drives over 1 to
# 3 mm. After detailed routing, on the slow corner's extraction, the tree is
# therefore evened out once more, in two steps:
#
# clock_routed_size_down: a tree buffer takes the next smaller size, in passes,
#   larger cells and those nearer the clock pin first, wherever every pin that
#   it drives keeps its slew within the bound (the register bound where it
#   drives registers), no clock pin below it then arrives later than the
#   latest of its clock as routed, and every register below it keeps the setup
#   slack asked of the paths that it launches. Buffers above a memory keep
#   their size: a memory's read path ends at registers whose clock would not
#   follow.
# clock_routed_lift_early: a register net whose registers all arrive more than
#   `spread' before the latest clock pin of clk, and `room' before it, gets a
#   buffer of size 2 ahead of them, at their centre, where every register of
#   the net keeps `delay' of setup room beyond the slack asked (such a buffer
#   delays its registers by about 0.1 ns). The routing hook calls it once a
#   round, after each round is routed and extracted again.
#
# A smaller cell keeps its place within the larger one's footprint, and the
# routing hook places the new buffers and routes the nets that changed.
source $::env(FLOW_SCRIPTS)/clock_power.tcl

# setup room of a register: the worst setup slack of the paths that it launches,
# less the slack to keep
proc clock_routed_room {pin setup_keep} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e6} { return 1e6 }
  expr {$slack - $setup_keep}
}

proc clock_routed_size_down {slew_bound register_slew setup_keep {late_margin 0.0}} {
  set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}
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
  set arrival [dict create]
  set room [dict create]
  set clock_of [dict create]
  set latest_of [dict create]
  foreach sink $sinks {
    set time [clock_power_arrival $sink clock]
    if {$time eq ""} continue
    dict set arrival [get_full_name $sink] $time
    dict set room [get_full_name $sink] [clock_routed_room $sink $setup_keep]
    dict set clock_of [get_full_name $sink] $clock
    if {![dict exists $latest_of $clock] || $time > [dict get $latest_of $clock]} { dict set latest_of $clock $time }
  }
  set tight_count 0
  dict for {name value} $room { if {$value < 0.1} { incr tight_count } }
  puts "clock routed: [dict size $room] clock pins, $tight_count with less than 0.1 ns of setup room"
  # Buffers that drive registers are bound by the register slew, and buffers
  # above a memory's clock pin keep their size.
  set drives_registers [dict create]
  foreach sink $sinks {
    if {[string match sg13g2_*lgcp* [get_property [get_lib_cells -of_objects [get_cells -of_objects $sink]] name]]} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $sink] -filter "direction == output"]
    if {[llength $driver] == 1} { dict set drives_registers [get_full_name [get_cells -of_objects $driver]] 1 }
  }
  set keep [dict create]
  foreach sink $sinks {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $sink]] getMaster] isBlock]} continue
    set net_name [get_full_name [get_nets -of_objects $sink]]
    if {![dict exists $chain_of $net_name]} continue
    foreach buffer [dict get $chain_of $net_name] { dict set keep $buffer 1 }
  }
  set buffers {}
  dict for {buffer names} $below {
    set level [llength [dict get $chain_of [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]]]]
    lappend buffers [list $buffer $level]
  }
  set buffers [lsort -integer -index 1 $buffers]
  set taken 0
  set changed {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set taken_now 0
    foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
      foreach item $buffers {
        set buffer [lindex $item 0]
        if {[dict exists $keep $buffer]} continue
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
        set bound [expr {[dict get $latest_of [dict get $clock_of $late_sink]] - $late_margin}]
        if {$latest >= $bound} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set limit [expr {[dict exists $drives_registers $buffer] ? $register_slew : $slew_bound}]
        set before [clock_power_arrival [get_pins $late_sink]]
        replace_cell $cell [dict get $smaller $master]
        set shift [expr {[clock_power_arrival [get_pins $late_sink]] - $before}]
        set tight 0
        if {$shift > 0} {
          foreach name $names {
            if {[dict exists $room $name] && [dict get $room $name] < $shift} { set tight 1; break }
          }
        }
        if {$tight || [clock_power_slew $loads] > $limit || $latest + $shift > $bound} {
          replace_cell $cell $master
          continue
        }
        foreach name $names {
          if {[dict exists $arrival $name]} { dict set arrival $name [expr {[dict get $arrival $name] + $shift}] }
          if {[dict exists $room $name]} { dict set room $name [expr {[dict get $room $name] - $shift}] }
        }
        incr taken_now
        lappend changed $buffer
      }
    }
    set least_now [dict create]
    set latest_now [dict create]
    dict for {name time} $arrival {
      set time [clock_power_arrival [get_pins $name]]
      dict set arrival $name $time
      set clock [dict get $clock_of $name]
      if {![dict exists $latest_now $clock] || $time > [dict get $latest_now $clock]} { dict set latest_now $clock $time }
      if {![dict exists $least_now $clock] || $time < [dict get $least_now $clock]} { dict set least_now $clock $time }
    }
    incr taken $taken_now
    puts "clock routed: pass $pass, $taken_now buffers sized down"
    dict for {clock latest} $latest_of {
      puts [format "clock routed:   %s pins arrive from %.3f to %.3f ns (latest as routed %.3f)" \
        $clock [dict get $least_now $clock] [dict get $latest_now $clock] $latest]
    }
    if {$taken_now == 0} break
  }
  puts "clock routed: $taken steps down, [llength [lsort -unique $changed]] buffers"
  return [lsort -unique $changed]
}

# early register nets: a buffer ahead of each register net whose registers all
# arrive more than `spread' before the latest clk pin, and at least `room'
# before it, at the registers' centre
proc clock_routed_lift_early {spread room setup_keep delay} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latest -1.0
  foreach sink [all_registers -clock_pins -edge_triggered] {
    set time [clock_power_arrival $sink clock]
    if {$time eq "" || $clock ne "clk"} continue
    set latest [expr {max($latest, $time)}]
  }
  set low [expr {$latest - $spread}]
  set nets [dict create]
  foreach sink [all_registers -clock_pins -edge_triggered] {
    set net [get_nets -quiet -of_objects $sink]
    if {$net ne ""} { dict set nets [get_full_name $net] 1 }
  }
  set added {}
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
      if {$time eq "" || $clock ne "clk" || [clock_routed_room $sink $setup_keep] < $delay} { set ok 0; break }
      set late [expr {max($late, $time)}]
    }
    if {!$ok || $late >= $low || $late + $room > $latest} continue
    set xs 0.0
    set ys 0.0
    foreach sink $sinks {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set x [expr {$xs / [llength $sinks] / $dbu}]
    set y [expr {$ys / [llength $sinks] / $dbu}]
    lappend added [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $sinks -location [list $x $y] \
      -buffer_name clkdly_routed -net_name clknet_dly_routed]
  }
  puts [format "clock routed: %d buffers ahead of register nets that arrived before %.3f ns (latest %.3f)" \
    [llength $added] $low $latest]
  return $added
}
