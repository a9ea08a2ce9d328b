set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# find the memories of each die pair
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_pair\\?\[(\d)\\?\]\.u_pair\.(u_lb0|u_lb1|u_table|u_bank0|u_bank1)\.(.*\.)?u_mem$} [$inst getName] -> pair role]} {
    utl::error FLW 101 "macro [$inst getName] belongs to no die pair"
  }
  set memory($pair,$role) $inst
  set role_of($inst) $role
}
if {[array size memory] != 20} {
  utl::error FLW 102 "found [array size memory] of the 20 memories"
}

# rows from north to south
# Each row lists, slice by slice, the macros west to east. Row A holds the line
# buffers, row B the bank of die 2j and the tables of pairs 0 and 2, row C the
# mirrored bank of die 2j+1 and the tables of pairs 1 and 3.
set rows {A B C}
foreach pair {0 1 2 3} {
  lappend members(A) [list $memory($pair,u_lb0) $memory($pair,u_lb1)]
  if {$pair % 2 == 0} {
    lappend members(B) [list $memory($pair,u_bank0) $memory($pair,u_table)]
    lappend members(C) [list $memory($pair,u_bank1)]
  } else {
    lappend members(B) [list $memory($pair,u_bank0)]
    lappend members(C) [list $memory($pair,u_bank1) $memory($pair,u_table)]
  }
}

proc micron {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_height {inst} { micron [[$inst getMaster] getHeight] }
proc master_width {inst} { micron [[$inst getMaster] getWidth] }
set slice [expr {[micron [$core dx]] / 4.0}]

# vertical plan
# Row A is flush with the north edge. The free height is shared between the bands
# below rows A, B and C in the ratio of their logic (line-buffer control, thermal
# lanes, fire build and pulse width). Row B lines up the bottom edges of its
# macros and row C their top edges.
set top [micron [$core yMax]]
set bottom [micron [$core yMin]]
foreach row $rows {
  set height($row) 0.0
  foreach group $members($row) {
    foreach inst $group { set height($row) [expr {max($height($row), [master_height $inst])}] }
  }
}
set free [expr {$top - $bottom - $height(A) - $height(B) - $height(C)}]
set band(A) [expr {0.15 * $free}]
set band(B) [expr {0.50 * $free}]

set row_a_top $top
set row_b_pins [expr {$top - $height(A) - $band(A) - $height(B)}]
set row_c_top [expr {$row_b_pins - $band(B)}]

# horizontal plan
# Each slice's macros are centred in the slice, 60 um apart, and kept inside the
# core where an end slice is narrower than its macros.
set gap 60.0
set left [micron [$core xMin]]
set right [micron [$core xMax]]
foreach row $rows {
  set edges($row) {}
  for {set slice_index 0} {$slice_index < 4} {incr slice_index} {
    set group [lindex $members($row) $slice_index]
    set width [expr {$gap * ([llength $group] - 1)}]
    foreach inst $group { set width [expr {$width + [master_width $inst]}] }
    set x [expr {$left + ($slice_index + 0.5) * $slice - $width / 2.0}]
    set x [expr {min(max($x, $left), $right - $width)}]

    # The line buffers of the end slices stand against the core's edge. Centred,
    # pair 0's left a corner beside the edge that only band A reaches, since row B
    # fills slice 0 to the edge, and the placer filled it with lane and read
    # capture logic a macro away from its bank.
    if {$row eq "A" && $slice_index == 0} { set x $left }
    if {$row eq "A" && $slice_index == 3} { set x [expr {$right - $width}] }
    lappend edges($row) [list $x [expr {$x + $width}]]
    foreach inst $group {
      set w [master_width $inst]
      set h [master_height $inst]
      switch -glob -- $row,$role_of($inst) {
        A,* { set y [expr {$row_a_top - $h}]; set orient R0 }
        B,* { set y $row_b_pins; set orient R0 }
        C,u_bank1 { set y [expr {$row_c_top - $h}]; set orient MX }
        C,* { set y [expr {$row_c_top - $h}]; set orient R0 }
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      set x [expr {$x + $w + $gap}]
    }
  }

  for {set slice_index 1} {$slice_index < 4} {incr slice_index} {
    set channel [expr {[lindex $edges($row) $slice_index 0] - [lindex $edges($row) [expr {$slice_index - 1}] 1]}]
    puts [format "row %s: channel %d of %.1f um" $row $slice_index $channel]
    if {$channel < $::env(MACRO_CHANNEL)} {
      utl::error FLW 103 "row $row: channel $slice_index is $channel um, under $::env(MACRO_CHANNEL)"
    }
  }
}

# keep-outs
foreach {key inst} [array get memory] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
