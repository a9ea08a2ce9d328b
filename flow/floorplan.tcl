set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilisation [expr {100.0 * $placed_area / ($core_width * $core_height)}]
puts [format "outline: core %.1f x %.1f um, aspect %.2f, utilisation %.1f%% of %.0f um2" \
  $core_width $core_height [expr {$core_width / $core_height}] $utilisation $placed_area]

# pin windows
# Windows are in die coordinates. The north group sits at the centre, between the
# line buffers of pairs 1 and 2, and each die's fire outputs lie under its own half
# of its slice, clear of the sensor window at the south centre.
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }

set centre [expr {$die_width / 2.0}]
set slice [expr {$core_width / 4.0}]

set_io_pin_constraint -region top:[expr {$centre - 300}]-[expr {$centre - 160}] -pin_names [port_names scan_*]
set_io_pin_constraint -region top:[expr {$centre - 150}]-[expr {$centre - 25}] -pin_names [port_names s_axis_*]
set_io_pin_constraint -region top:[expr {$centre - 15}]-[expr {$centre + 15}] -pin_names {clk rst_n reg_clk reg_rst_n}
set_io_pin_constraint -region top:[expr {$centre + 25}]-[expr {$centre + 300}] \
  -pin_names [port_names {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]

set_io_pin_constraint -region bottom:[expr {$centre - 40}]-[expr {$centre + 40}] -pin_names [port_names sns_*]

for {set die_index 0} {$die_index < 8} {incr die_index} {
  set begin [expr {$core_left + $die_index * $slice / 2.0 + 20}]
  set end [expr {$begin + $slice / 2.0 - 40}]
  if {$die_index == 3} { set end [expr {min($end, $centre - 60)}] }
  if {$die_index == 4} { set begin [expr {max($begin, $centre + 60)}] }
  set names {}
  for {set bit 0} {$bit < 128} {incr bit} { lappend names fire_data[[expr {128 * $die_index + $bit}]] }
  for {set bit 0} {$bit < 4} {incr bit} { lappend names fire_addr[[expr {4 * $die_index + $bit}]] }
  for {set bit 0} {$bit < 8} {incr bit} { lappend names fire_line[[expr {8 * $die_index + $bit}]] }
  set_io_pin_constraint -region bottom:$begin-$end -pin_names $names
}

place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 50 -min_distance 2 -min_distance_in_tracks
