set block [ord::get_db_block]
set db [ord::get_db]

# first placement
# Chains follow the placement, so the cells get rough places before stitching.
# The flow skips this placement when every pin is placed already.
if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# clock of each flop
# The clock pin's net is traced back through buffers, inverters and clock gates
# to its port.
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
  set port ""
  foreach bterm [$net getBTerms] { set port [$bterm getName] }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach input {A CLK} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set port [clock_port [$pin getNet]] }
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

# units of the chains
# A synchroniser's first stage is always followed by its second, so that no chain
# ends on it and its output reaches nothing else.
set units(clk) {}
set units(reg_clk) {}
array set second_stage {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  if {[regexp {^(.*)\.q2(\$.*)?$} [$inst getName] -> prefix]} { set second_stage($prefix) $inst }
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^(.*)\.q2(\$.*)?$} $name -> prefix]} continue
  set members [list $inst]
  if {[regexp {^(.*)\.q1(\$.*)?$} $name -> prefix] && [info exists second_stage($prefix)]} {
    lappend members $second_stage($prefix)
    unset second_stage($prefix)
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk reg_clk}} {
    utl::error FLW 201 "flop $name is clocked from '$clock'"
  }
  lassign [[lindex $members end] getLocation] x y
  lappend units($clock) [list $x $y $members]
}

# leaf groups
# Flops that share a leaf clock net follow each other in the chain, so that a
# shift path starts and ends on one branch of the tree and needs no hold cells.
# Such a group takes the place of its centre; flops on larger nets keep their own.
proc leaf_groups {units} {
  set grouped {}
  foreach unit $units {
    lassign $unit x y members
    set net [[[lindex $members 0] findITerm CLK] getNet]
    if {[llength [$net getITerms]] > 17} {
      lappend grouped [list $x $y $members]
      continue
    }
    set key [$net getName]
    dict lappend group_units $key $unit
  }
  if {[info exists group_units]} {
    dict for {key members_of_group} $group_units {
      set x 0.0
      set y 0.0
      foreach unit $members_of_group {
        set x [expr {$x + [lindex $unit 0]}]
        set y [expr {$y + [lindex $unit 1]}]
      }
      set x [expr {$x / [llength $members_of_group]}]
      set y [expr {$y / [llength $members_of_group]}]
      foreach unit $members_of_group { lappend grouped [list $x $y [lindex $unit 2]] }
    }
  }
  return $grouped
}
set units(clk) [leaf_groups $units(clk)]
set units(reg_clk) [leaf_groups $units(reg_clk)]
foreach {prefix inst} [array get second_stage] {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  lappend units($clock) [list $x $y [list $inst]]
}

# order by place
# The clk flops are cut west to east into strips of equal count, one a chain. Each
# strip is walked down its west half and up its east half, so that a chain starts
# and ends near the north edge, where its ports are.
proc order_strip {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set down [lsort -real -decreasing -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 1 [lrange $units $half end]]
  set flops {}
  foreach unit [concat $down $up] { lappend flops {*}[lindex $unit 2] }
  return $flops
}

set chain_count $::env(SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]
set sorted [lsort -real -index 0 $units(clk)]
set total [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set chains($chain) [order_strip [lrange $sorted $first $last]]
}
set chains($core_chains) [order_strip $units(reg_clk)]

# stitch
set buffer_master [$db findMaster sg13g2_buf_2]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops $chains($chain)
  if {![llength $flops]} { utl::error FLW 202 "scan chain $chain is empty" }

  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  foreach flop $flops {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $net
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName].scan"]
      $output connect $net
    }
  }

  # The output port leaves its constant driver, a tie or a buffer from a tie,
  # for a net of its own that carries the port's name, driven through a buffer
  # from the last Q. The constant driver goes too, once nothing else reads it.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  while {$old_net ne "NULL" && ![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} break
    set next "NULL"
    if {[string match sg13g2_buf_* $master]} { set next [[$driver findITerm A] getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  set out_net [$block findNet scan_out\[$chain\]]
  if {$out_net ne "NULL"} {
    $out_net rename scan_out_tie_$chain
  }
  set out_net [odb::dbNet_create $block scan_out\[$chain\]]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  puts $record "chain $chain [expr {$chain == $core_chains ? "reg_clk" : "clk"}] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $record
set flops 0
for {set chain 0} {$chain < $core_chains} {incr chain} { incr flops [llength $chains($chain)] }
puts "scan stitch: $flops clk flops in $core_chains chains, [llength $chains($core_chains)] reg_clk flops in chain $core_chains"
